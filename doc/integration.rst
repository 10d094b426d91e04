Integration notes
=================

The multi-tau correlator ``mtc_top`` is a hard block of 5,881.92 x 1,262.52 um for the detector readout chip. It takes four event streams from the sensor front-end on its south edge and sends one packet of correlation sums per accumulation period on a 64-bit AXI4-Stream from its east edge. You configure it through a request and acknowledge register port and test it through an IEEE 1149.1 TAP and 16 scan chains, all on its west edge. Inside, four copies of the hardened partition ``mtc_partition`` stand in a row along the north, over a strip of top-level logic along the south edge. Interface gives the ports, the register map and the TAP data registers, and Specification gives the design.

These notes describe release 1.1, commit 6214846. A ``make signoff`` with the release bars from a clean clone of that commit gives SIGNOFF PASS at ``mtc_partition`` with 30 checks and at ``mtc_top`` with 31 checks, the lock and record checks included, and ``make handoff`` passes (``runs/2026-12-22-release-1.1.rst``). The block is not signed off, because one of the project's own checks misses: the scan-only wiring, counted in full, is 8.10% of the routed wire against 8% (Open items). Every measured figure names the run record in ``runs/`` that gave it, and the figures are kept in the tables of Measured figures so that they can be updated in one place.

Hand-off views
--------------

``make handoff`` writes the views of each level into a folder of its own, ``build/handoff/mtc_top/`` and ``build/handoff/mtc_partition/``. It builds them from the level's final database and from the sign-off run that judged that database, and it stops when the two do not belong together. The folders are built from a checkout and are not committed. Hand-off views (``doc/handoff.rst``) gives every file, where it comes from, how to read the constraints and the checks that the views must pass.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Layout of each level. The top's holds the partition's layout in each of its four places.
   * - LEF
     - Abstract with the signal pins, the supply pins (the TopMetal2 taps at the top) and a blockage on every layer over the block. Each pin is left open by its layer's spacing, so that your router reaches it from outside the block. In release 1.1 none of the 339 and 341 pin shapes is covered (``runs/2026-12-22-release-1.1.rst``).
   * - Liberty
     - Timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The SRAMs' fast views, characterized at -55 C, stand in for the fast corner. Section Clocks says how to use the clock tree paths of the top's views.
   * - Netlist
     - Routed gate-level Verilog of each level, written from the final database with the antenna diodes and without fill or decap
   * - SPEF
     - Parasitics of each level from sign-off's extraction, one file per corner: maximum RC for slow, nominal for typ and minimum for fast
   * - SDC
     - Constraints of each mode at each corner (``func``, ``shift``, ``capture`` and ``bist``, and ``tap`` at the top). Each port budget is given against a reference pin whose register differs between corners, so use each file at its own corner only.
   * - Scan chain definition
     - The partition's segments, the top's chains and segments, and the top's chains followed through the partitions for the tester, each cell with its clock and edge, in shift order
   * - ``SHA256SUMS``
     - Checksums of the files in the folder

The TAP instruction list is the table in Interface, section Test access port.

Pins
----

The block routes signals up to TopMetal1 and uses TopMetal2 for its supply only. ``core_clk`` is fixed. The flow places every other pin within a window of its edge, next to the logic that serves it, so the exact positions move with each build and the LEF of each hand-off gives them. Coordinates are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Pins
     - Edge
     - Layer
     - Window
   * - ``core_clk``
     - West
     - Metal3
     - Fixed at y = 1,242.36, 20 um below the northwest corner on the track grid
   * - ``cfg_clk``, ``tck``
     - West
     - Metal3
     - y = 5 to 304
   * - ``reg_*``
     - West
     - Metal3
     - y = 5 to 304
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``cfg_rst_n``, ``core_rst_n``
     - West
     - Metal3
     - y = 5 to 304
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - West
     - Metal3
     - y = 5 to 304
   * - ``evN_valid``, ``evN_ready``, ``evN_data``
     - South
     - Metal2
     - x = 2,240 to 3,640 (700 um either side of the middle)
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``
     - East
     - Metal3
     - y = 5 to 304

The windows come from ``flow/mtc_top/pins.tcl``. Pins on the west and east edges are 0.72 x 0.20 um, pins on the south edge 0.20 x 0.72 um, and ``core_clk`` is 1.00 x 0.30 um.

Each partition has every pin on its own south edge, on Metal2, facing the strip, with ``core_clk`` fixed at the middle of that edge (``flow/mtc_partition/pins.tcl``). The partitions' south edges lie at y = 306.18 um, so their clock pins are at x = 746.40, 2,209.44, 3,672.48 and 5,135.52 um of the block. The partition's supply pins are its TopMetal1 straps, 4 um wide, with VSS and VDD alternating every 30 um, which the top joins from TopMetal2.

Clocks
------

============ ================= ============================== =====================================
Clock        Period            Pin                            Use
============ ================= ============================== =====================================
``core_clk`` 7.30 ns           North end of the west edge     Data path, result stream, memory BIST
``cfg_clk``  20 ns             West edge                      Register port
``tck``      50 ns             West edge                      TAP
============ ================= ============================== =====================================

The three clocks are asynchronous to each other, and the block synchronizes every crossing. In scan shift, ``core_clk`` and ``cfg_clk`` run on one 40 ns waveform.

``core_clk`` enters at the northwest corner. A trunk runs from the pin down the west margin and along the strip to its middle. From there, branches of equal length with six buffers each take it to the four partition clock pins and, through register taps, to the strip's registers. Each partition builds its own register tree from its clock pin and hangs its memories on an earlier branch, so that they are clocked ahead of its registers (table Clock gives the lead). The top pads its register branches to the partitions' mean register arrival, so the whole block is balanced to one arrival time.

Balance your tree so that the block's port registers are clocked at the same time as the front-end and serializer registers that they talk to. Take the mean register arrival of the top as sign-off measures it, 3.890 ns at the slow corner, 2.474 ns at typical and 1.695 ns at fast (table Clock), not the latest. The port budgets below count from the mean clock arrival at the port registers, so the insertion delay does not consume them. The limit on insertion delay is 5.1 ns, and the limit on skew over the registers of both levels is 0.6 ns.

The top's Liberty views give each clock a ``min_clock_tree_path`` and a ``max_clock_tree_path``. Release 1.1's views end the ``core_clk`` paths at the partitions' clock pins and leave out the partitions' own tree, so they fall about 1.6 ns short at the slow corner (Open items). From commit 54cab8b on, the views carry the flat arrivals without derate, the minimum at a memory on the early branch and the maximum at the latest register of the block, for example 3.367 and 4.203 ns at the slow corner (table Clock). ``make handoff`` fails a view whose ``core_clk`` paths are more than 0.05 ns from the flat figures. A tool that balances a macro on its ``max_clock_tree_path`` balances to the latest register, 0.31 ns after the mean at the slow corner, so give such a tool the mean above as the block's insertion delay.

Port timing
-----------

A budget is the delay that your logic may take outside the block. The minimum external delay is 0 ns for every port, and sign-off checks hold with it.

=================== ==================================== =========== ========== ===========
Interface           Ports                                Clock       Input      Output
=================== ==================================== =========== ========== ===========
Events              ``evN_valid``, ``evN_ready``,        core_clk    2.6 ns     2.6 ns
                    ``evN_data``
Results             ``res_tvalid``, ``res_tready``,      core_clk    3.6 ns     3.6 ns
                    ``res_tdata``, ``res_tlast``
Registers           ``reg_*``                            cfg_clk     9.0 ns     9.0 ns
TAP                 ``tms``, ``tdi``, ``tdo``            tck         20 ns      20 ns
Scan shift          Every port but the TAP               shift       10 ns      10 ns
=================== ==================================== =========== ========== ===========

Each port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. ``tdo`` changes on the falling edge of ``tck``, and you sample it on the next rising edge. In ``shift`` the ports other than the TAP take the scan row, and in the other modes their own rows. Constraints gives the constraint files for each mode.

Supply
------

``VDD`` and ``VSS`` are each fed at six TopMetal2 taps, three on the north edge and three on the south edge, which ``flow/mtc_top/supply_taps.tcl`` puts on the northmost and southmost TopMetal2 strap of each net. The straps are 16 um wide and run east to west, with VDD and VSS alternating every 24 um. Every tap pin is 20 um wide and runs on TopMetal2 from its strap to the block's edge.

=======  =====  ==========================  ==============================  ======================
Net      Edge   Strap (y, um)               Tap pin centers (x, um)         Tap pin (y, um)
=======  =====  ==========================  ==============================  ======================
``VDD``  North  1,223.78 to 1,239.78        950.34, 2,910.96, 4,871.58      1,223.78 to 1,262.52
``VSS``  North  1,199.78 to 1,215.78        1,010.34, 2,970.96, 4,931.58    1,199.78 to 1,262.52
``VDD``  South  23.78 to 39.78              950.34, 2,910.96, 4,871.58      0 to 39.78
``VSS``  South  47.78 to 63.78              1,010.34, 2,970.96, 4,931.58    0 to 63.78
=======  =====  ==========================  ==============================  ======================

Each VDD tap stands 30 um west and each VSS tap 30 um east of one sixth, one half or five sixths of the block's width. The VDD strap is the outermost at both edges, so it is cut 10 um clear on each side of every VSS tap, and its vias from TopMetal1 in the cut are removed. Your grid can therefore join all 12 taps on TopMetal2 from outside the block. The taps are as built since the top's closure run (``runs/2026-12-21-top-closure.rst``, section Changes) and are unchanged in release 1.1. The LEF leaves each tap pin open by 2.0 um, the TopMetal2 spacing, within a blockage that covers the rest of TopMetal2 over the block.

The block's static IR-drop limit is 2% per rail at 1.25 times the heavier of the sustained workload and an all-macro BIST run. Static drop scales with current, so this is 1.6% at the heavier workload's own power. The drops of the two levels add, and the limit is divided between them as below. The budget counts from the taps, so the drop in your grid up to the taps is outside it. The BIST run is the heavier workload, and its figures are in table Power.

=====================================  ================================  ==============
Grid                                   At the heavier workload's power   At 1.25 times
=====================================  ================================  ==============
Top, from the taps to the partitions   1.0%                              1.25%
Partition, inside each partition       0.6%                              0.75%
Block                                  1.6%                              2.0%
=====================================  ================================  ==============

Resets and start-up
-------------------

Each reset belongs to one clock. It is asserted asynchronously and released through two flip-flops of that clock, so keep the clocks running while you release it. No port accepts a transfer while the logic behind it is in reset.

1. Assert ``core_rst_n``, ``cfg_rst_n`` and ``trst_n``. Keep ``scan_en`` and ``scan_mode`` low.
2. Release ``cfg_rst_n`` and ``core_rst_n``, in either order. Keep ``trst_n`` low unless you use the TAP.
3. Write ``CENTER_X``, ``CENTER_Y``, ``PERIOD`` and ``THRESHOLD1`` to ``THRESHOLD15``. The staging registers accept writes while the core is still in reset.
4. Write 1 to ``CONTROL``. While the core is in reset the write is held off (``reg_ack`` low). It is taken once the core is out of reset, and after the memory clear (256 cycles) ``STATUS`` bit 1 (running) is set and ``evN_ready`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - All core state is lost, including events in flight, sums, the history, a pending commit, a readout and the BIST results. ``evN_ready`` and ``res_tvalid`` fall at once. After the release the memories are cleared and the input stays closed until the next write of 1 to ``CONTROL``. The staging registers keep their values, so that one write restarts the block. A ``CONTROL`` write or ``STATUS`` read is held off (``reg_ack`` low) while the core is in reset and completes once it is out of reset. A commit so held, or one that a core reset met before its ``reg_ack``, is taken after the release and opens the input once the clear is done.
   * - ``cfg_rst_n``
     - The staging registers return to their reset values and ``reg_ack`` stays low. A request in progress is abandoned. The core keeps running with the set it has, and a commit that the core has already taken is applied.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected. A BIST run in progress continues, and its results can be read once the TAP is out of reset. The TAP follows ``tms`` from the third rising edge of ``tck`` after ``trst_n`` rises, so hold ``tms`` high for the first two.

The event inputs hold off an access in the first cycle after a core reset's release until the synchronizer releases the logic behind it, two cycles later, and the register port does the same after ``cfg_rst_n``. The access then completes normally. Interface, section Resets, gives the full rules.

The sources may already be sending when the input opens. The block discards each stream's words up to its first end-of-frame word, and then whole frames until all four streams carry the same stamp, so no source needs to be synchronized with the reset. After that the block counts a frame when every stream has sent its end-of-frame word. Every stream must therefore end every frame, an empty one included, with exactly one end-of-frame word. If a stream skips a frame, the block pairs that stream's later frames with the wrong frames of the others until the next core reset or BIST run.

To change the configuration while running, write the staging registers and then 1 to ``CONTROL``. ``STATUS`` bit 0 stays set until the new set takes effect at the next period boundary.

Throughput and readout stall
----------------------------

The block takes one event per cycle when the pixels are spread evenly over the four partitions (``pixel[1:0]``). A frame whose last end-of-frame word carries no photon takes one cycle more than its events. Traffic that falls on one partition runs at one event every two cycles, and a run of events on one hot pixel at 2.5 to 4 cycles per event. Once that partition's input buffer is full, the events of the other partitions wait behind it, because the merge keeps one order. Table Test gives the bench's rates.

At each period end the block takes no event while the partitions are read out. With ``res_tready`` held high the stall lasts 310 core cycles (2.3 us), counted from the RTL, plus the drain of the events still ahead of the period marker. That drain takes up to about 50 cycles, and a backlog of scrubs after a long run of empty frames can add up to 768 more, for a stall of about 1,100 cycles (8.0 us). The bench measures 313 to 319 cycles at the ports. Under back-pressure it grows by as long as your sink holds off the previous period's packet, and no beat is lost. With ``res_tready`` high in half of the cycles the bench measures up to 950 cycles (6.9 us), where the sink has also held one beat for 600 cycles. Size the front-end's buffers for the longest stall that your sink can cause. Interface, section Periods, defines the stall at the ports, and table Test gives the runs. The rates in that table are counted between period ends and leave the stall out.

Memory BIST through the TAP
---------------------------

A BIST run tests all 18 SRAM macros with March C- and is started and read through the TAP, with ``tck`` at 50 ns and ``scan_mode`` and ``scan_en`` low. It stops the data path and discards traffic in flight, so start it with the input idle.

1. Release ``trst_n``. The TAP is in Test-Logic-Reset with ``IDCODE`` (``0001``) selected, whose data register reads ``0x24D54001``.
2. Load the instruction ``BIST_CTRL`` (``0010``), shift a 1 into its one-bit data register and pass through Update-DR. This starts the run.
3. Load ``BIST_STATUS`` (``0011``) and read its 164 bits, least significant bit first, until bit 0 (done) is set. One read takes about 170 ``tck`` cycles (8.5 us).
4. Read bit 1 (pass). For each macro m from 0 to 17, bit 2 + 9m is its fail flag and bits 10:3 + 9m hold its first failing address.
5. Write 1 to ``CONTROL`` to restart the data path. The block is left as after a core reset, with its memories cleared and its staging registers kept.

``BYPASS`` is ``1111``, and every unlisted code also selects it. Interface, section Test access port, gives the numbering of the macros. Table Test gives the run's length.

Scan
----

Scan uses 16 chains of muxed flip-flops, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west edge. Chain i runs through segment i of the strip, segment i mod 4 of partition i / 4, and return segment 16 + i of the strip. A lockup latch closes every segment, which covers every partition crossing, and another sits at every change of clock. The TAP is not scanned, so it works during scan test, and the SRAM macros are tested by BIST and not by scan.

Set the test pins as below. While ``scan_mode`` is high the reset pins drive the block's resets directly, bypassing the synchronizers, so hold them high to keep the flip-flops out of reset. The top's constraints hold ``core_rst_n`` at 1 by case analysis in ``shift`` and ``capture``, so a reset pulse in capture is not timed.

================  =====================  ==========================================
Pin               Shift                  Capture
================  =====================  ==========================================
``scan_mode``     1                      1
``scan_en``       1                      0
``core_clk``      40 ns                  7.30 ns
``cfg_clk``       40 ns, same waveform   20 ns
``core_rst_n``    1                      1
``cfg_rst_n``     1                      1
``trst_n``        0, or the TAP in use   0, or the TAP in use
================  =====================  ==========================================

Change ``scan_in`` after the falling edge of the shift clock and sample ``scan_out`` before the next rising edge, because each chain ends in a lockup latch that opens on the falling edge. Change ``scan_en`` within 10 ns after a rising edge of the shift clock and leave one shift period (40 ns) from the last shift edge to the first capture edge, and the same from the last capture edge to the next shift edge. Its tree takes up to 12.44 ns from the port to the last of 14,191 scan-enable pins at the slow corner, and ``scripts/scan_enable_timing`` passes with 16.49 ns of setup slack at that budget and hold met by 0.262 ns at the fast corner, on release 1.1's outputs (``runs/2026-12-22-release-1.1.rst``, section Checks added after the release commit). A chain of L flip-flops is loaded in L shift cycles, and you unload one pattern while you load the next. The chain definition of each hand-off lists the cells of every chain in shift order, and Test gives its format. Table Test gives the chain lengths.

Antenna protection at the partition ports
-----------------------------------------

A net between the strip and a partition is split between the levels. Its long wire is in the top, and the gates or the driver behind the pin are in the partition. The partition's abstract carries no antenna area, so neither level's router sees the whole net. Both levels therefore put an ``sg13g2_antennanp`` diode on these nets before global routing:

- the partition beside every gate that one of its inputs reaches (``flow/mtc_partition/antennas.tcl``)
- the top under every partition input pin, in the strip's row below it, and beside every gate that a partition output reaches (``flow/mtc_top/antennas.tcl``)

The router's own antenna repair then runs after global and after detailed routing. A diode in parallel with the gate gives the charge that the wire collects during plasma etching a leakage path around the gate oxide, which is the diode protection of *Strategies to Cope with Plasma Charging Damage in Design and Layout Phases*, section III (Use of Diode Protection). The same section notes that the diodes load the circuit, and they are part of the extracted netlists that sign-off times. The antenna check of sign-off passes at both levels in release 1.1 (``runs/2026-12-22-release-1.1.rst``). Sign-off cannot see a net across a partition's edge, so ``scripts/antenna_deck`` runs a stricter copy of the kit's deck on the merged top. On release 1.1 it finds one gate, behind ``u_collector/u_buffer1/u_macro/B_DIN[21]``, at 205.2 against 200, within the 1.1 times that the guidance lets stand for that copy, and the kit's deck itself reports no item (same record).

The block's own pins get no such diode beyond the few that the router's antenna repair adds. From commit 09c57e7 on, the hand-off LEF of each level gives every signal pin the gate area and the diffusion area on its net inside the block (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``, and ``ANTENNADIFFAREA``), summed from the kit's cell LEF, so that your antenna check sees the gates behind each input pin and the driver behind each output pin. The metal inside the block is not given (Hand-off views, ``doc/handoff.rst``).

Measured figures
----------------

The figures below are at the slow corner unless a row says otherwise. Power and IR drop are taken at the typical corner on the SRAMs' typical views, and they are estimates. The flat figures come from the project's checks on the sign-off outputs of both levels (Project checks, section Latest results). They carry the constraints' 5% late derate at every pin, except the clock tree paths of the views, which carry none.

Clock
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - Figure
     - Value
     - Limit
     - Run record
   * - Block insertion delay, pin to the latest register (flat)
     - 4.445 ns
     - 5.1 ns
     - ``runs/2026-12-22-release-1.1.rst``
   * - Block register skew, top and partitions (flat)
     - 0.506 ns
     - 0.6 ns
     - ``runs/2026-12-22-release-1.1.rst``
   * - Block insertion delay and register skew at the typical and fast corners (flat)
     - 2.895 and 0.379 ns, 2.029 and 0.306 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - Top registers, earliest, mean and latest (flat)
     - 3.939, 4.109, 4.281 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - ``u_partition0`` registers (flat)
     - 4.155, 4.276, 4.445 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - ``u_partition3`` registers (flat)
     - 4.117, 4.237, 4.406 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - Memory clock lead on the registers, partition and top (flat)
     - 0.603, 0.524 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - Top alone with the partitions as views, mean register arrival, register skew and port-register skew
     - 3.890, 0.547 (judged only at ports) and 0.429 ns
     -
     - ``runs/2026-12-22-release-1.1.rst``
   * - The same mean at the typical and fast corners
     - 2.474 and 1.695 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - Top clock-pin slew, typical
     - 76.0 ps
     - 150 ps
     - ``runs/2026-12-22-release-1.1.rst``
   * - Partition alone from its clock pin, mean register arrival, skew and port-register skew
     - 1.468, 0.280 and 0.165 ns
     - 0.5 ns at ports
     - ``runs/2026-12-22-release-1.1.rst``
   * - The same mean at the typical and fast corners
     - 0.933 and 0.631 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - Partition clock-pin slew, typical
     - 52.4 ps
     - 150 ps
     - ``runs/2026-12-22-release-1.1.rst``
   * - ``core_clk`` clock tree path of the top's views from commit 54cab8b on, minimum and maximum (no derate)
     - 3.367 and 4.203 ns, 2.150 and 2.731 ns at typical, 1.475 and 1.909 ns at fast. Release 1.1's views: 2.601 and 2.657 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - ``cfg_clk`` registers, earliest to latest (flat), slow and fast
     - 1.161 to 1.243 ns, 0.488 to 0.533 ns
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``
   * - ``tck`` registers on the rising edge (flat), slow and fast
     - 2.930 to 3.411 ns, 1.319 to 1.564 ns. The one falling-edge register 3.500 and 1.528 ns after that edge
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``

Power
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - Figure
     - Value
     - Limit
     - Run record
   * - Block power, sustained workload (flat, estimate)
     - 139.6 mW (top 22.1, each partition 28.9 to 29.6)
     -
     - ``runs/2026-12-22-release-1.1.rst``
   * - Block power, BIST run (flat, estimate)
     - 219.0 mW (top 30.1, each partition 47.2)
     -
     - ``runs/2026-12-22-release-1.1.rst``
   * - Top power over the BIST run, as sign-off takes it for IR drop (estimate)
     - 204.58 mW
     -
     - ``runs/2026-12-22-release-1.1.rst``
   * - Partition power over the BIST run, as sign-off takes it (estimate)
     - 44.04 mW
     -
     - ``runs/2026-12-22-release-1.1.rst``
   * - Top static IR drop, worst rail (estimate)
     - 0.359% (4.31 mV)
     - 1.0%
     - ``runs/2026-12-22-release-1.1.rst``
   * - Partition static IR drop, worst rail (estimate)
     - 0.088% (1.05 mV)
     - 0.6%
     - ``runs/2026-12-22-release-1.1.rst``
   * - Block static IR drop, the sum of both levels (estimate)
     - 0.447%, and 0.56% at 1.25 times the power
     - 1.6%, 2.0%
     - Sum of the two rows above

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - Figure
     - Value
     - Limit
     - Run record
   * - Input rate, frames of 128 events on evenly spread pixels, each stream ending its frame on an event
     - 1,000 events per 1,000 cycles
     - 990
     - ``runs/2026-12-22-release-1.1.rst``
   * - One partition, distinct pixels hit every frame
     - 2.00 cycles per event
     - 2.0
     - ``runs/2026-12-22-release-1.1.rst``
   * - One hot pixel in all four streams
     - 2.50 cycles per event
     - 4.0
     - ``runs/2026-12-22-release-1.1.rst``
   * - Pixels hit every second frame
     - 1,000 events per 1,000 cycles
     -
     - ``runs/2026-12-22-top-view-clock-paths.rst``, from the release's bench
   * - Readout stall per period at the ports, ``res_tready`` high
     - 313 to 319 cycles, against 310 and the drain of the events ahead of the marker, counted from the RTL (Interface, section Periods)
     -
     - ``runs/2026-12-21-readout-stall.rst``, run ``+test=workload``, and ``runs/2026-12-22-release-1.1.rst``
   * - The same with ``res_tready`` high in half of the cycles
     - 311 to 950 cycles, the longest after a hold of 600 cycles on one beat
     -
     - ``runs/2026-12-21-readout-stall.rst``, run ``+test=backpressure``
   * - BIST controller, start to done
     - 10,259 cycles (74.9 us)
     -
     - None, counted from the RTL (Interface, section Memory BIST)
   * - BIST through the TAP, ``BIST_CTRL`` to the first status read that shows done, RTL
     - 10,835 core cycles
     - 50,000
     - ``runs/2026-12-22-release-1.1.rst``
   * - The same on the routed netlists of both levels
     - 10,506 core cycles at zero delay and with the slow corner's delays from the sign-off extraction, pass. A fault run reports exactly the two macros with stuck cells, each at its own address
     - 50,000
     - ``runs/2026-12-22-release-1.1.rst``
   * - Scan chains
     - 16 chains of 869 to 885 flip-flops (1.8% apart), each with a partition segment of 654, and 45 lockup latches at the top
     - Within 5%
     - ``runs/2026-12-22-release-1.1.rst``
   * - One load of the longest chain at 25 MHz
     - 35.4 us
     -
     - From the row above

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Scan-only wiring
     - Counted in full (chain links, lockup nets, scan ports and the scan-enable and ``scan_mode`` trees), the scan-only wiring of release 1.1 is 480.9 of 5,936.4 mm of the block's routed wire, 8.10% against 8%, down from 9.28% in release 1.0. This is the one miss of the project's own checks, and it stands in ``signoff/pending`` (row ``check_scan_wire``). The miss does not change the views or the test pins. The scan-enable trees take 56.0 mm at the top and 39.9 mm in each partition, and the top's chains 136.1 mm (``runs/2026-12-22-release-1.1.rst``, ``runs/2026-12-21-scan-wire-attempts.rst``).
   * - Clock tree paths of release 1.1's top views
     - The hand-off of commit 6214846 gives ``core_clk`` a maximum clock tree path of 2.657 ns at the slow corner against 4.233 ns flat, because the paths end at the partitions' clock pins. Balance your tree to table Clock with those views. A hand-off rebuilt from commit 54cab8b on carries the flat arrivals and checks them (``runs/2026-12-22-top-view-clock-paths.rst``).
   * - Liberty arcs on the nominal extraction
     - Both levels' Liberty views are written on the flow's nominal extraction at every corner, while sign-off times the slow corner with 1.12 times the wire capacitance and the fast corner with 0.88 times. The flat timing check covers the block at both corners with sign-off's extraction. No run has measured how far the views' port arcs would move. The top's clock tree paths from commit 54cab8b on are taken on sign-off's factors.
   * - Blockage cut back at the pins
     - Release 1.0's LEFs blocked every pin of both levels, the top's TopMetal2 taps included. The flow now leaves each pin open. Release 1.1's top was built and signed off against the partition's new LEF, and its ``make handoff`` found none of the 339 and 341 pin shapes covered (``runs/2026-12-22-release-1.1.rst``). No router outside the block has connected to them.
   * - Metal fill and density
     - The flow adds no metal fill to either level, and no run checked density: sign-off's DRC leaves it out. Fill the block with the chip and run the kit's density rules on the whole die.
   * - Gate-level BIST with delays
     - The BIST simulation with delays ran with the slow corner's delays only, in Icarus, which checks no setup or hold time (``runs/2026-12-21-bist-sdf.rst``, ``runs/2026-12-22-release-1.1.rst``). No run with the fast corner's delays was made.
   * - Netlist and SPEF of the hand-off
     - The netlist is written from the final database with the antenna diodes, which the SPEF files name, and the SPEF files are sign-off's own extraction at each corner, so a timer that reads both keeps the parasitics of every net. ``make handoff`` reads each mode's constraints back on these views alone and prints the slack beside sign-off's (Hand-off views, ``doc/handoff.rst``, section How the views are checked). The check reads the kit's standard-cell Liberty, revision 0.1.4, where the flow and sign-off read the platform's revision 0.1.3, so its slack differs from sign-off's by the library revision. In release 1.1 it gave at worst 0.048 ns less setup slack in the partition and 0.051 ns less hold slack at the top (``runs/2026-12-22-release-1.1.rst``, section Hand-off).
   * - Antennas at the block's pins
     - The block puts no diode at its own ports beyond the few that the router's antenna repair adds. The hand-off LEF gives each pin's gate and diffusion area on its net inside the block, but not the block's own metal on that net (``ANTENNAPARTIALMETALAREA``). Where your check needs the partial metal area, put a diode on your nets at the input pins. Release 1.1's own hand-off LEFs, written at commit 6214846, carry no antenna areas.

Changes since release 1.1
-------------------------

The RTL now differs from release 1.1 in three ways, and both levels were laid out again from it on 2026-12-23, the second time with the partition's memory output buffered (``runs/2026-12-23-layout-2.rst``):

- Every result packet starts with a header beat (265 beats, Interface, section Packet header), and ``IDCODE`` reads version 2 (``0x24D54001``).
- A ``CONTROL`` write or ``STATUS`` read is held off while the core is in reset, and a BIST start or commit left requested across a core reset is not carried out again (section Resets and start-up).
- A lone event ends its last accumulator write at most 14 cycles after acceptance, also when its four updates fall in one bank (Specification, section Pipeline and latency).
- The top's Liberty views no longer count the constraints' input driver into their arcs. Release 1.1's top views did: their clock-to-output arcs are 0.035 to 0.168 ns too long at the slow corner, which hides hold margin at the outputs, and their input setup and hold arcs are off by up to 0.228 ns (Hand-off views, ``doc/handoff.rst``, section Where the views come from). Take the views of the next release.

That layout is not released. Sign-off gives SIGNOFF PASS at both levels and ``make handoff`` passes, and the scan-only wiring is 8.08% against 8%, listed in ``signoff/pending``. Its scan chains are 871 to 888 flip-flops long, with 44 lockup latches, so the chain lengths of section Test change. The other tables of these notes give release 1.1's figures until a release replaces them.
