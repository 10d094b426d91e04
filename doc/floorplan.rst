Floorplan
=========

The block is built at two levels. The partition ``mtc_partition`` is hardened once and placed four times in a row along the north of the top ``mtc_top``. The top's own logic and its two collector memories sit in a strip along the south edge, under the partitions' south-edge pins.

Partition outline
-----------------

The outline is 1.5 wide by 1 high, and the core is sized so that cells and macros fill 54% of it on the final database, without fill. The four macros take 2 x 93,180.53 + 2 x 96,266.63 = 378,894 um2.

The core is sized from the growth that the flow measured on the partition with scan, from synthesis to global route, with the RTL at commit a37f8d7. The third routed partition with the RTL at dfcbcb5 (``runs/2026-12-20-partition-signoff-3.rst``) is given beside it.

===================================================  ===========  ======  ===========
Stage                                                a37f8d7      Growth  dfcbcb5
===================================================  ===========  ======  ===========
Synthesis, without ABC buffers                       250,476 um2          248,137 um2
Scan flip-flops (14.5 um2 each)                      288,365 um2  15.1%   286,069 um2
Placement and repair, with the ``scan_en`` tree      308,521 um2  7.0%    305,237 um2
Clock tree and hold repair                           336,283 um2  9.0%    330,981 um2
Global route with repair and antenna diodes          337,576 um2  0.4%    339,585 um2
Detailed route, final database                                            339,607 um2
===================================================  ===========  ======  ===========

The final cell area is therefore 1.35 times the synthesized area, and 1.37 times on the routed run at dfcbcb5. Detailed routing adds only antenna diodes. The core must hold (337,576 + 378,894) / 0.54 = 1,326,796 um2. Rows are 3.78 um high and sites 0.48 um wide, and the tracks of Metal1 to Metal5 lie on the same 0.48 x 0.42 um grid, so the core edges are kept on that grid. The core of 2,945 sites by 249 rows comes to 1,413.60 x 941.22 um, or 1,330,509 um2, which is 53.9% at the measured final area. The third routed partition, whose global route repairs hold with a wider margin (306 hold cells), ends at 54.0%. The final database, after the ECO stage with its clock balancing, holds 344,939 um2 of cells at 54.40% (``runs/2026-12-21-partition-clock.rst``). A margin of 4.80 um on the west and east, 3.78 um on the south and 3.80 um on the north gives a die of exactly 1.5:1.

====  =====================================  ==================
Item  Corners (um)                           Size (um)
====  =====================================  ==================
Die   (0, 0) to (1423.20, 948.80)            1423.20 x 948.80
Core  (4.80, 3.78) to (1418.40, 945.00)      1413.60 x 941.22
====  =====================================  ==================

When the RTL changes, compare 1.37 times the new synthesized area, plus the macros, with 54% of the core. The core grows or shrinks by whole rows and sites at 1.5:1 when the two differ by more than 1%.

Macro column
------------

The four memories stand in one column along the core's west edge, unrotated. Each macro has every signal pin on Metal2 along its bottom edge in the LEF, so R0 turns the pins south and MX turns them north. The two pairs face each other across the band of logic that serves them, and ``u_history1`` and ``u_accum0`` stand back to back, one row (3.78 um) apart. Both macros' upright Metal4 supply pins reach their edges, so abutted macros short VDD of one to VSS of the other. ``flow/mtc_partition/macros.tcl`` finds each macro by its instance name and stacks the column from the north edge down, with the lower macro of each pair on a row boundary.

==============  ===============================  ======  ============  ==========================
Instance        Macro                            Orient  Lower left    Pins face
==============  ===============================  ======  ============  ==========================
``u_history0``  RM_IHPSG13_1P_256x64_c2_bm_bist  R0      4.80, 826.22  South, to the history band
``u_history1``  RM_IHPSG13_1P_256x64_c2_bm_bist  MX      4.80, 574.56  North, to the history band
``u_accum0``    RM_IHPSG13_2P_256x32_c2_bm_bist  R0      4.80, 433.81  South, to the scatter band
``u_accum1``    RM_IHPSG13_2P_256x32_c2_bm_bist  MX      4.80, 166.32  North, to the scatter band
==============  ===============================  ======  ============  ==========================

The history band is 132.88 um high and the scatter-add band 130.52 um. The south band under ``u_accum1`` is 162.54 um high and holds the input registers, the readout and the port logic. The classifier, lanes, intensity sums and configuration registers fill the east region, which is 619 um wide over the whole height. No row comes within 10 um of a macro (``cut_rows`` with a 10 um halo), which leaves each pin edge a channel for pin access and for the macro grid's vias.

Partition pins
--------------

Every signal port is on the south edge on Metal2, facing the top's strip. ``core_clk`` is fixed at the middle of the edge (x = 711.84 um). The placer orders the other ports along the edge after a first placement without them, so each port lands under the logic that it serves.

The first placement put the port groups at these distances from the partition's west edge, and ``core_clk`` stands where the final LEF has it. The top's bus, reduction and BIST logic under each partition lines up with them.

==============================================================================  ==============
Ports                                                                           x (um)
==============================================================================  ==============
``bist_*`` except ``bist_mode``, ``core_rst_n``                                 2 to 382
``res_data``                                                                    282 to 784
``core_clk``                                                                    711.84
``ev_valid``, ``ev_marker``, ``ev_frame_end``, ``ev_credit``, ``dump_*``        704 to 802
``res_valid``, ``bist_mode``, ``scan_en``                                       704 to 802
``ev_data``                                                                     2 to 935
``cfg_*``                                                                       945 to 1,304
==============================================================================  ==============

The scan ports are the exception. The pin plan holds ``scan_in`` and ``scan_out`` between 20 and 120 um, because every scan segment starts and ends there, so that the top's chains stop at the partition's west end. The placement of ``runs/2026-12-21-scan-wire-partition-pins.rst`` put them at 28 to 120 um.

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

The strip is what remains under the partitions, 302.40 um high. It holds the collector memories, 136.97 um high, with a band of 155 um above them, and every other cell of the top. From west to east it holds the TAP, register port, reset synchronizers and BIST controller, then the input registers and the merge under the middle, and the event bus and a reduction stage under each partition. The two collector memories stand side by side at the east end on the core's south edge, in MX, with their pins facing north, 5.17 um apart. Placed on adjacent sites they were 0.37 um apart, and the routed top's DRC found the wells at their facing edges breaking NW.b1, NBL.c and NBL.d in that gap (``runs/2026-12-21-top-signoff.rst``). Rows are cut 20 um east and west and 10 um north and south of every macro, which empties the channels. The west margin keeps a column of rows, 9.60 um wide, for the clock trunk's buffers, and every row that lies wholly east of the partition row is removed, since the regular strap pitch need not reach that column.

The core width is 29.76 + 4 x 1,423.20 + 3 x 39.84 + 30.24 = 5,872.32 um, and with two margins of 4.80 um the die is 5,881.92 um wide. The core height is 332 rows, or 1,254.96 um, which holds a strip of 80 rows (302.40 um) and a partition with 3.78 um to spare, and with two margins of 3.78 um the die is 1,262.52 um high. The strip was first 64 rows (241.92 um). Global routing then overflowed in the band above the collector memories, whose pins face the last partition's pins across it and which every route to the east end must pass, so the strip was made 16 rows taller.

=========================  ===============================  ======  ===============
Instance                   Macro                            Orient  Lower left (um)
=========================  ===============================  ======  ===============
``u_partition0``           mtc_partition                    R0      34.56, 306.18
``u_partition1``           mtc_partition                    R0      1,497.60, 306.18
``u_partition2``           mtc_partition                    R0      2,960.64, 306.18
``u_partition3``           mtc_partition                    R0      4,423.68, 306.18
``u_collector.u_buffer0``  RM_IHPSG13_2P_256x32_c2_bm_bist  MX      4,465.92, 3.78
``u_collector.u_buffer1``  RM_IHPSG13_2P_256x32_c2_bm_bist  MX      5,173.92, 3.78
=========================  ===============================  ======  ===============

Top pins
--------

=========================================================  =====  ===============================================
Ports                                                      Edge   Place
=========================================================  =====  ===============================================
``core_clk``                                               West   Fixed 20 um below the northwest corner
``cfg_clk``, ``tck``, resets, ``reg_*``, TAP, ``scan_*``   West   Beside the strip, 5 um to 304 um
``evN_*``                                                  South  Under the merge, 700 um each side of the middle
``res_*``                                                  East   Beside the strip, next to the collector
=========================================================  =====  ===============================================

Top power grid
--------------

The top routes signals on Metal2 to TopMetal1, and TopMetal2 carries nothing but supply. The strip has the same Metal1 rails and TopMetal1 straps as a partition, and the collector memories have the same Metal5 macro grid. The regular strap pitch puts only a VSS strap over the west margin, so a VDD strap of its own is added there (x = 5.30 to 9.30 um). TopMetal2 straps of 16 um run east to west across the whole die, VDD and VSS every 48 um, and a macro grid on each partition joins its TopMetal1 supply pins to them through TopVia2.

Each supply net is fed at six TopMetal2 taps: three on its northmost strap and three on its southmost strap, near one sixth, one half and five sixths of the die width (980, 2,941 and 4,902 um). ``flow/mtc_top/supply_taps.tcl`` adds them after the grid is built. Each tap is 20 um wide, with the VDD tap 30 um west of each of these points and the VSS tap 30 um east of it, so that the way cut for one tap never crosses the other.

VDD has the outermost strap at both edges, so the VSS taps stand on the second strap from the edge. TopMetal2 is the kit's top metal, and a feed from outside could reach those taps only across the VDD strap. The script therefore cuts the outer strap 10 um clear on each side of every tap behind it and removes that strap's vias from TopMetal1 in the cut. Every tap's metal and pin then run on from its strap to the die's edge, so that your grid can join each of the 12 taps on TopMetal2 from outside the block.

=======  ===========================================  ========================================
Net      Tap centres, x (um)                          Pin reaches
=======  ===========================================  ========================================
VDD      950.34, 2,910.96 and 4,871.58                The north and south die edges
VSS      1,010.34, 2,970.96 and 4,931.58              The north and south die edges, through
                                                      a 40 um cut in the VDD strap
=======  ===========================================  ========================================

Clock plan
----------

``core_clk`` enters at the northwest corner. At the top, a trunk built by script runs down the west margin and along the strip to its middle, and balanced branches take it from there to the four partition clock pins and to the strip's registers. In each partition the tree builder makes the register tree from the clock pin at the middle of the south edge, and the memories hang on a branch of their own that is tapped about 0.4 ns ahead of the registers. The kit's fanout limit of 8 holds on clock nets too, so every tree clusters at most 8 sinks, and a repeater is put every 200 um. ``CTS_ARGS`` in ``flow/common/layout.mk`` repeats these settings, since it replaces the stock arguments.

Partition tree
~~~~~~~~~~~~~~

``flow/mtc_partition/macro_clock.tcl`` takes the memories' clock pins off ``core_clk`` before the tree is built, so that the tree builder does not balance them with the registers. Once the register tree exists, ``flow/mtc_partition/cts.tcl`` finds the registers' mean arrival at the slow corner and hangs each memory pair on an sg13g2_buf_8 in its band. The buffer is fed from the tree net whose arrival, with the buffer, comes nearest 0.4 ns ahead of that mean. The early clock gives the read path, whose clock-to-output is 5.2 to 5.4 ns at the slow corner, that much more time, and it eases the hold of the macro inputs.

=============================  ==============================
Figure (slow, after the tree)  Value
=============================  ==============================
Registers                      1.16 to 1.39 ns, mean 1.29 ns
History memories               0.97 ns, 0.33 ns ahead
Accumulator memories           0.91 ns, 0.39 ns ahead
Clock cells                    745, 7.1% of the cell area
=============================  ==============================

These figures include the drive of the clock port. The partition's views are written without it, and each view has a latency file beside it (``mtc_partition_CORNER.latency``) with the registers' earliest, mean and latest arrival, which the top uses to balance its own registers. The view's own clock tree path runs from the earliest sink, a memory on the early branch, to the latest register.

Top trunk and branches
~~~~~~~~~~~~~~~~~~~~~~

``flow/mtc_top/trunk.tcl`` runs before the tree builder and finds every place from the database: the clock pin, the west margin's column of rows, the strip's top row and the partitions' clock pins.

#. An sg13g2_buf_8 beside the pin starts the trunk, and sg13g2_buf_8 every 300 um or less carry it down the margin, whose rows are too narrow for sg13g2_buf_16.
#. sg13g2_buf_16 every 450 um or less carry it along the strip, one row below its top, to the middle between the inner partitions' clock pins.
#. From the middle, a branch runs west and one east to the middle of each pair of partitions, and from there one to each partition's clock pin. Every path from the middle to a pin has the same length and the same six buffers.
#. The last buffer of each path drives the partition's clock pin and a register tap, an sg13g2_buf_16 that takes the strip's registers and memories between the midpoints of the neighbouring partition pins. A clock gate tap is taken one buffer earlier, because the tree builder does not balance a gated branch against the tap that it hangs on.

The tree builder then builds trees only below the taps, the gated nets and the other two clocks (``clock_tree_synthesis -clk_nets``). Afterwards ``flow/mtc_top/cts.tcl`` reads the partition's register latency from its slow latency file, and adds sg13g2_buf_8 at each tap or clock gate whose registers are early, one at a time, until every branch's mean lies within half a buffer of the partitions' register mean.

=========================================================  ==================
Figure (slow, after the tree, placement parasitics)        Value
=========================================================  ==================
Partition clock pins                                       3.05 to 3.10 ns
Partitions' registers (pins plus their latency file)       4.03 to 4.28 ns
Strip registers                                            4.02 to 4.48 ns
Insertion delay, the latest register                       4.48 ns
Skew over the strip's and the partitions' registers        0.46 ns
=========================================================  ==================

The latest strip register is one lockup latch (``scan_lockup_0_end``), and without it the strip's registers end at 4.38 ns. The trunk takes 3.05 ns to the partition pins, against the first estimate of 2.5 ns, because the die grew to 5.88 mm and the path from the pin to each partition is about 6,050 um long.

Views
~~~~~

The top reads the partition through views written from the partition's routed database, or from its clock tree database while routing is not done (``PARTITION_VIEW_SOURCE=4_cts``), one corner a session, with each library named for its corner. A view written before the tree counts the unbuffered clock net as the partition's clock latency (5.6 ns) and makes every path into a partition look late.

Running the flow
----------------

You run the flow from the repository's root with make. Each stage is redone when the content of its inputs changes, whatever the file dates, and each stage keeps its database under ``build/flow/LEVEL/results``. ``NUM_CORES`` sets the thread count of every flow stage (8 by default). Sign-off takes ``SIGNOFF_JOBS`` (4) at the partition and ``TOP_SIGNOFF_JOBS`` (10) at the top, and the hand-off ``HANDOFF_JOBS`` (4). When two levels run side by side, give each half. Synthesis settings are in ``flow/common/settings.mk`` and each level's ``config.mk``, layout settings in ``flow/common/layout.mk`` and each level's ``layout.mk``, and routing settings in ``flow/common/route.mk``, so a change to the layout does not synthesize again.

The flow reads its own constraints, ``flow/LEVEL/flow.sdc``. They are the functional constraints with ``scan_en`` left free and given two periods, so that its tree is timed and hold repair sees the shift paths. The top's also leaves ``scan_in`` and ``scan_mode`` free. ``scan_in`` takes a zero input delay, so that hold repair sees each chain's first hop from its pin, which sign-off checks in shift. ``scan_mode`` gets two periods, like ``scan_en``, so that its 4.4 mm net to the reset synchronizers' bypass and the partition pins is timed and repaired once routed. Held by case analysis, that net was left unbuffered in release 1.0's first top and missed the slew limit at sign-off. The trees of both nets are built by ``flow/common/scan_enable_tree.tcl`` after the second placement, held from the placement repairs and freed before global routing (Test, section Scan insertion in the flow). Sign-off times every mode with that mode's own constraints.

Every estimate of the flow takes the wire capacitance that sign-off extracts at each corner: 1.12 times the platform's value at the slow corner and 0.88 times at the fast corner (``flow/common/parasitics.tcl``). Repair works with margins of 0.15 ns on setup, 0.05 ns on hold, 30% on slew and 20% on capacitance up to the clock tree, because the first routed partition lost 0.5 ns of setup and missed the macro inputs' slew limit once its wires were extracted. Global route repairs with 0.45 ns on setup, 0.15 ns on hold and 50% on capacitance (``flow/common/grt_layers.tcl``), because against its sign-off the second routed partition lost 0.36 ns of setup and 0.07 ns of hold from global route, and flip-flop outputs reached 349 fF against 300 fF.

==========================  ===========================================================================
Target                      Result
==========================  ===========================================================================
``partition-synth``         Synthesized partition netlist
``partition-floorplan``     Outline, scan flip-flops, macro column, pins and power grid
``partition-gpl``           Global placement, scan stitching, then the placement checks (the CI step)
``partition-place``         Placed and repaired partition, its timing report and picture
``partition-cts``           Register tree, early memory branches, setup and hold repair
``partition-grt``           Input diodes, global route with repair and the router's antenna repair
``partition-route``         Detailed route with antenna repair, and filler cells without decap
``partition-eco``           ECO on the routed database (below), which becomes ``5_route.odb``
``partition-final``         Extraction, final report, GDS and picture
``partition-abstract``      LEF, Liberty and register latency for each corner, from ``6_final``
``partition-report``        Figures of the stage named by ``STAGE``
``top-synth`` to            As for the partition, with the scripted clock trunk at ``top-cts`` and
``top-abstract``            diodes at the partitions' pins at ``top-grt``
``handoff``                 Hand-off views of both levels in ``build/handoff``
``signoff``                 Both levels to GDS, the partition's sign-off beside the top's flow, the
                            top's sign-off beside the project's checks on the routed databases and
                            netlists, and then the flat checks on both sign-off outputs
==========================  ===========================================================================

The ECO stage (``flow/common/eco.tcl``, with each level's ``eco_settings.tcl``) works on the routed and filled database. It extracts the wires with the platform's extraction rules and scales their capacitance by 1.12, sign-off's slow-corner factor, to report what sign-off will see, and by 1.12 x 1.25 for repair. Every memory input then over its slew limit gets a buffer placed beside the memory's pins, which drives only the memory pins of that net, and the resizer repairs slew and capacitance everywhere else. The resizer alone cannot close a memory input: it takes the wire behind a buffer that it adds as having no load, and on the third routed partition it put the buffer beside the driver and left 450 um of wire in front of the memory. Cells that the ECO did not add or resize are locked while the new ones are legalized. The detailed router cannot read back some of its own wires (DRT-1010 on 36 nets that end on off-grid memory and port pins). A probe session therefore makes the same changes first and lists every such net (``eco_reroute.txt``), and the repair session removes the wires of those nets and of the nets that it changed and routes them again along the guides of the incremental global route. Every other wire stays as routed. The rows are then filled again, and ``eco.rpt`` under the level's reports lists the cells added and the violations before and after. A change to the ECO's files redoes the ECO and the stages after it, not the route.

Where a level sets ``::eco_clock_window``, the ECO also balances the register branches of ``core_clk`` on the extracted wires before it repairs slew. Every branch that arrives earlier than the latest register less the window gets up to three delay cells (``sg13g2_buf_1`` or a ``sg13g2_dlygate4sd`` cell) ahead of its leaf buffer, each chosen as the first that lifts the branch into the window without passing the latest register. Registers that share a net with other loads first get an ``sg13g2_buf_4`` leaf of their own. The late side is left alone, so the insertion delay does not grow and the memories' early branch keeps its lead. Hold is repaired at the end of the session. The windows are set in each level's ``eco_settings.tcl``:

=================  ========  =================================================================
Level              Window    Aimed at
=================  ========  =================================================================
``mtc_partition``  0.30 ns   The partition's own latest register
``mtc_top``        0.45 ns   The partitions' latest register, which is the latest partition
                             clock pin plus the latest register latency in the partition's
                             slow latency file
=================  ========  =================================================================

The windows are taken on the repair extraction (1.12 x 1.25 times the nominal capacitance), at the slow corner only. The routed tree reached the partition's bands between its west memories across the memories, up to 0.3 ns after the other registers, which the tree builder's placement estimate does not show. On the partition the ECO added 369 delay cells and 109 leaf buffers, and the clock skew at sign-off fell from 0.570 to 0.324 ns (``runs/2026-12-21-partition-clock.rst``). At the top the repair extraction put every register branch inside the window, so the ECO added no delay cell (``runs/2026-12-21-top-closure.rst``, section Clock window).

The placement checks read the globally placed database in a session of their own, with the flow's constraints, and stop the flow on any of these:

- a warning or error while the SDC is read, such as a constraint that matches nothing;
- any finding of ``check_setup``, such as an unconstrained endpoint;
- a macro that is not fixed, is rotated, lies outside the core, is off the manufacturing grid, overlaps another macro or has a row under it;
- a supply pin that no global connection reaches, or a supply net that fails ``check_power_grid``.

The placed timing is in ``3_place_timing.rpt`` and ``3_place_worst.rpt`` under ``build/flow/LEVEL/reports``, the partition's memory branches in ``4_clock_branches.rpt`` and the top's insertion delay and skew in ``4_clock_tree.rpt``. ``make partition-report STAGE=5_1_grt`` (or ``top-report``) prints the figures of one stage for the run records: cells, area, utilization, clock, hold and diode cells, and setup and hold at each corner with the best parasitics that the stage has.

Antennas
~~~~~~~~

The abstract of a hardened partition carries no antenna area, so neither level's router sees the gates behind a partition pin. The partition puts an sg13g2_antennanp beside every gate that one of its inputs reaches (``flow/mtc_partition/antennas.tcl``), and the top puts one under every partition input pin and beside every gate that a partition output reaches (``flow/mtc_top/antennas.tcl``). Both run before global routing and legalize the diodes. The router's own antenna repair then runs after global and after detailed routing. A diode beside the gate gives the charge collected by the wire during plasma etching a leakage path in parallel with the gate oxide, which is the diode protection described in *Strategies to Cope with Plasma Charging Damage in Design and Layout Phases*, section III (Use of Diode Protection). It is placed at the gate rather than at the pin because the wire that collects the charge is completed only at the other level.

Open items
----------

- Both levels are signed off on this floorplan (``runs/2026-12-21-partition-clock.rst``, ``runs/2026-12-21-top-closure.rst``). The partition's clock-balancing ECO brought its skew at sign-off from 0.570 to 0.324 ns, and the flat register skew over both levels is 0.482 ns against 0.6 ns, with 4.586 ns of insertion delay (``doc/checks.rst``, Latest results). The top needed no delay cell in its ECO, because its registers already lay within the partitions' window. ``scan_mode`` is repaired along the strip (6 buffers, worst slew 0.887 ns) and passes sign-off's electrical check.
- Scan-only wiring counted in full is over 8% at both levels (``signoff/pending``). At the top most of it is the run of each chain from the west-edge scan ports to its partition and back, which the floorplan's port positions set.
- The static IR drop of the top, with the partitions inside, is judged by the top's sign-off only.
