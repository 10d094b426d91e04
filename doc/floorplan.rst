Floorplan
=========

The block is built at two levels. The partition ``mtc_partition`` is hardened once and placed four times in a row along the north of the top ``mtc_top``. The top's own logic and its two collector memories sit in a strip along the south edge, under the partitions' south-edge pins. This document derives the outlines, the macro and pin placement, the power grid and the clock plan, and says how you run the flow that builds them.

Partition outline
-----------------

The outline is 1.5 wide by 1 high, and the core is sized so that cells and macros fill 54% of it on the final database, without fill. The four macros take 2 x 93,180.53 + 2 x 96,266.63 = 378,894 um2.

The core is sized from the growth that the flow measured on the partition with scan, from synthesis to global route, with the RTL at commit a37f8d7. Synthesis gave 16,687 cells and 250,476 um2 without the buffers that ABC inserts. The stages then added the following.

===================================================  ===========  ======
Stage                                                Cell area    Growth
===================================================  ===========  ======
Synthesis, without ABC buffers                       250,476 um2
Scan flip-flops (2,613 at 14.5 um2 each)             288,365 um2  15.1%
Placement and repair, with the ``scan_en`` tree      308,521 um2  7.0%
Clock tree and hold repair at the slow and fast      336,283 um2  9.0%
corners
Global route with repair and antenna diodes          337,576 um2  0.4%
===================================================  ===========  ======

The final cell area is therefore 1.35 times the synthesized area. Detailed routing adds only antenna diodes. The core must hold (337,576 + 378,894) / 0.54 = 1,326,796 um2. Rows are 3.78 um high and sites 0.48 um wide, and the tracks of Metal1 to Metal5 lie on the same 0.48 x 0.42 um grid, so the core edges are kept on that grid. The core of 2,945 sites by 249 rows comes to 1,413.60 x 941.22 um, or 1,330,509 um2, which is 53.9% at the measured final area. A margin of 4.80 um on the west and east, 3.78 um on the south and 3.80 um on the north gives a die of exactly 1.5:1.

====  =====================================  ==================
Item  Corners (um)                           Size (um)
====  =====================================  ==================
Die   (0, 0) to (1423.20, 948.80)            1423.20 x 948.80
Core  (4.80, 3.78) to (1418.40, 945.00)      1413.60 x 941.22
====  =====================================  ==================

When the RTL changes, compare 1.35 times the new synthesized area, plus the macros, with 54% of the core. The core grows or shrinks by whole rows and sites at 1.5:1 when the two differ by more than 1%.

Macro column
------------

The four memories stand in one column along the core's west edge, unrotated. Each macro has every signal pin on Metal2 along its bottom edge in the LEF, so R0 turns the pins south and MX turns them north. The two pairs face each other across the band of logic that serves them, and ``u_history1`` and ``u_accum0`` stand back to back. ``flow/mtc_partition/macros.tcl`` finds each macro by its instance name and stacks the column from the north edge down, with the lower macro of each pair on a row boundary.

==============  ===============================  ======  ============  ==========================
Instance        Macro                            Orient  Lower left    Pins face
==============  ===============================  ======  ============  ==========================
``u_history0``  RM_IHPSG13_1P_256x64_c2_bm_bist  R0      4.80, 826.22  South, to the history band
``u_history1``  RM_IHPSG13_1P_256x64_c2_bm_bist  MX      4.80, 574.56  North, to the history band
``u_accum0``    RM_IHPSG13_2P_256x32_c2_bm_bist  R0      4.80, 437.59  South, to the scatter band
``u_accum1``    RM_IHPSG13_2P_256x32_c2_bm_bist  MX      4.80, 170.10  North, to the scatter band
==============  ===============================  ======  ============  ==========================

The history band is 132.88 um high and the scatter-add band 130.52 um. The south band under ``u_accum1`` is 166.32 um high and holds the input registers, the readout and the port logic. The classifier, lanes, intensity sums and configuration registers fill the east region, which is 619 um wide over the whole height. No row comes within 10 um of a macro (``cut_rows`` with a 10 um halo), which leaves each pin edge a channel for pin access and for the macro grid's vias.

Partition pins
--------------

Every signal port is on the south edge on Metal2, facing the top's strip. ``core_clk`` is fixed at the middle of the edge (x = 711.84 um). The placer orders the other ports along the edge after a first placement without them, so each port lands under the logic that it serves.

The first placement put the port groups at these distances from the partition's west edge. The top's bus, reduction and BIST logic under each partition lines up with them.

==============================================================================  ==============
Ports                                                                           x (um)
==============================================================================  ==============
``bist_*`` except ``bist_mode``, ``core_rst_n``, ``scan_in``, ``scan_out``      2 to 382
``res_data``                                                                    282 to 784
``core_clk``                                                                    691.68
``ev_valid``, ``ev_marker``, ``ev_frame_end``, ``ev_credit``, ``dump_*``        704 to 802
``res_valid``, ``bist_mode``, ``scan_en``                                       704 to 802
``ev_data``                                                                     2 to 935
``cfg_*``                                                                       945 to 1,304
==============================================================================  ==============

Partition power grid
--------------------

The partition routes signals on Metal2 to Metal5. Its grid uses Metal1 rails, Metal5 over the macros and TopMetal1, and its supply pins are its TopMetal1 straps, which the top joins from TopMetal2.

=========  ==========  ===============================  ============================================
Layer      Direction   Width and pitch                  Purpose
=========  ==========  ===============================  ============================================
Metal1     Horizontal  0.44 um rails on every row       Cell supply
Metal5     Horizontal  2.0 um, VDD and VSS every 10 um  Macro grid, crossing the macros' Metal4 pins
TopMetal1  Vertical    4.0 um, VDD and VSS every 60 um  Block grid and supply pins
=========  ==========  ===============================  ============================================

Each macro's supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4, and the Metal5 straps of the macro grid cross them at a 10 um pitch. ``VDD!`` and ``VDDARRAY!`` are both joined to ``VDD``. The rails rise to TopMetal1 through via stacks, and the Metal5 straps through TopVia1.

Top die
-------

The four partitions stand in one row along the core's north edge, west to east, in R0, with their pins facing the strip. The channels between them are 39.84 um wide, which is the largest multiple of the site width within the 40 um allowed. A west margin of 29.76 um carries the clock trunk down from the northwest pin, and the east margin is 30.24 um.

The strip is what remains under the partitions, 241.92 um high. It holds the collector memories, 136.97 um high, with a band of 95 um above them, and every other cell of the top. From west to east it holds the TAP, register port, reset synchronizers and BIST controller, then the input registers and the merge under the middle, and the event bus and a reduction stage under each partition. The two collector memories stand side by side at the east end on the core's south edge, in MX, with their pins facing north. Rows are cut 20 um east and west and 10 um north and south of every macro, which empties the channels. The west margin keeps a column of rows, 9.60 um wide, for the clock trunk's buffers, and every row that lies wholly east of the partition row is removed, since the regular strap pitch need not reach that column.

The core width is 29.76 + 4 x 1,423.20 + 3 x 39.84 + 30.24 = 5,872.32 um, and with two margins of 4.80 um the die is 5,881.92 um wide. The core height is 316 rows, or 1,194.48 um, which holds the strip and a partition with 3.76 um to spare (315 rows would leave the partition 0.02 um short), and with two margins of 3.78 um the die is 1,202.04 um high.

=========================  ===============================  ======  ===============
Instance                   Macro                            Orient  Lower left (um)
=========================  ===============================  ======  ===============
``u_partition0``           mtc_partition                    R0      34.56, 245.70
``u_partition1``           mtc_partition                    R0      1,497.60, 245.70
``u_partition2``           mtc_partition                    R0      2,960.64, 245.70
``u_partition3``           mtc_partition                    R0      4,423.68, 245.70
``u_collector.u_buffer0``  RM_IHPSG13_2P_256x32_c2_bm_bist  MX      4,470.72, 3.78
``u_collector.u_buffer1``  RM_IHPSG13_2P_256x32_c2_bm_bist  MX      5,173.92, 3.78
=========================  ===============================  ======  ===============

Top pins
--------

=========================================================  =====  ===============================================
Ports                                                      Edge   Place
=========================================================  =====  ===============================================
``core_clk``                                               West   Fixed 20 um below the northwest corner
``cfg_clk``, ``tck``, resets, ``reg_*``, TAP, ``scan_*``   West   Beside the strip, 5 um to 240 um
``evN_*``                                                  South  Under the merge, 700 um each side of the middle
``res_*``                                                  East   Beside the strip, next to the collector
=========================================================  =====  ===============================================

Top power grid
--------------

The top routes signals on Metal2 to TopMetal1, and TopMetal2 carries nothing but supply. The strip has the same Metal1 rails and TopMetal1 straps as a partition, and the collector memories have the same Metal5 macro grid. The regular strap pitch puts only a VSS strap over the west margin, so a VDD strap of its own is added there (x = 5.30 to 9.30 um). TopMetal2 straps of 16 um run east to west across the whole die, VDD and VSS every 48 um, and a macro grid on each partition joins its TopMetal1 supply pins to them through TopVia2.

Each supply net is fed at six TopMetal2 taps: three on its northmost strap and three on its southmost strap, at one sixth, one half and five sixths of the die width (x = 980, 2,941 and 4,902 um). ``flow/mtc_top/supply_taps.tcl`` makes each tap a 20 um pin on the strap after the grid is built.

Clock plan
----------

``core_clk`` enters at the northwest corner. The trunk runs down the west margin, whose rows take its buffers, and then along the strip to its middle, and from there a balanced tree feeds the four partition clock pins, which sit at the middle of each partition's south edge, and the strip's registers. The first estimate of the insertion delay is 1.6 ns of trunk, 0.9 ns of tree and 1.2 ns inside a partition, or 3.7 ns against the 5.1 ns limit. The kit's fanout limit of 8 holds on clock nets too, so the tree builder clusters at most 8 sinks (``CTS_CLUSTER_SIZE``) and buffers the root every 100 um (``CTS_BUF_DISTANCE``).

The tree is built without the stock flow's repair. ``flow/mtc_partition/cts.tcl`` reads the constraints again once the tree exists, so that the port budgets count from the mean clock arrival, and then repairs timing and legalizes. The first partition tree gives a clock tree path of 1.34 to 1.67 ns at the slow corner, against the 1.2 ns of the estimate. It is measured on placement parasitics.

A first tree at the top, built by the flow's own tree builder, reaches the partitions' clock pins at about 4.55 ns and pads the strip's registers to about 6.4 ns to match the partitions' internal tree. That misses the 5.1 ns limit by about 1.2 ns, with or without rows in the west margin, because the builder makes no trunk of its own. The top's tree therefore needs a trunk built by script down the west margin and the partitions' branches taken off ahead of the strip's registers (see Open items).

The top reads the partition through views written from the partition's clock tree database, one corner a session, with each library named for its corner. A view written before the tree counts the unbuffered clock net as the partition's clock latency (5.6 ns) and makes every path into a partition look late.

Running the flow
----------------

You run the flow from the repository's root with make. Each stage is redone when the content of its inputs changes, whatever the file dates, and each stage keeps its database under ``build/flow/LEVEL/results``. ``NUM_CORES`` sets the thread count of every tool (8 by default). Synthesis settings are in ``flow/common/settings.mk`` and each level's ``config.mk``, and layout settings in ``flow/common/layout.mk`` and each level's ``layout.mk``, so a change to the layout does not synthesize again.

==========================  ===================================================================
Target                      Result
==========================  ===================================================================
``partition-synth``         Synthesized partition netlist
``partition-floorplan``     Outline, macro column, pins and power grid
``partition-gpl``           Global placement, then the placement checks (the CI step)
``partition-place``         Placed and repaired partition, its timing report and picture
``partition-cts``           Partition clock tree, with setup and hold repair
``partition-abstract``      LEF and a Liberty view for each corner, from the clock tree database
``partition-grt``           Partition global route with repair, and its congestion report
``top-synth``               Synthesized top netlist, with the partition as a black box
``top-floorplan``           Top outline, partition row, collector memories, pins and power grid
``top-gpl``, ``top-place``  As for the partition
==========================  ===================================================================

The placement checks read the globally placed database in a session of their own, with the committed SDC, and stop the flow on any of these:

- a warning or error while the SDC is read, such as a constraint that matches nothing;
- any finding of ``check_setup``, such as an unconstrained endpoint;
- a macro that is not fixed, is rotated, lies outside the core, is off the manufacturing grid, overlaps another macro or has a row under it;
- a supply pin that no global connection reaches, or a supply net that fails ``check_power_grid``.

The placed timing is in ``3_place_timing.rpt`` and ``3_place_worst.rpt`` under ``build/flow/LEVEL/reports``.

Open items
----------

- No detailed route or IR-drop run exists yet, and the grid's drop is not measured. The partition's global route shows no overflow.
- The top's clock tree misses the 5.1 ns insertion limit by about 1.2 ns with the stock tree builder. It needs a trunk of its own in the west margin.
- The top's scan outputs have no timing arc through the partition until scan is stitched, so ``make top-gpl`` stops at its checks on 16 unconstrained endpoints.
