Top placement and the scan wiring
=================================

The top's logic lies in the strip south of the four partitions, 5.8 x 0.3 mm with the collector memories at its east end. Release 1.0 places it at a density of 0.50 with no guide, stitches the scan segments after global placement and then repairs and legalizes. This record tries three ways of placing the strip so that its scan wiring shrinks: a higher density, fences that hold each unit at its interface, and a second global placement after the stitching. Only the third helps, and the flow now uses it.

Every idea was run with ``make top-place NUM_CORES=4`` on the release's flow (commit 65cbf27) with the release's partition views, and judged with ``scripts/check_scan_wire --estimate --details`` on the partition's and the top's placed databases. The figures are half-perimeter estimates, not routed wire. The partition's part is the release's throughout (60.0 of 731.2 mm), and the flat share counts it four times. A rerun of the release's placement on four threads (with a second pass in incremental mode, which found every cell placed and did nothing) gave exactly the release's estimate and placed slack, so every row below is read against the same baseline.

Where the top's scan wire lies
------------------------------

Of the release's 195.1 mm at the top, the runs from the ``scan_in`` ports to the segments take 44.8 mm and the runs from the partitions' ``scan_out`` back to the west edge 48.9 mm. Both are set by the ports and the partition pins. The links within the segments take 52.2 mm, the scan-enable tree 44.4 mm and the ``scan_mode`` tree 4.5 mm. Only the links and the enable tree depend on where the strip's cells are placed. The 3,571 scan flip-flops (``sg13g2_sdfrbpq``, 16.8 x 3.78 um) hold 226,900 of the 364,000 um2 of cells in the release's placed database, and a link is about one flip-flop width (15 um on average).

Ideas at placement
------------------

============================================  ========  =========  =========  ==========  ==============
Idea                                          Top scan  Top total  Top share  Flat share  Placed setup,
                                              (mm)      (mm)                              slow (ns)
============================================  ========  =========  =========  ==========  ==============
Release 1.0: density 0.50, no guide           195.1     1,659.3    11.76%     9.50%       +0.280
Density 0.65                                  194.2     1,594.0    12.18%     9.61%       +0.579
Density 0.80                                  195.5     1,564.7    12.50%     9.71%       +0.866
Unit fences, first pass not timing-driven     233.7     1,825.8    12.80%     9.97%       -2.117
No fences, first pass not timing-driven       219.7     1,725.9    12.73%     9.89%       -2.291
Second pass, routability-driven               192.7     1,719.7    11.20%     9.32%       -1.010
Second pass, wirelength only                  187.4     1,662.1    11.27%     9.32%       -0.530
Second pass, timing-driven (adopted)          188.6     1,658.7    11.37%     9.36%       -0.044
============================================  ========  =========  =========  ==========  ==============

A higher density packs the strip's logic closer but leaves its scan wire where it was. At 0.80 the links grew from 52.2 to 54.5 mm and the enable tree fell from 44.4 to 41.5 mm, while the functional wire fell by 95 mm, so the flat share rose. Global placement runs before the chains exist and pulls each flip-flop towards its logic, not towards its neighbours in the chain.

The fences held the register port, configuration, resets and BIST controller in the west 795 um of the strip, each partition's bus, control and reduction stage in a 110 um band under its pins, the skids, merge and distributor over the event ports, and the last stage with the collector at the east end. With the flow's timing-driven placement the resizer stopped inside global placement:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin u_control_stage3/_104_/Y: wire step options empty

Without timing-driven placement the fences ran, but against the same placement without fences they added 14.0 mm of scan wire and 86 mm of functional wire. Both runs missed setup by more than 2 ns, the fenced one on ``u_core_reset`` to ``u_partition3/core_rst_n`` and the other on ``u_config/running`` to ``u_merge/frame_count``. The run without fences also shows that the timing-driven first pass is worth 14.6 mm of enable tree (59.0 against 44.4 mm), most likely because the buffers that it keeps are placed together with their loads.

The second pass starts from the stitched placement (``global_placement -skip_initial_place``), when the links are nets like any other, and keeps the chain order that the stitching wrote. Routability-driven, it went through 17 routability rounds and lengthened the functional wire by 63 mm. With wirelength only, the scan wire fell by 7.7 mm at nearly the same total, but the path from ``res_tready`` to ``u_collector/full[2]`` ended at -0.530 ns. Timing-driven, the same path ends at -0.044 ns, the only negative endpoint, and the top's estimate falls by 6.5 mm:

=====================  =======  ===================
Top, estimated (mm)    Release  Timing-driven
                                second pass
=====================  =======  ===================
Runs from ``scan_in``  44.8     43.4
Links                  52.2     46.6
Runs to ``scan_out``   48.9     48.9
Scan-enable tree       44.4     45.0
``scan_mode`` tree     4.5      4.5
Scan-only wiring       195.1    188.6
All wiring             1,659.3  1,658.7
=====================  =======  ===================

The layout picture of the placed top shows the same clusters as the release's: the register port and configuration at the west end, the merge over the event ports, the bus and reduction stages along the partitions' south edges and the collector above its memories.

After the clock tree and global route
-------------------------------------

The adopted placement was taken through ``make top-cts top-grt NUM_CORES=4``. The figures come from ``make top-report`` on each stage, and the release's from the same script on copies of its databases. Both global routes needed three extra iterations and ended without overflow:

.. code-block:: text

   Metal2          149216         37101           24.86%             0 /  0 /  0
   Metal3          392181        124156           31.66%             0 /  0 /  0
   Metal5          489650         93825           19.16%             0 /  0 /  0
   Total          1460566        264444           18.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2317449 um

=========================================  ====================  ======================
Figure                                     Release 1.0           Second pass
=========================================  ====================  ======================
Setup WNS slow after the tree              +0.194 ns             +0.175 ns
Hold WNS slow / fast after the tree        +0.125 / +0.053 ns    +0.128 / +0.050 ns
Insertion delay, skew (slow)               4.652 ns, 0.358 ns    4.673 ns, 0.367 ns
Global route overflow                      0                     0
Global route wirelength                    2,310.7 mm            2,317.4 mm
Setup WNS slow at global route             +0.479 ns             +0.293 ns
Hold WNS slow / fast at global route       +0.385 / +0.146 ns    +0.361 / +0.124 ns
Hold cells at global route                 851 (3.31%)           905 (3.47%)
Cell area at global route                  420,112 um2           425,744 um2
Top scan wire at global route, estimated   210.9 of 1,817.9 mm   202.1 of 1,822.1 mm
Flat share at global route, estimated      9.51%                 9.32%
=========================================  ====================  ======================

The gain survives the tree and the repairs: at global route the top's estimate is 8.8 mm lower and the flat share 0.19 points lower.

Not checked
-----------

Nothing was routed in detail, so no routed scan figure exists for this placement, and the estimate reads higher than the routed figure. ``scripts/check_scan`` passed on the placed top with both chain definitions (25 passed, 0 failed), and a rerun of ``make top-place`` with the committed script gave the same estimate and slack. Sign-off and the scan shift simulation were not run. The stitching is unchanged, but the shorter links carry less wire delay, and shift-mode hold on them was judged only by the flow's repair at global route. At about 6.5 mm the gain covers less than a tenth of the 83 mm that the flat figure needs to reach 8%. The fences and the higher densities are not kept in the flow.
