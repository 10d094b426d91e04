Integration notes
=================

The multi-tau correlator ``mtc_top`` is a hard block of 5,881.92 x 1,262.52 um for the detector readout chip. It takes four event streams from the sensor front-end on its south edge and sends one packet of correlation sums per accumulation period on a 64-bit AXI4-Stream from its east edge. You configure it through a request and acknowledge register port and test it through an IEEE 1149.1 TAP and 16 scan chains, all on its west edge. Inside, four copies of the hardened partition ``mtc_partition`` stand in a row along the north, over a strip of top-level logic along the south edge. Interface gives the ports, the register map and the TAP data registers, and Specification gives the design.

The partition is signed off and the top is not yet. Closing the last misses, listed in Open items, redoes the partition from its clock tree and the top from synthesis, so the measured figures will change. Every measured figure names the run record in ``runs/`` that gave it, or says that none does yet, and the measured figures are kept in the tables of Measured figures so that they can be updated in one place. Open items lists what is still missing.

Pins
----

The block routes signals up to TopMetal1 and uses TopMetal2 for its supply only. ``core_clk`` is fixed. The flow places every other pin within a window of its edge, next to the logic that serves it, so the exact positions move with each build and the LEF of each hand-off gives them. Coordinates are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 8 9 24 25

   * - Pins
     - Edge
     - Layer
     - Window
     - On the rebuilt top
   * - ``core_clk``
     - West
     - Metal3
     - Fixed at y = 1,242.36, 20 um below the northwest corner on the track grid
     - y = 1,242.36
   * - ``cfg_clk``, ``tck``
     - West
     - Metal3
     - y = 5 to 304
     - y = 253.26 and 273.42
   * - ``reg_*``
     - West
     - Metal3
     - y = 5 to 304
     - y = 62.58 to 301.14
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``cfg_rst_n``, ``core_rst_n``
     - West
     - Metal3
     - y = 5 to 304
     - y = 250.74 to 270.90
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - West
     - Metal3
     - y = 5 to 304
     - y = 267.54 to 303.66
   * - ``evN_valid``, ``evN_ready``, ``evN_data``
     - South
     - Metal2
     - x = 2,240 to 3,640 (700 um either side of the middle)
     - x = 2,240.16 to 3,217.44
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``
     - East
     - Metal3
     - y = 5 to 304
     - y = 44.94 to 266.70

The windows come from ``flow/mtc_top/pins.tcl``, and the last column from the final database of the rebuilt top (``runs/2026-12-21-top-signoff.rst``, section Rebuilt top with the memory gap). Pins on the west and east edges are 0.72 x 0.20 um, pins on the south edge 0.20 x 0.72 um, and ``core_clk`` is 1.00 x 0.30 um.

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

``core_clk`` enters at the northwest corner. A trunk runs from the pin down the west margin and along the strip to its middle. From there, branches of equal length with six buffers each take it to the four partition clock pins and, through register taps, to the strip's registers. Each partition builds its own register tree from its clock pin and hangs its memories on a branch tapped about 0.4 ns ahead of its registers. The top pads its register branches to the partitions' mean register arrival, so the whole block is balanced to one arrival time.

Balance your tree so that the block's port registers are clocked at the same time as the front-end and serializer registers that they talk to. Take the mean register arrival of the top in table Clock (about 4.0 ns at the slow corner), not the latest. The port budgets below count from the mean clock arrival at the port registers, so the insertion delay does not consume them. The limit on insertion delay is 5.1 ns, and the limit on skew over the registers of both levels is 0.6 ns.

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

``VDD`` and ``VSS`` are each fed at six TopMetal2 taps of 20 x 16 um, made by ``flow/mtc_top/supply_taps.tcl`` on the block's outermost TopMetal2 straps. These straps are 16 um wide and run east to west, with VDD and VSS alternating every 24 um.

=======  =====  ==================================  ==============================
Net      Edge   Strap (y, um)                       Tap centers (x, um)
=======  =====  ==================================  ==============================
``VDD``  North  1,223.78 to 1,239.78, outermost     980.34, 2,940.96, 4,901.58
``VSS``  North  1,199.78 to 1,215.78, second        980.34, 2,940.96, 4,901.58
``VDD``  South  23.78 to 39.78, outermost           980.34, 2,940.96, 4,901.58
``VSS``  South  47.78 to 63.78, second              980.34, 2,940.96, 4,901.58
=======  =====  ==================================  ==============================

The taps sit at one sixth, one half and five sixths of the block's width, and they are the same on the top before and after its rebuild. The VSS taps lie behind the VDD strap as seen from the edge (see Open items).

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
4. Read ``STATUS`` until bit 2 (core ready) is set. After its release the core clears its memories in 256 cycles.
5. Write 1 to ``CONTROL``. ``STATUS`` bit 1 (running) is set, and ``evN_ready`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - All core state is lost, including events in flight, sums, the history, a pending commit, a readout and the BIST results. ``evN_ready`` and ``res_tvalid`` fall at once. After the release the memories are cleared and the input stays closed until the next write of 1 to ``CONTROL``. The staging registers keep their values, so that one write restarts the block. A ``CONTROL`` write or ``STATUS`` read during the reset, and for up to three ``cfg_clk`` cycles after it, is acknowledged with no effect and reads 0.
   * - ``cfg_rst_n``
     - The staging registers return to their reset values and ``reg_ack`` stays low. A request in progress is abandoned. The core keeps running with the set it has, and a commit that the core has already taken is applied.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected. A BIST run in progress continues, and its results can be read once the TAP is out of reset.

An access in the first cycle after a release is held off until the synchronizer releases the logic behind it, two cycles later, and then completes normally. Interface, section Resets, gives the full rules.

The sources may already be sending when the input opens. The block discards each stream's words up to its first end-of-frame word, and then whole frames until all four streams carry the same stamp, so no source needs to be synchronized with the reset. After that the block counts a frame when every stream has sent its end-of-frame word. Every stream must therefore end every frame, an empty one included, with exactly one end-of-frame word. If a stream skips a frame, the block pairs that stream's later frames with the wrong frames of the others until the next core reset or BIST run.

To change the configuration while running, write the staging registers and then 1 to ``CONTROL``. ``STATUS`` bit 0 stays set until the new set takes effect at the next period boundary.

Throughput and readout stall
----------------------------

The block takes one event per cycle when the pixels are spread evenly over the four partitions (``pixel[1:0]``). Traffic that falls on one partition runs at one event every two cycles, and a run of events on one hot pixel at 2.5 to 4 cycles per event. Once that partition's input buffer is full, the events of the other partitions wait behind it, because the merge keeps one order. Table Test gives the bench's rates.

At each period end the block takes no event while the partitions are read out. With ``res_tready`` held high the stall lasts about 310 core cycles (2.3 us). Under back-pressure it grows by as long as your sink holds off the previous period's packet, and no beat is lost. Size the front-end's buffers for this stall. The rates in table Test are counted between period ends and leave it out.

Memory BIST through the TAP
---------------------------

A BIST run tests all 18 SRAM macros with March C- and is started and read through the TAP, with ``tck`` at 50 ns and ``scan_mode`` and ``scan_en`` low. It stops the data path and discards traffic in flight, so start it with the input idle.

1. Release ``trst_n``. The TAP is in Test-Logic-Reset with ``IDCODE`` (``0001``) selected, whose data register reads ``0x14D54001``.
2. Load the instruction ``BIST_CTRL`` (``0010``), shift a 1 into its one-bit data register and pass through Update-DR. This starts the run.
3. Load ``BIST_STATUS`` (``0011``) and read its 164 bits, least significant bit first, until bit 0 (done) is set. One read takes about 170 ``tck`` cycles (8.5 us).
4. Read bit 1 (pass). For each macro m from 0 to 17, bit 2 + 9m is its fail flag and bits 10:3 + 9m hold its first failing address.
5. Write 1 to ``CONTROL`` to restart the data path. The block is left as after a core reset, with its memories cleared and its staging registers kept.

``BYPASS`` is ``1111``, and every unlisted code also selects it. Interface, section Test access port, gives the numbering of the macros. Table Test gives the run's length.

Scan
----

Scan uses 16 chains of muxed flip-flops, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west edge. Chain i runs through segment i of the strip and segment i mod 4 of partition i / 4. A lockup latch closes every segment, which covers every partition crossing, and another sits at every change of clock. The TAP is not scanned, so it works during scan test, and the SRAM macros are tested by BIST and not by scan.

Set the test pins as below. While ``scan_mode`` is high the reset pins drive the block's resets directly, bypassing the synchronizers, so hold them high to keep the flip-flops out of reset.

================  =====================  ==========================================
Pin               Shift                  Capture
================  =====================  ==========================================
``scan_mode``     1                      1
``scan_en``       1                      0
``core_clk``      40 ns                  7.30 ns
``cfg_clk``       40 ns, same waveform   20 ns
``core_rst_n``    1                      1, or pulsed low to test the reset paths
``cfg_rst_n``     1                      1
``trst_n``        0, or the TAP in use   0, or the TAP in use
================  =====================  ==========================================

Change ``scan_in`` after the falling edge of the shift clock and sample ``scan_out`` before the next rising edge, because each chain ends in a lockup latch that opens on the falling edge. A chain of L flip-flops is loaded in L shift cycles, and you unload one pattern while you load the next. The chain definition of each hand-off lists the cells of every chain in shift order, and Test gives its format. Table Test gives the chain lengths.

Antenna protection at the partition ports
-----------------------------------------

A net between the strip and a partition is split between the levels. Its long wire is in the top, and the gates or the driver behind the pin are in the partition. The partition's abstract carries no antenna area, so neither level's router sees the whole net. Both levels therefore put an ``sg13g2_antennanp`` diode on these nets before global routing:

- the partition beside every gate that one of its inputs reaches (``flow/mtc_partition/antennas.tcl``)
- the top under every partition input pin, in the strip's row below it, and beside every gate that a partition output reaches (``flow/mtc_top/antennas.tcl``)

The router's own antenna repair then runs after global and after detailed routing. A diode in parallel with the gate gives the charge that the wire collects during plasma etching a leakage path around the gate oxide, which is the diode protection of *Strategies to Cope with Plasma Charging Damage in Design and Layout Phases*, section III (Use of Diode Protection). The same section notes that the diodes load the circuit, and they are part of the extracted netlists that sign-off times. The antenna check of sign-off passes at both levels (``runs/2026-12-21-partition-signoff-4.rst``, ``runs/2026-12-21-top-signoff.rst``).

The block's own pins get no such diode. Its LEF carries no antenna area either, so your antenna check cannot see the gate behind each input pin (see Open items).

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
     - Abstract with the signal pins, the supply pins (the TopMetal2 taps at the top) and a blockage on every layer over the block
   * - Liberty
     - Timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The SRAMs' fast views, characterized at -55 C, stand in for the fast corner.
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

Measured figures
----------------

The figures below are at the slow corner unless a row says otherwise. Power and IR drop are taken at the typical corner on the SRAMs' typical views, and they are estimates. The flat figures come from the project's checks on the final databases of both levels before the top was rebuilt (Project checks, section Latest results), which the run record named in their rows points to. They carry the constraints' 5% late derate at every pin.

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
     - 4.518 ns
     - 5.1 ns
     - ``runs/2026-12-21-top-signoff.rst``
   * - Block register skew, top and partitions (flat)
     - 0.702 ns, 0.386 ns at the fast corner
     - 0.6 ns
     - ``runs/2026-12-21-top-signoff.rst``
   * - Top registers, earliest, mean and latest (flat)
     - 3.816, 3.993, 4.099 ns
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - ``u_partition0`` registers (flat)
     - 3.918, 4.122, 4.518 ns
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - ``u_partition3`` registers (flat)
     - 3.867, 4.072, 4.467 ns
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - Memory clock lead on the registers, partition and top (flat)
     - 0.415, 0.594 ns
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - Top alone with the partitions as views, latency, register skew and port-register skew
     - 3.78, 0.93 (judged only at ports) and 0.741 ns
     -
     - ``runs/2026-12-21-top-signoff.rst``, section Final top
   * - Top clock-pin slew, typical
     - 102.2 ps
     - 150 ps
     - ``runs/2026-12-21-top-signoff.rst``, section Final top
   * - Partition alone from its clock pin, latency, skew and port-register skew
     - 1.313, 0.570 and 0.378 ns
     - 0.5 ns at ports
     - ``runs/2026-12-21-partition-signoff-4.rst``
   * - Partition clock-pin slew, typical
     - 60.2 ps
     - 150 ps
     - ``runs/2026-12-21-partition-signoff-4.rst``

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
     - 132.2 mW (top 22.1, each partition 27.1 to 27.7)
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - Block power, BIST run (flat, estimate)
     - 212.1 mW (top 30.1, each partition 45.5)
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - Top power over the BIST run, as sign-off takes it for IR drop (estimate)
     - 198.9 mW, of which memories and partitions 177.3 mW. Rebuilt top 198.55 mW
     -
     - ``runs/2026-12-21-top-signoff.rst``
   * - Partition power over the BIST run, as sign-off takes it (estimate)
     - 42.59 mW (macros 21.18, clock 9.17)
     -
     - ``runs/2026-12-21-partition-signoff-4.rst``
   * - Top static IR drop (estimate)
     - VSS 0.251% (3.01 mV), VDD 0.228%
     - 1.0%
     - ``runs/2026-12-21-top-signoff.rst``, section Final top
   * - Partition static IR drop (estimate)
     - VDD 0.080% (0.96 mV), VSS 0.073%
     - 0.6%
     - ``runs/2026-12-21-partition-signoff-4.rst``
   * - Block static IR drop, the sum of both levels (estimate)
     - 0.331%, and 0.41% at 1.25 times the power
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
   * - Input rate, pixels spread evenly
     - 1,000 events per 1,000 cycles
     - 990
     - ``runs/signoff.csv``, ``runs/2026-12-21-top-signoff.rst``
   * - One partition, distinct pixels hit every frame
     - 2.00 cycles per event
     - 2.0
     - ``runs/signoff.csv``, ``runs/2026-12-21-top-signoff.rst``
   * - One hot pixel in all four streams
     - 2.50 cycles per event
     - 4.0
     - ``runs/signoff.csv``, ``runs/2026-12-21-top-signoff.rst``
   * - Pixels hit every second frame
     - 1,000 events per 1,000 cycles
     -
     - ``runs/signoff.csv``, ``runs/2026-12-21-top-signoff.rst``
   * - Readout stall per period, ``res_tready`` high
     - About 310 cycles
     -
     - None, counted from the RTL (Specification, section Throughput)
   * - BIST controller, start to done
     - 10,259 cycles (74.9 us)
     -
     - None, counted from the RTL (Interface, section Memory BIST)
   * - BIST through the TAP, ``BIST_CTRL`` to the first status read that shows done, RTL
     - 10,657 core cycles
     - 50,000
     - ``runs/signoff.csv``, ``runs/2026-12-21-top-signoff.rst``
   * - The same on the routed netlists of both levels
     - 10,506 core cycles, pass
     - 50,000
     - ``runs/2026-12-21-top-signoff.rst``
   * - Scan chains
     - 16 chains of 877 or 878 flip-flops, each with a partition segment of 654
     - Within 5%
     - ``runs/2026-12-21-top-signoff.rst``
   * - One load of the longest chain at 25 MHz
     - 35.1 us
     -
     - From the row above

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Top sign-off
     - The rebuilt top's whole run ended SIGNOFF FAIL with 28 checks passed and no DRC marker in any deck. Its ``drc`` check failed only on a pending row for the old well markers, which has since been removed. Electrical fails on the slew at two antenna diodes on the ``scan_mode`` net (2.865 and 2.546 ns against 2.507 ns), because the flow holds ``scan_mode`` by case analysis and no repair buffers its 4.4 mm net. Leaving it free in the flow's constraints is the fix, and it redoes the top from synthesis (``runs/2026-12-21-top-signoff.rst``, ``signoff/pending``).
   * - Block register skew
     - 0.702 ns against 0.6 ns. Each partition's own registers spread over 0.600 ns, so the partition's tree must be balanced more tightly, from its clock tree on, and the top's registers then moved to match (``signoff/pending``, row ``clock_tree``).
   * - Flat checks on the rebuilt top
     - Flat timing, the block's clock tree, gate-level BIST and the workload power ran on the top before its rebuild, whose collector memories were 0.37 um apart. They have not been run on the rebuilt top, and its IR drop, clock-pin slew and port-register skew are not in its run record.
   * - Figures not yet recorded
     - No run record gives the insertion delay of ``cfg_clk`` and ``tck``, the block's insertion delay at the typical and fast corners, or a measured readout stall. The bench shows a period of 1,024 events repeating every 1,338 cycles, which agrees with the stall of about 310 cycles, but it does not report the stall itself.
   * - Hand-off views
     - ``make handoff`` takes each level's views from its final database and from the sign-off run that judged it, and fails when the run read other files or a LEF or Liberty view is older than its database (Hand-off views, ``doc/handoff.rst``). The views in ``build/handoff/`` were written before the partition's clock-balancing ECO and the top's latest rebuild, and their top LEF still has the VSS taps ending on their strap. They are to be written again once a sign-off run of the rebuilt top is recorded.
   * - Netlist and SPEF of the hand-off
     - The netlist is written from the final database with the antenna diodes, which the SPEF files name, and the SPEF files are sign-off's own extraction at each corner, so a timer that reads both keeps the parasitics of every net. ``make handoff`` reads each mode's constraints back on these views alone and prints the slack beside sign-off's (Hand-off views, ``doc/handoff.rst``, section How the views are checked). The check reads the kit's standard-cell Liberty, revision 0.1.4, where the flow and sign-off read the platform's revision 0.1.3, so its slack differs from sign-off's by the library revision.
   * - Clock tree path of the top's views
     - The top's slow Liberty view, written before the rebuild, gives ``core_clk`` a minimum clock tree path of 3.13 ns and a maximum of 2.68 ns, against 4.518 ns of flat insertion delay. Balance to table Clock, not to the view.
   * - VSS taps
     - The taps now reach the die's edge (``flow/mtc_top/supply_taps.tcl``). Each VDD tap stands 30 um west of one sixth, one half or five sixths of the die's width and each VSS tap 30 um east of it. The outermost strap, VDD at both edges, is cut 10 um clear around each VSS tap behind it, with its vias from TopMetal1 in the cut removed, and every tap's metal and pin run on to the edge. The rebuilt top's LEF in the flow's results shows six 20 um TopMetal2 pins for each net that reach the edges: VDD at x = 940.34, 2,900.96 and 4,861.58 um (west ends), from y = 1,223.78 um to the north edge and from the south edge to 39.78 um, and VSS at x = 1,000.34, 2,960.96 and 4,921.58 um, from 1,199.78 um to the north edge and from the south edge to 63.78 um. That LEF still blocks TopMetal2 over the whole block, pins included, so your router must be allowed to reach the pins under the blockage. No sign-off run of this top is recorded yet.
   * - Antennas at the block's pins
     - The block's LEF carries no antenna area, and the block puts no diode at its own ports beyond the few that the router's antenna repair adds. Your antenna check cannot see the gate behind each input pin, so put a diode on your nets at the pins or ask for LEF antenna data.
