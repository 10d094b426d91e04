Integration notes
=================

The multi-tau correlator ``mtc_top`` is a hard block for the detector readout chip. It takes four event streams from the sensor front-end on its south edge and sends one packet of correlation sums per accumulation period on a 64-bit AXI4-Stream from its east edge. You configure it through a request and acknowledge register port and test it through an IEEE 1149.1 TAP and 16 scan chains, all on its west edge. The ports, the register map and the TAP data registers are given in Interface, and the block's design in Specification.

Outline and clocks
------------------

The block is 5,881.92 x 1,202.04 um, as the flow's floorplan builds it now. No routed run has confirmed this outline yet. The block routes up to TopMetal1, and TopMetal2 over it carries only its supply.

============ ========= ============================ =====================================
Clock        Period    Pin                          Use
============ ========= ============================ =====================================
``core_clk`` 7.30 ns   North end of the west edge   Data path, result stream, memory BIST
``cfg_clk``  20 ns     West edge                    Register port
``tck``      50 ns     West edge                    TAP
============ ========= ============================ =====================================

The three clocks are asynchronous to each other, and the block synchronizes every crossing. In scan shift, ``core_clk`` and ``cfg_clk`` run on one 40 ns waveform.

``core_clk`` enters at the northwest corner, and its tree inside the block reaches the four partitions and the south strip. The insertion delay from the pin to the registers will be taken from the routed run. The first estimate is 3.7 ns (1.6 ns of trunk, 0.9 ns of tree and 1.2 ns inside a partition), against a limit of 5.1 ns. The partition's own tree measures 1.34 to 1.67 ns on placement parasitics. A first top tree from the flow's stock tree builder reached 6.2 to 6.4 ns, so the top's trunk is now built by script, and its delay has not been recorded yet. Balance your clock tree to the delay that the hand-off gives, so that the front-end and serializer registers are clocked at about the same time as the block's port registers. The limit on skew between the block's registers is 0.6 ns.

Port timing
-----------

The budgets below are the delays that your logic may take outside the block. They count from the mean clock arrival at the block's port registers, so the insertion delay does not consume them. The minimum external delay is 0 ns for every port, and sign-off checks hold with it.

=================== ==================================== =========== ========== ===========
Interface           Ports                                Clock       Input      Output
=================== ==================================== =========== ========== ===========
Events              ``evN_valid``, ``evN_ready``,        core_clk    2.6 ns     2.6 ns
                    ``evN_data``
Results             ``res_tvalid``, ``res_tready``,      core_clk    3.6 ns     3.6 ns
                    ``res_tdata``, ``res_tlast``
Registers           ``reg_*``                            cfg_clk     9.0 ns     9.0 ns
TAP                 ``tms``, ``tdi``, ``tdo``            tck         20 ns      20 ns
Scan shift          Every port                           shift       10 ns      10 ns
=================== ==================================== =========== ========== ===========

Each port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. ``tdo`` changes on the falling edge of ``tck``. The TAP budget applies in every mode. In ``shift`` the other ports take the scan row, and in the other modes their own rows.

Start-up
--------

Each reset is asserted asynchronously and released through two flip-flops of its own clock. Keep the clocks running while you release the resets.

1. Assert ``core_rst_n``, ``cfg_rst_n`` and ``trst_n``. Keep ``scan_en`` and ``scan_mode`` low.
2. Release ``cfg_rst_n`` and ``core_rst_n``, in either order. Keep ``trst_n`` low unless you use the TAP.
3. Write ``CENTER_X``, ``CENTER_Y``, ``PERIOD`` and ``THRESHOLD1`` to ``THRESHOLD15``. The staging registers accept writes while the core is still in reset.
4. Read ``STATUS`` until bit 2 (core ready) is set. The core clears its memories in 256 cycles after the release.
5. Write 1 to ``CONTROL``. ``STATUS`` bit 1 (running) is set, and ``evN_ready`` rises.

The sources may already be sending when the input opens. The block discards each stream's words up to its first end-of-frame word and then whole frames until all four streams carry the same stamp, so no source needs to be synchronized with the reset. The first packet leaves after ``PERIOD`` frames and the readout.

After the alignment the block numbers the frames itself and uses the stamps in the events no further. It counts a frame when every stream has sent its end-of-frame word. Every stream must therefore end every frame, an empty one included, with exactly one end-of-frame word. If a stream skips a frame, the block pairs that stream's later frames with the wrong frames of the others until the next core reset or BIST run.

To change the configuration while running, write the staging registers and then 1 to ``CONTROL``. ``STATUS`` bit 0 stays set until the new set takes effect at the next period boundary. A core reset keeps the staging registers, so a single write of 1 to ``CONTROL`` restarts the block after it.

Throughput
----------

The block takes one event per cycle when the pixels are spread evenly over the four partitions (``pixel[1:0]``). Traffic that falls on one partition runs at one event every two cycles when each event's updates split evenly over the two accumulator banks. A run of events on one hot pixel runs at about 2.5 to 2.75 cycles per event, and at 4 cycles in the worst case, when all four of an event's updates fall in one bank. Once its partition's input buffer is full, the events of the other partitions wait behind it, because the merge keeps one order.

==============================================  =============  ===============
Case (bench run)                                Limit          Measured
==============================================  =============  ===============
Evenly spread pixels (``workload``)             990 per 1,000  1,000 per 1,000
One partition, distinct pixels (``partition``)  2.0 cycles     2.00 cycles
One hot pixel in all four streams (``hot``)     4.0 cycles     2.50 cycles
Pixels hit every second frame (``alternate``)   none           1,000 per 1,000
==============================================  =============  ===============

The figures leave out the readout stall. At each period end the block stops taking events while it reads out, for about 310 cycles with ``res_tready`` held high (counted from the RTL), and for longer if ``res_tready`` is held low. In the bench's workload run a period of 1,024 events takes 1,338 cycles. Size the front-end's buffers for this stall.

Memory BIST
-----------

A BIST run tests all 18 SRAM macros and is run and read through the TAP. It stops the data path and discards traffic in flight, so start it with the input idle.

1. Release ``trst_n``. The TAP is in Test-Logic-Reset with ``IDCODE`` (``0001``) selected, whose data register reads ``0x14D54001``.
2. Load the instruction ``BIST_CTRL`` (``0010``), shift a 1 into its one-bit data register and pass through Update-DR. This starts the run.
3. Load ``BIST_STATUS`` (``0011``) and read its 164 bits, least significant bit first, until bit 0 (done) is set.
4. Read bit 1 (pass). For each macro m from 0 to 17, bit 2 + 9m is its fail flag and bits 10:3 + 9m hold its first failing address.
5. Write 1 to ``CONTROL`` to restart the data path. The block is left as after a core reset, with its memories cleared and its staging registers kept.

The controller runs 10,259 core cycles (75 us) from the start to done, and the bench measures 10,657 core cycles from ``BIST_CTRL`` to the first status read that shows done. One status read takes about 170 ``tck`` cycles (8.5 us). After done the partitions clear their memories in about 270 cycles, and a commit written before then opens the input once the clear is done. The numbering of the macros is given in Interface, section Test access port. ``BYPASS`` is ``1111``, and every unlisted code also selects it.

Scan
----

Scan uses 16 chains of muxed flip-flops, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west edge. Chain i runs through segment i of the south strip and segment i mod 4 of partition i / 4, and lockup latches sit at every segment end, and so at every partition crossing, and at every change of clock. On the placed databases each chain holds 893 or 894 flip-flops, and one load at 25 MHz takes 35.8 us. The TAP is not scanned, and the SRAM macros are tested by BIST, not by scan.

========== ============= =========== ============ ===========
Mode       ``scan_mode`` ``scan_en`` ``core_clk`` ``cfg_clk``
========== ============= =========== ============ ===========
Shift      1             1           40 ns        40 ns
Capture    1             0           7.30 ns      20 ns
========== ============= =========== ============ ===========

Shift runs at 25 MHz with ``core_clk`` and ``cfg_clk`` on one waveform. Change ``scan_in`` after the falling edge of the shift clock and sample ``scan_out`` before the next rising edge, because each chain ends in a lockup latch. While ``scan_mode`` is high the reset pins drive the block's resets directly, bypassing the synchronizers. The scan chain definition, with the cells of each chain in shift order, comes with the hand-off, and Test gives its format.

Power
-----

``VDD`` and ``VSS`` are each fed at six TopMetal2 taps, three on the north edge and three on the south edge, at one sixth, one half and five sixths of the block width. At the present width these are at 980.32, 2,940.96 and 4,901.60 um from the west edge.

The block's static IR-drop budget is 2% per rail at 1.25 times the heavier of the sustained workload and an all-macro BIST run, which is 1.6% at that workload's own power. The top's grid, from the taps to the partitions' supply pins, takes 1.0% of this and the grid inside each partition 0.6%. The budget counts from the taps, so the drop in your grid up to the taps is outside it. The block's power has not been measured yet. It will come from the routed netlist on the heavier of the two workloads.

Hand-off views
--------------

================================ ===========================================================
View                             Content
================================ ===========================================================
GDS                              Layout of the block, partitions included
LEF                              Abstract with pins, blockages and the TopMetal2 taps
Liberty                          Timing model at slow_1p08V_125C, typ_1p20V_25C and
                                 fast_1p32V_m40C
Netlist                          Final gate-level Verilog
SPEF                             Parasitics extracted from the routed layout, per corner
SDC                              Constraints for each mode: ``func``, ``shift``,
                                 ``capture``, ``bist`` and ``tap``
Scan chain definition            Chains, their cells in shift order and the lockup latches
TAP instruction list             Instruction codes and data register lengths
================================ ===========================================================

The SRAM models have their fast views at -55 C, and these stand in for the fast corner in the block's fast Liberty. Every view is built from a checkout by ``make`` and is not committed.

Not yet done
------------

- The RTL freeze has not been declared.
- The partition is routed to GDS and has had a whole sign-off run, which is open on six checks (setup in the BIST comparators, slew and capacitance, one clock pin, one supply short, one DRC marker). ``signoff/pending`` lists each with its figure, and ``runs/2026-12-20-partition-signoff-1.rst`` records the run.
- The top has its scripted clock trunk (insertion 4.60 ns and skew 0.44 ns on placement parasitics, ``runs/2026-12-20-top-clock-tree.rst``) but is not routed, so it has no GDS, no extracted timing and no sign-off run. The tap positions follow from its present outline and are not final.
- The BIST simulation has run on the routed partition netlist with the top after its clock tree (10,506 cycles, pass) but not on a routed top. No hand-off view has been built from routed databases of both levels.
