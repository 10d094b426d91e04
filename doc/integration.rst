Integration notes
=================

The multi-tau correlator ``mtc_top`` is a hard block for the detector readout chip. It takes four event streams from the sensor front-end on its south edge and sends one packet of correlation sums per accumulation period on a 64-bit AXI4-Stream from its east edge. You configure it through a request and acknowledge register port and test it through an IEEE 1149.1 TAP and 16 scan chains, all on its west edge. The ports, the register map and the TAP data registers are given in Interface, and the block's design in Specification.

Outline and clocks
------------------

At the first floorplan estimate the block is about 5,600 x 1,160 um. The routed outline will replace this figure. The block routes up to TopMetal1, and TopMetal2 over it carries only its supply.

============ ========= ============================ =====================================
Clock        Period    Pin                          Use
============ ========= ============================ =====================================
``core_clk`` 7.30 ns   North end of the west edge   Data path, result stream, memory BIST
``cfg_clk``  20 ns     West edge                    Register port
``tck``      50 ns     West edge                    TAP
============ ========= ============================ =====================================

The three clocks are asynchronous to each other, and the block synchronizes every crossing. In scan shift, ``core_clk`` and ``cfg_clk`` run on one 40 ns waveform.

``core_clk`` enters at the northwest corner, and its tree inside the block reaches the four partitions and the south strip. The insertion delay from the pin to the registers will be taken from the routed run and has not been measured yet. The first estimate is 3.7 ns (1.6 ns of trunk, 0.9 ns of tree and 1.2 ns inside a partition), against a limit of 5.1 ns. Balance your clock tree to this delay, so that the front-end and serializer registers are clocked at about the same time as the block's port registers. The limit on skew between the block's registers is 0.6 ns.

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

The sources may already be sending when the input opens. The block discards each stream's words up to its first end-of-frame word and then whole frames until all four streams carry the same stamp, so no source needs to be synchronized with the reset. The first packet leaves after ``PERIOD`` frames and the readout. The frame stamps should step by 1 from frame to frame. The history scrub keeps up with larger steps only up to about 30 per frame on average (see Specification, section Scrub and clear).

To change the configuration while running, write the staging registers and then 1 to ``CONTROL``. ``STATUS`` bit 0 stays set until the new set takes effect at the next period boundary. A core reset keeps the staging registers, so a single write of 1 to ``CONTROL`` restarts the block after it.

At each period end the block stops taking events for about 310 cycles while it reads out, and for longer if ``res_tready`` is held low. Size the front-end's buffers for this stall.

Memory BIST
-----------

A BIST run tests all 18 SRAM macros and is run and read through the TAP. It stops the data path and discards traffic in flight, so start it with the input idle.

1. Release ``trst_n``. The TAP is in Test-Logic-Reset with ``IDCODE`` (``0001``) selected, whose data register reads ``0x14D54001``.
2. Load the instruction ``BIST_CTRL`` (``0010``), shift a 1 into its one-bit data register and pass through Update-DR. This starts the run.
3. Load ``BIST_STATUS`` (``0011``) and read its 164 bits, least significant bit first, until bit 0 (done) is set.
4. Read bit 1 (pass). For each macro m from 0 to 17, bit 2 + 9m is its fail flag and bits 10:3 + 9m hold its first failing address.
5. Write 1 to ``CONTROL`` to restart the data path. The block is left as after a core reset, with its memories cleared and its staging registers kept.

A run takes about 10,500 core cycles (77 us). One status read takes about 170 ``tck`` cycles (8.5 us). The numbering of the macros is given in Interface, section Test access port. ``BYPASS`` is ``1111``, and every unlisted code also selects it.

Scan
----

Scan uses 16 chains of muxed flip-flops, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west edge. Each chain runs through a segment of the south strip and a segment of one partition, and lockup latches sit at every partition crossing and every change of clock. The chains are balanced to within a few flip-flops, at about 800 each by the first estimate. The TAP is not scanned, and the SRAM macros are tested by BIST, not by scan.

========== ============= =========== ============ ===========
Mode       ``scan_mode`` ``scan_en`` ``core_clk`` ``cfg_clk``
========== ============= =========== ============ ===========
Shift      1             1           40 ns        40 ns
Capture    1             0           7.30 ns      20 ns
========== ============= =========== ============ ===========

Shift runs at 25 MHz with ``core_clk`` and ``cfg_clk`` on one waveform. While ``scan_mode`` is high the reset pins drive the block's resets directly, bypassing the synchronizers. The scan chain definition, with the cells of each chain in shift order, comes with the hand-off.

Power
-----

``VDD`` and ``VSS`` are each fed at six TopMetal2 taps, three on the north edge and three on the south edge, at one sixth, one half and five sixths of the block width. At the first estimate of the width these are at about 930, 2,800 and 4,670 um from the west edge.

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

- No routed run exists yet. The insertion delay, outline and tap positions above are first estimates, and the power has not been measured.
- The RTL freeze has not been declared.
- Neither level has been signed off, and no hand-off view has been built.
- The scan chain definition and the scan shift simulation through every chain have not been written.
