Top routing, ECO and sign-off
=============================

The top (RTL at dfcbcb5) was placed and given its scripted clock trunk with the partition's views of the third routed partition, then routed with the repair margins of ``flow/common/grt_layers.tcl`` (0.45 ns setup, 0.15 ns hold, 50% capacitance at global route), on 8 threads. Global route ended without overflow, and detailed routing ended with no violation. The ECO stage (``flow/common/eco.tcl`` with ``flow/mtc_top/eco_settings.tcl``) then ran on the routed database, and the GDS takes in the signed-off partition (``runs/2026-12-21-partition-signoff-4.rst``).

First whole sign-off run
------------------------

``signoff run signoff/mtc_top.toml --record -j 8 --out build/signoff/mtc_top`` judged the top after its first ECO (19 cells, every signal and clock wire routed again). Its results up to DRC:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 15 s
           error run: [[inserted]] ports: u_partition*/scan_in* matches no port of the final netlist
   ERROR equiv        0 of 1 items passed, 15 s
   FAIL  electrical   41 of 46 items passed, 366 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place7600/X 323.6 fF (at most 300)
   PASS  slack        99 of 99 items passed, 375 s
   FAIL  clocks       50 of 55 items passed, 645 s
           fail slew/func/typ_1p20V_25C: 272.18 ps (at most 150), u_tap/data[52]$_DFF_PN0_/CLK; 12 of 3798 pins over
   PASS  lvs          11 of 11 items passed, 993 s
   PASS  mutants      2 of 2 items passed, 1168 s

Every other check passed (lock, design, size, structure, placement, grid, bench, antenna, coverage, crossings, parasitics, macros, routing, gatesim, exceptions, constrained, sdc, ir, levels, goals). The run took 2 h 3 min, almost all of it in DRC (7,374 s), and wrote its 20 figures to ``runs/signoff.csv``:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 7374 s
   SIGNOFF FAIL mtc_top (not signed off): 25 passed; failed: equiv, rtl, drc, clocks, electrical; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=4.1609e+05 wire_length_um=1.8993e+06 power_mw=198.91 period_ns=7.3 setup_slack_ns=0.53908 hold_slack_ns=0.07443

The DRC found 10 markers, all in one 0.37 um sliver between the two collector memories (NBL.c: PWell width between nBuLay regions at least 3.2 um; NBL.d: 2.2 um between nBuLay and NWell; NW.b1: 1.8 um between NWell regions):

.. code-block:: text

   'NW.b1' mtc_top polygon: (5173.55,3.785;5173.55,87.365;5173.92,87.365;5173.92,3.785)
   'NW.b1' mtc_top polygon: (5173.55,89.365;5173.55,140.975;5173.92,140.975;5173.92,89.365)
   'NBL.c' (4 markers) and 'NBL.d' (4 markers) in the same sliver, y = 94 to 135 um

The memories had been placed on adjacent sites, 0.37 um apart, and the wells at their facing edges break the well rules in that gap. ``flow/mtc_top/macros.tcl`` now leaves 10 sites between them (5.17 um with the grid, above the 3.2 um of NBL.c), and the top was rebuilt with it (section Rebuilt top with the memory gap). The routed top of the figures below still has the 0.37 um gap.

Fixes
-----

- ``rtl`` and ``equiv``: sign-off takes only the final netlist's ports under ``[[inserted]] ports``. The partitions' ``scan_in`` pins, which the stitching rewires, are now held at 0 in both netlists instead (``hold``), with the reason in ``signoff/mtc_top.toml``: with ``scan_en`` at 0 they reach only deselected scan inputs, which the partition's own ``equiv`` proves.
- ``electrical``: ``place7600`` is a ``sg13g2_buf_1`` at (4270, 284) um driving ``u_partition3/cfg_data[21]`` and its diode. The resizer left that net, and a scan flip-flop's output into ``u_partition3``, over the limit. The ECO now replaces a buffer or flip-flop still over its capacitance limit by the same cell with twice the drive (11 buffers to ``sg13g2_buf_2``, ``u_bus_stage3/out_valid`` to ``sg13g2_sdfrbpq_2``).
- ``clocks``: the TAP's data register is spread along 1.5 mm of the strip, and the tree builder left leaf nets of ``u_tap/data_clk`` with pins up to 1.47 mm apart. The ECO now gives each register clock pin over 0.15 ns at the slow corner, on the extraction scaled by 1.4, a ``sg13g2_buf_4`` beside it (21 pins), then repairs hold with 0.1 ns in hand (4 hold buffers).
- The first ECO had also routed every signal and clock wire again. The ECO now routes only the nets that it changed (500 of the top's nets).

Final top: sign-off without DRC
-------------------------------

``signoff run signoff/mtc_top.toml --only lock,design,size,structure,equiv,rtl,grid,placement,coverage,bench,parasitics,electrical,corners,slack,crossings,antenna,macros,lvs,exceptions,clocks,constrained,sdc,power,routing,gatesim,ir,levels -j 8 --out build/signoff/mtc_top_final`` on the final top (commit e64114f, which landed this record):

.. code-block:: text

   SIGNOFF PARTIAL mtc_top (not signed off): 27 passed; not run: mutants, frozen, drc, rebuilt, goals, faults, record

``mutants`` is judged on the RTL, which the ECO does not change, and passed in the first whole run. ``drc`` was left out of this run because the top's DRC takes over 90 minutes. This top has the collector memories' 0.37 um gap, so its DRC would find the 10 well markers above. A whole run on it was started and then stopped to give its cores to the rebuild with the wider gap.

=============================================  ===================================================
Figure (``report.json`` of the final run)      Value
=============================================  ===================================================
Setup WNS, slow / typical / fast (every mode)  +0.542 / +1.677 / +2.307 ns; TNS 0
Hold WNS, fast / typical / slow                +0.048 / +0.097 / +0.171 ns
Shift mode, slow corner setup                  +1.538 ns
Slew, capacitance, fanout                      46 of 46 items pass
Clock latency, skew (top registers, slow)      3.78 ns, 0.93 ns (sign-off's figure; it counts the top's own registers and judges skew only at ports)
Port-register skew                             0.741 ns (within sign-off's limit for the top)
Clock-pin slew at typical                      102.2 ps (at most 150)
Router violations, LVS                         0; clean, the partition black-boxed as signed off (``levels`` PASS)
Power over the BIST run (typical)              198.9 mW (memories and partitions as macros 177.3 mW)
Static IR drop                                 VSS 0.251% (3.01 mV), VDD 0.228% (limit 1.0%)
Cells                                          15,578 synthesized, 15,016 logic cells, 21,141 placed; 77,940 across all levels
Cell area, die                                 416,485 um2; 5,881.92 x 1,262.52 um (7,426,042 um2)
Wire                                           1,899.6 mm
Coverage                                       100% lines, 99.6% branches
=============================================  ===================================================

The project's own checks on these final databases and this run's output were given in Project checks (``doc/checks.rst``), section Latest results, at commit e64114f. That section now gives the closure's levels (``runs/2026-12-21-top-closure.rst``) in their place.

Rebuilt top with the memory gap
-------------------------------

The top was then built again from its floorplan with the collector memories 5.17 um apart (commit 202a99d's flow), through its ECO (29 cells, 571 nets routed again, no wire that the router could not read back) to GDS, on 8 threads. ``signoff run signoff/mtc_top.toml --record -j 12 --out build/signoff/mtc_top_rebuilt`` was started on it at 06:44. When this section was written it had passed every check but two, with DRC still running:

.. code-block:: text

   FAIL  electrical   41 of 46 items passed, 183 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst partition_input_diode_364/A 2.865 ns (at most 2.507), partition_input_diode_273/A 2.546 ns (at most 2.507)
   PASS  slack        99 of 99 items passed, 190 s
   PASS  clocks       55 of 55 items passed, 521 s
   PASS  lvs          11 of 11 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 773 s

DRC's wells, front, back and four of its other decks had ended with no marker, so the wells rules that failed between the memories now pass. The decks ``extra0`` and ``extra4`` had not ended.

The two slew pins are antenna diodes on ``scan_mode``, the top's input port, which runs 4.4 mm from the west edge to every partition's ``scan_mode`` pin. The constraints hold ``scan_mode`` by case analysis in every mode, and the flow keeps that case analysis, so neither the port buffering nor the repair sees the net, and on this placement its far end reaches 2.87 ns. The fix is to leave ``scan_mode`` free in ``flow/mtc_top/flow.sdc``, as ``scan_en`` is, so that repair buffers it. That change redoes the top from synthesis, so it is not made in this record, and ``runs/2026-12-21-top-closure.rst`` records the rebuild with it.

The run ended at 08:10 (DRC 5,196 s) and wrote its 20 figures to ``runs/signoff.csv``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5196 s
           fail pending/*: nothing fails under the pending row mtc_top:drc: remove the row
   figures: ... cell_area_um2=4.1659e+05 wire_length_um=1.9021e+06 power_mw=198.55 period_ns=7.3 setup_slack_ns=0.37936 hold_slack_ns=0.021299
   SIGNOFF FAIL mtc_top (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, faults, record

Every DRC deck ended without a marker, and ``drc`` failed only on the pending row for the old well markers, which the run had read at its start and which has since been removed. The one real miss was the ``scan_mode`` slew above, which stood in ``signoff/pending`` until the closure rebuild passed it (``runs/2026-12-21-top-closure.rst``). Setup +0.379 ns and hold +0.021 ns at their worst corners.
