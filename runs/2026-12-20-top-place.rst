Top placement and the partition's view
======================================

The top (RTL at commit 0830d91) was placed twice past its floorplan, with the placement checks passed by hand for the tied-low scan outputs (see the top floorplan record). Both runs are at the slow corner, with ideal clocks at the top, 5% derates and 0.22 ns of setup uncertainty.

First run: a view without a clock tree
--------------------------------------

The first view of the partition was written from its placed database, before any clock tree. The top then reported its worst paths into the partitions' ``core_rst_n``:

.. code-block:: text

                      7.080 ^ u_partition3/core_clk (mtc_partition)
            -5.632    1.448   macro clock tree delay
            -3.160   -1.712   library setup time
                                    -3.518   slack (VIOLATED)

``write_timing_model`` takes the clock latency from the clock net as it stands. Before the tree, one port buffer drives the partition's 2,700 clock pins, so the model held a clock tree delay of 5.63 ns and every path into a partition looked 4 to 5 ns late. The timing-driven placer spent its effort on these false paths, and the real paths suffered too: the core reset reached the collector's registers after 7.8 ns (recovery slack -1.10 ns), and ``res_tready`` the result queue after 7.05 ns (setup slack -0.20 ns).

Fix
---

The partition's clock tree is now built (``make partition-cts``, with the flow's hold repair, which added 191 buffers), and its views are written from that database with propagated clocks, one corner a session. The slow view's clock tree path is 1.34 to 1.67 ns, against the plan's estimate of 1.2 ns inside a partition.

Results
-------

=================================  ======================  ======================
Figure                             View before the tree    View after the tree
=================================  ======================  ======================
Worst setup slack, slow            -3.518 ns               +0.678 ns
TNS                                -169.133 ns             0
Worst path into a partition        -3.518 ns (core_rst_n)  +1.627 ns (core_rst_n)
Worst recovery                     -1.095 ns               +0.724 ns
Synthesized cells, no buffers      15,393 (286,684 um2)    15,393 (286,684 um2)
Placed instances                   17,666                  17,532
Placed cell area (um2)             307,078                 304,609
=================================  ======================  ======================

The worst paths of the second run start at the ``res_tready`` input (budget 3.6 ns) and end at the result queue's data registers, 8 or 9 cells deep:

.. code-block:: text

      slack  arrival stages  check     startpoint -> endpoint
      0.678    6.169      8  setup     res_tready -> u_collector/u_queue/res_tdata[2]$_DFFE_PN0P_/D
      0.724    5.951     12  recovery  u_core_reset/u_sync/q$_DFF_PN0_/CLK -> u_collector/data1b[7]$_DFF_PN0_/RESET_B

Not checked
-----------

The top has no clock tree yet, so the partitions' clock pins are ideal there, while the view counts the partition's own tree. Hold was not judged at the top. The partition views come from the placement parasitics of a database that is not routed, so they are estimates.
