Scan wiring: shift paths as chain links
=======================================

Many flip-flops take ``D`` straight from another flip-flop of their clock. Such a flip-flop already receives its neighbour's data in every cycle, so it can follow that neighbour on the chain as a plain ``sg13g2_dfrbp`` cell, without a scan multiplexer, a ``scan_en`` load or a link of its own. For this attempt the stitching did this wherever placement put the two within 40 um (commit e6bc6c7), and the scan checks followed such links (commit 44b2e05). Both commits stay on a side branch and are not part of the flow, for the reasons under Outcome. Both levels were placed with ``make partition-place NUM_CORES=2`` and ``make top-place NUM_CORES=2``, the top with release 1.0's partition views, and measured with ``scripts/check_scan_wire --estimate --details`` against release 1.0's placed databases. Every wire figure below is a half-perimeter estimate at placement.

Shift paths found
-----------------

A candidate is a scanned flip-flop whose ``D`` is driven, through buffers at most, by the ``Q`` of a scanned flip-flop of the same clock and edge. The synthesized netlists that scan replacement reads hold these, and the placed run took the following as chain links:

=================  ==========  =======  =========================
Level              Candidates  Sources  Taken, within 40 um
=================  ==========  =======  =========================
``mtc_partition``  629         245      175
``mtc_top``        1,047       1,036    677
=================  ==========  =======  =========================

Several partition sources drive 15 or 17 candidates, and each source gives its data to one follower only. At the top 399 more flip-flops of ``core_clk`` take ``D`` from ``cfg_clk`` flip-flops and 6 from synchronizer first stages, and none of them is a candidate. The stitching logged:

.. code-block:: text

   [INFO FLW-0953] Took 175 of 629 shift paths as chain links, each within 40.0 um.
   [INFO FLW-0953] Took 677 of 1047 shift paths as chain links, each within 40.0 um.

Result
------

The followers are found after global placement and turned into plain flip-flops there, so global placement is the release's own. The estimate of scan wiring hardly moved:

===================================  ==================  ==================
Figure (placed)                      Release 1.0         Shift paths
===================================  ==================  ==================
Partition chain wiring               29.1 mm             30.4 mm
Partition scan-enable tree           30.9 mm             30.1 mm
Partition scan-only wiring           60.0 of 731.2 mm    60.5 of 730.3 mm
Partition share                      8.21%               8.29%
Top chain wiring                     146.2 mm            147.2 mm
Top scan-enable tree                 44.4 mm             41.7 mm
Top scan-only wiring                 195.1 of 1,659.3    193.4 of 1,655.9
Top share                            11.76%              11.68%
Flat scan-only wiring                435.3 of 4,584.2    435.4 of 4,577.2
Flat share                           9.50%               9.51%
Partition scan and plain flip-flops  2,616 and 0         2,441 and 175
Top scan and plain flip-flops        3,571 and 205       2,894 and 882
Partition cell area                  684,131 um2         681,576 um2
Top cell area                        5,957,843 um2       5,947,997 um2
Partition setup WNS, slow            +0.261 ns           +0.261 ns
Top setup WNS, slow                  +0.280 ns           +0.266 ns
Partition hold WNS and TNS           -0.195, -1.335 ns   -0.240, -2.266 ns
Top hold WNS and TNS                 -0.475, -11.902 ns  -0.471, -11.861 ns
===================================  ==================  ==================

The setup figures are the flow's own line at the end of placement (``FLW-0920``). The hold figures come from a timing session on each placed database with the flow's constraints and parasitics estimate and ideal clocks, run by hand and not part of the flow. Hold is repaired at the clock tree stage. In the partition 31 endpoints fail hold against 21 in the release, and none of them is a follower.

Two causes leave the gain out. The chains do not get shorter, because a run of followers is ordered as one point at the centre of its members, while the chain enters it at the head and leaves it at the tail. The saved links are lost again in the order, most in partition segments 0 and 1 (8.22 and 8.06 mm of links against 7.35 and 7.51 mm). The enable tree loses only leaf pins, because timing-driven global placement has buffered ``scan_en`` for every scan flip-flop before the stitching runs. A tree buffer whose loads were all followers would be left driving nothing, so the stitching removes such buffers.

Other attempts
--------------

==================================================  ==================  ==================  ==================
Attempt                                             Partition           Top                 Flat
==================================================  ==================  ==================  ==================
Followers kept plain from scan replacement on,      65.0 of 738.4 mm    200.8 of 1,621.4    460.9 of 4,575.0
links over 40 um scanned after global placement     (8.81%)             (12.39%)            (10.07%)
The same, every follower scanned after global       67.6 of 740.8 mm    209.4 of 1,632.6    479.8 of 4,596.0
placement                                           (9.13%)             (12.82%)            (10.44%)
Followers as taken, ``scan_en`` buffers removed     68.5 of 738.3 mm    203.4 of 1,665.7    477.5 of 4,619.0
for the resizer to build the tree again             (9.28%)             (12.21%)            (10.34%)
==================================================  ==================  ==================  ==================

In the first two the netlist that global placement saw was different from the release's, and the whole placement moved with it (the partition's enable tree grew to 37.0 mm with no follower taken). The flip-flops scanned after placement were also joined to one leaf of the tree, so their figures cannot be read against the baseline. The tree that the resizer builds after stitching is longer than the one that global placement builds, by 7.6 mm in the partition and 10.2 mm at the top.

Checks
------

On both placed databases ``scripts/check_scan`` passed 14 and 26 items, with the new item reading:

.. code-block:: text

   PASS shift_paths    175 plain flip-flops shift through D, each driven through buffers alone by the flip-flop ahead of it on the same clock
   PASS shift_paths    677 plain flip-flops shift through D, each driven through buffers alone by the flip-flop ahead of it on the same clock

``scripts/check_floorplan`` passed the partition's scan item. ``scripts/scan_shift`` passed all 4 and all 16 chains on netlists written from the placed databases with ``flow/common/write_handoff_netlist.tcl``, and ``scripts/scan_chain_definition`` passed on the same netlists with the kit's typical Liberty. Each changed check was seen to fail on a bad input made from the placed partition:

.. code-block:: text

   FAIL segment 0      scan_in[0] to scan_out[0], 438 flip-flops, 0 lockup latches: 0 scan loads after 438 flip-flops
   FAIL mtc_partition segment 0: u_bist/g_accum[0].u_compare/addr_returned[0]$_DFF_PN0_/D is fed from shift_path_case_gate/X, not from u_bist/g_accum[0].u_compare/addr_issued[0]$_DFF_PN0_/Q
   FAIL chain 0: 654 flip-flops, 662 of 662 bits differ, first at cycle 654
   FAIL mtc_top segment 0: u_config/active_threshold[335]$_DFF_PN0_ is a sg13g2_dfrbpq_1 without a scan input, and the chain file gives it no shift path

The first two are ``check_scan`` and ``scan_chain_definition`` with an ``sg13g2_and2_1`` ahead of a follower's ``D`` (``tests/cases/scan/shift_path_logic.tcl``), on which ``check_floorplan`` failed its scan item too. The third is ``scan_shift`` with an inverter there, which ``check_scan`` also failed as inverted data. The last is ``scan_chain_definition`` on a top chain file whose first ``functional`` mark was dropped (``tests/cases/handoff/scan_functional_dropped.awk``), on which ``check_scan`` failed its definition item. ``skipped_flop.tcl`` now takes two scan flip-flops in a row and still fails ``scan_shift`` and ``check_scan``. ``check_scan_wire`` had stopped on the first follower before it learned to follow them.

Not run
-------

No level was taken past placement, so there is no routed figure. Sign-off was not run. Its equivalence check was expected to hold, because a follower keeps its ``D`` connection and the scan multiplexers are held off by ``scan_en`` as before, but that is not checked. ``make ci-scan ci-floorplan ci-scan-shift-path-case`` passed on the globally placed partition, the last with both checks failing the and2 case. ``make handoff-cases`` was not run, because it needs the hand-off folder, and its new case was run by hand on the placed netlists instead.

Outcome
-------

With the scripted scan-enable trees of ``runs/2026-12-21-scan-wire-enable-trees.rst`` merged into the same branch (commit b2f2af9), the trees were built after the flip-flops had lost their ``SCE`` loads. Both levels were placed again (``make partition-place`` and ``make top-place``, two threads). The flat estimate was 413.0 of 4,556.0 mm (9.06%), against 9.14% for the trees alone, so the links saved 4.0 mm of the block's scan wire. The lever changes the chain definition's format and every reader of it, and the review of the change found that chain lengths would then have to be counted in shift positions throughout (Design review, section Review of the scan-wiring change). For 4.0 mm it was not built into release 1.1.
