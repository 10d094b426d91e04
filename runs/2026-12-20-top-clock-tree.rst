Top clock trunk by script
=========================

The stock tree builder had reached the partitions' clock pins at about 4.55 ns and padded the strip's registers to about 6.4 ns (see the first top clock tree record). The top's tree is now built in two parts. ``flow/mtc_top/trunk.tcl`` places the trunk and its branches before the tree builder runs, moves every sink to a tap, and hands the tree builder only the nets below the taps (``clock_tree_synthesis -clk_nets``). ``flow/mtc_top/cts.tcl`` then pads each branch to the partitions' register mean. Every run below is on the placed top with the partition's clock tree views (RTL at a37f8d7 and dfcbcb5), measured at the slow corner on placement parasitics.

First trunk
-----------

The first trunk gave the partitions' clock pins 3.04 to 3.06 ns and their registers 4.01 to 4.31 ns, so the trunk itself met the plan. The strip's registers spread from 3.92 to 4.75 ns, though:

.. code-block:: text

   EARLY 3.920 u_merge/frame_count[7]$_DFFE_PN0P_/CLK
   LATE  4.746 u_collector/intensity[1]$_DFF_PN0_/CLK
   [INFO FLW-0976] Insertion delay 4.746 ns, skew 0.826 ns over the strip's and the partitions' registers (slow).

The late registers are the 512 intensity sums behind the collector's clock gate. The gate hung on a register tap like any flip-flop, and the tree builder does not balance a gated branch against the tap that it hangs on, so the gate's own tree came on top of the tap's.

Fixes
-----

Three changes followed, each judged on the tree and repaired database:

=============================================================  =========  =====  ============================
Tree                                                           Insertion  Skew   Strip registers
=============================================================  =========  =====  ============================
Clock gates on the register taps                               4.746 ns   0.826  3.92 to 4.75 ns
Clock gates on taps of their own at the branch end             4.583 ns   0.558  4.03 to 4.58 ns
Gate taps one buffer earlier                                   4.480 ns   0.569  3.91 to 4.48 ns
Gate taps one buffer earlier, each tap and gate padded         4.481 ns   0.458  4.02 to 4.48 ns
Same, with sign-off's slow-corner capacitance                  4.597 ns   0.439  4.16 to 4.60 ns
=============================================================  =========  =====  ============================

Taking the gate taps one buffer earlier helped the intensity sums but left the small gated queue early (3.91 ns). The flow therefore pads each branch on its own, a tap at its output and a clock gate at its clock pin, one sg13g2_buf_8 a round, until the branch's registers lie within half a buffer of the partitions' register mean. The partition's mean comes from the latency file written beside its slow view (1.16 ns from its clock pin, without the port driver), because the view's own clock tree path starts at the early memory branch.

In the last run the partitions' clock pins are at 3.18 to 3.22 ns and the strip's branches at 4.31 to 4.39 ns:

.. code-block:: text

   slow: strip registers 4.158 to 4.597 ns, mean 4.350 ns
   slow: partition clock pins 3.176 to 3.215 ns
   Insertion delay 4.597 ns, skew 0.439 ns over the strip's and the partitions' registers (slow).

Not checked
-----------

These figures rest on placement parasitics and on the partition's clock tree view, and the partitions' registers are taken from their latency file rather than timed flat. Flat timing of the routed levels has not been run by this flow.
