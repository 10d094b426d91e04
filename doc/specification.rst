Specification
=============

The multi-tau correlator reduces the photon events of one 64 x 32-pixel sensor tile (2,048 pixels) to multi-tau correlation sums for X-ray photon correlation spectroscopy. For each new photon event it looks up the pixel's last four events, and for each of them it adds the product of the two photon counts to an accumulator chosen by the pixel's q-ring and by the lag between the two frames. At the end of each accumulation period the sums of 16 rings and 32 lag bins, with the photon count of each ring, leave the block as one packet on a 64-bit AXI4-Stream.

The block runs on ``core_clk`` at 137 MHz (7.30 ns) in IHP SG13G2 and is built at two levels. The partition ``mtc_partition`` serves 512 pixels. It is hardened once and placed four times, as ``u_partition0`` to ``u_partition3`` from west to east. The top ``mtc_top`` holds the input merge, the distributor, the result collector, the register port, the TAP and the memory BIST controller in a strip along the south edge. The block contains about 76,000 instances and 18 SRAM macros.

What is seen at the ports and registers, and every number that a testbench needs, is given in Interface. This document describes how the block is built to meet it. Constants in capitals are those of ``rtl/mtc_pkg.sv``.

Data flow
---------

::

   ev0..ev3 -> skid registers -> merge -> distributor -> event bus -> u_partition0..3
                                                                        |
   res_* <- collector buffers <- reduction chain <- result links -------+

Four event streams from the sensor front-end enter on the south edge, each sorted by pixel within a frame. The merge turns them into one pixel-ordered stream of at most one event per cycle. It moves to the next frame only when all four streams have ended the current one, and it inserts a period marker after the last frame of each period.

The distributor sends each event to partition ``pixel[1:0]`` over one event bus along the strip, against a credit count for each partition's input buffer. A frame-end strobe on the same bus reaches all four partitions and lets each of them track the current frame without spending a bus cycle on it.

In a partition, each event reads its pixel's history word, forms the lag to each of the four earlier events, shifts itself into the word and writes the word back. The classifier finds the pixel's ring at the same time. The lag lanes turn each lag of 1 to 512 frames into a bin and a count product, and the scatter-add adds the products to the accumulators (ring, bin) in two memory banks. The event's count also goes into its ring's intensity sum.

At a period marker each partition finishes its updates and waits. The collector reads the four partitions out in three phases, adds their words in a reduction chain along the strip, and buffers the sums in two memories, from which it sends the 264-beat packet on the result stream. The partitions take events again when the third phase has ended.

Units
-----

Input merge
~~~~~~~~~~~

Each stream enters through a skid register, so ``evN_ready`` leaves the block from a flip-flop and a word is held safely when the merge stalls. The merge compares the pixel addresses at the four stream heads and forwards the lowest, taking the lowest stream number on a tie. In the same cycle it consumes every no-photon word at a stream head. A stream that has delivered its end-of-frame word waits until the other three have ended the frame too, and the merge then counts the frame against ``PERIOD``. An empty frame therefore costs one cycle. A count-0 word without the end-of-frame flag is dropped.

After the last frame of a period the merge sends a period marker and then takes no word until the readout of that period has ended in all four partitions. This keeps the next period's events behind the marker, and it keeps the history scrub from running ahead of events that have not yet arrived.

The input opens at the first commit after a core reset or a BIST run (see Register port, configuration and commit). A source may be in the middle of a frame at that point, or a frame ahead of the others, because it kept running while the block was held. The merge therefore aligns the streams before it uses any event. Each stream first discards its words up to and including its first end-of-frame word. When all four offer a word, a stream whose head stamp is older than the newest head discards whole frames until the four head stamps agree. A stamp counts as older when it lies 1 to 8,191 frames behind, modulo 16,384. The first frame that all four streams then carry opens the first period.

Distributor and event bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor registers each event and drives it on the event bus with the valid bit of partition ``pixel[1:0]``. A period marker goes out with all four valid bits and ``ev_marker`` set, and it is sent only when all four partitions hold a credit. The bus is registered at the distributor and again at each partition's edge. At the first floorplan estimate it runs about 2 mm from the merge under the middle of the strip to the farthest partition port. A pipeline stage on the way to a far partition, where the wire needs one, adds a cycle to the latency of that partition's events and a cycle each way to its credit loop. Each partition still receives its entries in order, so a stage changes no result.

Each partition has an input buffer of ``INPUT_BUFFER_DEPTH`` (8) places, and the distributor keeps a credit counter for each partition. A counter is zero after reset. Once its memories are cleared, the partition returns eight credits, one per cycle, and after that one credit for each entry that leaves its buffer. An event or a marker takes one place. The credit loop is a few cycles long and a partition uses at most one place every two cycles, so eight places do not limit its rate.

The frame-end strobe ``ev_frame_end`` goes to all four partitions, with the stamp of the ending frame in ``ev_data[13:0]``. It rides on the last event of the frame, or on an idle bus cycle when the frame has no event left to send. It takes no buffer place and no credit. A partition takes the ending stamp plus 1 as its current frame.

Partition input buffer
~~~~~~~~~~~~~~~~~~~~~~

Every bus input is registered at the partition's south edge. Events and markers leave the input register through the buffer in arrival order. An entry that finds the buffer empty passes straight through, and its history read is issued in the cycle after the input register. A marker leaves the buffer only after the events ahead of it.

Pixel history
~~~~~~~~~~~~~

The local pixel index is ``pixel[10:2]``. Bit 2 selects ``u_history0`` (even local pixels) or ``u_history1`` (odd local pixels), and bits 10:3 address the word. A 64-bit word holds the pixel's last four events, newest first, as 16-bit entries of a 14-bit stamp and a 2-bit count. An entry with count 0 is empty.

Each event runs a loop of four cycles on its memory. The read is issued, the read data is registered at the macro pins, the lags are formed while the new word is built (the event shifted in, the oldest entry dropped), and the word is written back. An event on a pixel whose word is still in the loop waits for the write and then takes the word from the forwarding register in place of a memory read. A run of events on one pixel therefore goes at one event every four cycles. Events on other pixels use the cycles in between. Because an event takes one read and one write cycle of its single-port memory, the history allows one event every two cycles even when all events fall in one memory.

Scrub and clear
~~~~~~~~~~~~~~~

Stamps wrap at 16,384 frames, so an entry left in a silent pixel's word would alias into a short lag. The scrub removes such entries. Each frame-end strobe adds one pending scrub, up to 256. A scrub reads the next word of both history memories, empties each entry whose lag exceeds 512, and writes the words back. It takes the lag against the stamp of the oldest event in the input buffer, or against the current frame when the buffer holds no event. It therefore removes only entries that no waiting or later event can use. Scrubs pass through the same loop and forwarding register as events, which keeps an event and a scrub on one word from losing each other's write. Scrubs take their slots ahead of events and also run while the partition waits for a readout.

A full sweep takes 256 scrubs. A scrub costs a read and a write cycle of each history memory, and at most one frame ends per cycle, so at least one scrub runs for every two frames and a sweep ends within 512 frames. With the stamp stepping by 1 per frame, an entry is emptied within about 1,030 frames of its event, far inside the 16,384 at which it would alias. The scrub keeps up as long as the stamp advances by at most about 30 per frame on average, because 512 + 512 x 31 reaches 16,384.

After every release of ``core_rst_n`` and at the end of every BIST run, the partition writes zeros to both history memories and both accumulator banks, one word per cycle for 256 cycles, and clears its intensity sums. Only then does it return its credits. The collector's two buffers need no clear, because each phase writes every word of its buffer before the drain reads it. Without the partition's clear, the first period would start from random contents after power-up, or from the last March pattern after BIST.

Classifier
~~~~~~~~~~

The classifier runs beside the history read. It places the pixel center at ``x = 4*column + 2`` and ``y = 4*row + 2`` in quarter pixels, takes the differences to the programmed center (12 bits, signed) and forms the squared radius ``r2`` in 24 bits. The largest value, with the center at the far corner of the signed range, is about 10.0 million, inside the 16.8 million that 24 bits hold. The classifier compares ``r2`` with the 15 thresholds and counts those that it reaches or exceeds, which gives the ring from 0 to 15. The thresholds need not be sorted. The ring is ready in the same cycle as the lags.

Lag lanes
~~~~~~~~~

For each non-empty entry the lane forms the lag ``L = s - s'`` modulo 16,384. An entry with ``L`` from 1 to 512 gives one update, and one with ``L = 0`` (a second event on the pixel in one frame) or above 512 gives none. Because the scrub empties old entries long before they alias, the modular lag equals the true lag for each entry that gives an update. Lags 1 to 8 map to bins 0 to 7. Six levels of four bins follow at widths 2, 4, 8, 16, 32 and 64 frames, and bin 31 ends at lag 512. The exact mapping is given in Interface, section Processing. The update value is the product of the two counts, 1 to 9.

``LANES`` (2) lanes issue two updates per cycle, so an event with four updates takes two cycles. ``LANES`` may be set from 1 to 4, and a partition then takes ``LANES/4`` events per cycle. Two lanes already use the four ports of the two banks, so 3 or 4 lanes add logic without throughput, and 1 lane would meet the partition's share of the input (one event per four cycles) with no margin. The design keeps 2.

Scatter-add
~~~~~~~~~~~

The 16 x 32 accumulators of a partition are split over the banks ``u_accum0`` and ``u_accum1``. The bank is ``bin[0] ^ bin[1] ^ bin[2]`` and the word address is ``{ring, bin[4:1]}``. Bins 2k and 2k+1 therefore share an address in opposite banks. The bank function also spreads the lags of a pixel that is hit at a regular interval over both banks:

==============  ==============  ==============  ===========  ======
Hit every       Lags            Bins            Banks        Cycles
==============  ==============  ==============  ===========  ======
1 frame         1, 2, 3, 4      0, 1, 2, 3      0, 1, 1, 0   2
2 frames        2, 4, 6, 8      1, 3, 5, 7      1, 0, 0, 1   2
3 frames        3, 6, 9, 12     2, 5, 8, 9      1, 0, 0, 1   2
4 frames        4, 8, 12, 16    3, 7, 9, 11     0, 1, 1, 0   2
==============  ==============  ==============  ===========  ======

With ``bin[0]`` alone as the bank, the hits every second frame would all fall in bank 1 and take four cycles.

A bank is one two-port memory. Port A reads the accumulator and port B writes the sum two cycles later. The add, the compare against the updates in flight and the write-data select share the one cycle after the registered read data. An update whose address matches an update in flight takes the sum from the forwarding path instead of the memory's stale word. The memory does not handle a read and a write of one word in the same cycle. Such a read is therefore not issued, and the forwarding path supplies the value.

The lanes take pairs of updates in different banks. A short queue in front of each bank lets the next event's updates use a slot that the current event leaves free. Updates that still meet in one bank are serialized, so an event costs as many cycles as its busier bank has updates. Two updates to one accumulator, from one event or from several, are both added in either order.

Intensity sums
~~~~~~~~~~~~~~

A partition keeps its 16 intensity sums of 32 bits in flip-flops and adds each event's count to its ring's sum once the ring is known. Accumulators and intensity sums wrap.

Partition readout
~~~~~~~~~~~~~~~~~

A partition that takes a marker from its buffer finishes its updates in flight and raises ``dump_ready``. The collector then starts each phase with ``dump_start`` and ``dump_phase``. In phases 0 and 1 (rings 0 to 7, then 8 to 15) the partition reads one word of each bank per cycle at the same address ``{ring, k}`` on port A and writes zero to it on port B two cycles later. The two words hold bins 2k and 2k+1, and the even bin is in bank ``k[0] ^ k[1]``. The partition swaps the two halves where that bank is 1, and ``res_data`` then carries the even bin in bits 31:0, as the result stream does. Phase 2 sends the 16 intensity sums, two per cycle, and clears them. In each phase ``res_valid`` rises ``RES_LATENCY`` (5) cycles after ``dump_start``. At the end of phase 2 the partition lowers ``dump_ready`` and takes events again.

Collector
~~~~~~~~~

The collector delays ``dump_start`` by one cycle for each partition east of ``u_partition0``, and the word of partition N then reaches stage N of the reduction chain together with the running sum from the west. Each stage adds the two 32-bit halves separately, with wrap-around, and registers the result. The last stage feeds the collector at the east end, and one 64-bit bus runs along the strip in place of four.

Each collector buffer is a 256 x 32 two-port memory that holds one half of the packet (8 rings x 32 bins). ``u_buffer0`` takes phase 0 (beats 0 to 127) and ``u_buffer1`` phase 1 (beats 128 to 255). During collection both ports write, which stores the two sums of a beat in one cycle. During the drain both ports read, which gives one 64-bit beat per cycle. The reduced intensity sums go into 16 x 32 flip-flops and are sent as beats 256 to 263, with ``res_tlast`` on the last. A short output queue covers the memory read latency and keeps the stream at one beat per cycle under back-pressure.

While one buffer drains, the other fills. Each phase starts only when its own store (buffer 0, buffer 1 or the intensity registers) has been sent completely for the previous period. Phase 2 therefore waits until the sink has accepted all eight intensity beats of the previous period. No beat is overwritten before it is sent, and under back-pressure the input stalls instead.

Register port, configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``cfg_clk`` and holds the staging registers for the center, the 15 thresholds and the period. ``CONTROL`` and ``STATUS`` are answered from the core, except while the core is in reset, when the port answers them itself. Their accesses cross into ``core_clk`` by a four-phase request and acknowledge with two-flop synchronizers, and the handshake holds address and data stable while they cross. The register map and the handshake are given in Interface, section Register port.

A write of 1 to ``CONTROL`` is a commit. The port takes one transfer at a time, so the staging registers cannot change while the commit crosses, and the core copies them as static data into its committed set. What happens next depends on the state of the input:

- After a core reset or a BIST run the input is closed. The first commit writes the committed set into all four partitions (17 writes on ``cfg_valid``, ``cfg_addr`` and ``cfg_data``) and loads the merge's period. It then opens the input and sets ``STATUS`` bit 1 (running).
- While running, the commit is held as pending (``STATUS`` bit 0). When the merge sends the next marker it takes the pending set with it. The set is written into the partitions while all four wait in the readout, which takes 17 cycles of the roughly 310, and the merge counts the following period with the new period. A second commit before that marker replaces the first, and a commit that arrives after the marker waits for the next one.

A period therefore runs with one complete set, the same in every partition and in the merge.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction register. Its instructions and data registers are given in Interface, section Test access port. A BIST start (Update-DR of ``BIST_CTRL`` with 1) crosses into ``core_clk`` by a request and acknowledge handshake. The done flag is synchronized into ``tck``, and the other ``BIST_STATUS`` fields, which are static once done is set, are captured only while the synchronized flag is set and read 0 otherwise. ``trst_n`` resets the TAP alone. The TAP and its registers are not scanned, so the TAP stays usable in test.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all 18 macros at once. It broadcasts the operation, address and data background on a narrow bus (the ``bist_`` ports of each partition, and the same signals to the collector). A comparator next to each macro (``mtc_bist_compare``) checks each read two cycles after it is issued and records a fail flag and the first failing address. These records return to the controller as static signals after the run, and the TAP reads them.

The controller raises ``bist_mode`` at least two cycles before ``BIST_EN`` rises and lowers it at least two cycles after ``BIST_EN`` falls. It keeps the memory enables low for a cycle on each side of every change of ``BIST_EN``, as the macro datasheet requires, because no timing arc checks that rule. While ``bist_mode`` is high the data path is stopped and the macros are driven from their BIST pins. When it falls, the memories are cleared as after a reset and the input stays closed until the next commit.

Pipeline and latency
--------------------

The latency target is 14 cycles from input acceptance to the event's last accumulator write, without contention. Cycle 0 is the cycle of the input handshake, and a stage in cycle n completes at the clock edge that ends it.

=======  ================================================================
Cycle    Stage
=======  ================================================================
0        Input handshake, the word enters the skid register
1        Merge select
2        Distributor register, event bus driven
3        Partition input register
4        History read issued, classifier starts
5        History read data registered at the macro pins
6        Lags formed, forwarding resolved, ring ready
7        Bins and count products registered in the lanes
8        Accumulator reads issued for the first pair of updates
9        First pair's read data registered, second pair's reads issued
10       First pair added, forwarded and written, second pair's data registered
11       Second pair added, forwarded and written
=======  ================================================================

An event with four updates issues its last write in cycle 11, and so occupies 12 cycles counted from the handshake cycle. Two of the 14 cycles are spare, which is room for up to two pipeline stages on the event bus. An event that waits behind a hot pixel, a bank conflict, a scrub or a full buffer takes longer, and that case is outside the target.

Throughput
----------

The input takes one event per cycle when the pixels are spread evenly over the four partitions. Each partition then receives one event every four cycles and can take one every two, which is set by the two lanes and the four bank ports. A run of events on one hot pixel drops its partition to one event every four cycles, the length of the history loop.

Bank conflicts cost cycles beyond that. An event whose updates fall ``n0`` in bank 0 and ``n1`` in bank 1 takes ``max(n0, n1)`` cycles of the scatter-add, so four updates in one bank take four cycles. An example is a pixel with earlier events at lags 1, 4, 6 and 7, which map to bins 0, 3, 5 and 6, all in bank 0. The bank queues let the next event use the idle slots and spread the cost over successive events. For four lags drawn at random from 1 to 512, the busier bank averages 2.75 updates (estimate from the bin mapping alone).

Scrubs also take history cycles ahead of events. A long run of empty frames can leave 256 scrubs pending, which delay the next events by up to about 512 cycles.

At each period end the input stalls for the readout. With ``res_tready`` held high this is about 310 cycles, made up of the drain of the last updates, 128 + 128 + 8 words for the three phases, and the fill of the partition and chain pipelines before each phase, because a phase starts only when the last word of the previous one has reached the collector. Under back-pressure each phase also waits for its store to be sent for the previous period, so the stall grows by as long as the sink holds off the previous period's packet after the marker. Nothing is lost. The bench reports the stall.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Instance
     - Macro
     - Use
   * - ``u_partitionN.u_history0``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Pixel history, even local pixels
   * - ``u_partitionN.u_history1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Pixel history, odd local pixels
   * - ``u_partitionN.u_accum0``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Accumulator bank 0
   * - ``u_partitionN.u_accum1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Accumulator bank 1
   * - ``u_collector.u_buffer0``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Result buffer, rings 0 to 7
   * - ``u_collector.u_buffer1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Result buffer, rings 8 to 15

Every macro sits behind a wrapper, ``mtc_sram_sp256x64`` or ``mtc_sram_tp256x32``. The wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones, because whole words are written, and it brings out the BIST pins. The BIST clock pins share the functional clock net.

The macro's clock-to-output at the slow corner is about 5.2 to 5.4 ns of the 7.30 ns period. Read data is therefore registered at the macro pins with no logic in front of the register. The macros' clock branch is tapped about 0.4 ns ahead of the registers around them. This gains setup time on the read path and eases the hold requirement of the macro inputs, which approaches a nanosecond at the slow corner.

Clocks, resets and modes
------------------------

============ ======================== =========== ====================================================
Clock        Period                   Pin         Logic
============ ======================== =========== ====================================================
``core_clk`` 7.30 ns, 40 ns in shift  NW corner   Data path, partitions, collector, BIST controller
``cfg_clk``  20 ns, 40 ns in shift    West edge   Register port and staging registers
``tck``      50 ns                    West edge   TAP
============ ======================== =========== ====================================================

The three clocks are asynchronous to each other. Every crossing uses one of the schemes below. Synchronizers sit behind ``mtc_sync`` and clock gates behind ``mtc_clock_gate`` (on ``sg13g2_slgcp_1``).

=============================== ================== ====================================================
Crossing                        Direction          Scheme
=============================== ================== ====================================================
CONTROL and STATUS accesses     cfg_clk to core    Four-phase handshake, data held stable
Staging registers at a commit   cfg_clk to core    Static while the commit handshake is open
BIST start                      tck to core        Four-phase handshake
BIST done                       core to tck        Two-flop synchronizer
BIST results                    core to tck        Static while the synchronized done flag is set
Core out of reset               core to cfg_clk    Two-flop synchronizer
Resets                          each domain        Asynchronous assert, release through two flip-flops
=============================== ================== ====================================================

=============== ============ ==============================================================
Reset           Clock        Logic reset
=============== ============ ==============================================================
``core_rst_n``  ``core_clk`` Data path, partitions, collector, BIST controller and results
``cfg_rst_n``   ``cfg_clk``  Register port and staging registers
``trst_n``      ``tck``      TAP controller and its registers
=============== ============ ==============================================================

Each reset is synchronized in the strip by ``mtc_reset_sync``, and the partitions take the top's synchronized ``core_rst_n``. What each reset does when asserted alone, and how an access in the first cycle after a release is handled, is given in Interface, section Resets.

=========== ============ =========== ======= ============= =========== ================================================
Mode        ``core_clk`` ``cfg_clk`` ``tck`` ``scan_mode`` ``scan_en`` Use
=========== ============ =========== ======= ============= =========== ================================================
``func``    7.30         20          50      0             0           Normal operation, TAP held in reset
``shift``   40           40          50      1             1           Scan shift, both scan clocks on one waveform
``capture`` 7.30         20          50      1             0           At-speed scan capture
``bist``    7.30         20          50      0             0           BIST running, macros on their BIST pins
``tap``     7.30         20          50      0             0           TAP active, BIST idle
=========== ============ =========== ======= ============= =========== ================================================

Clock periods are in ns. The partition has the modes ``func``, ``shift``, ``capture`` and ``bist`` with the same ``core_clk`` periods. Timing uses the kit's corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The SRAMs are characterized at -55 C for the fast corner, and those views stand in for it. Uncertainty is 0.22 ns for setup and 0.05 ns for hold on every clock, with 5% OCV.

Test
----

Scan uses muxed flip-flops in 16 chains. Each partition's flip-flops form four balanced segments, and the top's form 16 segments taken in order of location along the strip. Chain i runs from ``scan_in[i]`` through top segment i into segment (i mod 4) of partition (i / 4) and back to ``scan_out[i]``. The location order puts the top segment of each chain near its partition. A lockup latch closes each segment, which covers each partition crossing in both directions, and another sits wherever a segment changes clock, in either direction. The TAP and its registers are not scanned. Clock gates take ``scan_en`` on their test-enable pin, and the reset synchronizers pass the reset pin straight through while ``scan_mode`` is high, so the tester controls the resets.

A chain holds one quarter of a partition's flip-flops, one sixteenth of the top's and two lockup latches, so the chains are equal to within a few flip-flops, well inside the 5% allowed. The registers named in this document come to about 2,600 flip-flops in a partition and 2,500 at the top. At those estimates a chain is about 800 flip-flops long, and one load at 25 MHz takes about 32 us. The counts from scan insertion will replace these estimates.

A BIST run applies the ten operations per word of March C- to the 256 words of every macro, with a solid and a checkerboard background, through port A and then port B. That is 10 x 256 x 2 x 2 = 10,240 cycles. The enable steps around each change of ``BIST_EN`` and the 256-cycle clear at the end bring a run to about 10,500 core cycles, against the 50,000 allowed. A read of ``BIST_STATUS`` through the TAP takes about 170 ``tck`` cycles (8.5 us, about 1,200 core cycles), so polling adds at most that much to the measured figure.

Floorplan and clock tree
------------------------

The four partitions sit in one row from west to east, with channels of at most 40 um, above the top's strip along the south edge. In each partition the four macros stand unrotated in one column along the west side, in two face-to-face pairs, with the logic that serves both memories of a pair in the band between them. The classifier, lanes, intensity sums and configuration registers fill the east region. All partition ports are on the south edge, with the clock pin at its middle.

The strip holds, from west to east, the TAP, register port, reset synchronizers and BIST controller, then the input registers and merge under the middle, the event bus and reduction stages at each partition, and the collector buffers at the east end. Events enter on the south edge under the merge and results leave on the east edge. The register port, TAP, scan ports, ``cfg_clk`` and ``tck`` are on the west edge near the strip, and ``core_clk`` is at the north end of the west edge.

Partitions route on Metal1 to Metal5 with their grid on Metal5 and TopMetal1. The top routes up to TopMetal1 and uses TopMetal2 for power only. Each supply net is fed at six TopMetal2 taps, three on the north edge and three on the south edge.

The clock trunk runs from the northwest pin down the west margin and along the strip to its middle. From there a balanced tree feeds the four partition clock pins and the strip's register groups. Because the partitions are identical, their internal insertion delays are equal, and the top's registers are clocked later by the same amount, to within the skew limit. Port budgets count from the mean clock arrival at the port registers, and the insertion delay does not use them up.

The Floorplan document gives the placement of the macros, pins and regions, the power grid and the clock tree in detail.

Budgets
-------

Partition outline
   The outline is 1.5 wide by 1 high at 54% utilization. Utilization counts cells and macros over the core area on the final database, without fill. The macros take 2 x 93,180.53 + 2 x 96,266.63 = 378,894 um2. The core is sized for the final cell area, which adds scan, clock tree, repair and hold cells to the synthesized area. That area is taken at first as 1.15 times the synthesized area. At the first estimate of 270,000 um2 of final cells the core is (270,000 + 378,894) / 0.54 = 1.20 mm2, or 1,342 x 895 um at 1.5:1. The first routed run will give the measured growth, which then replaces the factor 1.15.

Die
   At the first estimate the row of partitions and channels is 4 x 1,342 + 3 x 40 = 5,488 um wide, and the die is about 5,600 x 1,160 um with the strip and the edge margins.

IR drop
   The limit is 2% per rail at 1.25 times the heavier of the sustained workload and an all-macro BIST run. Static drop scales with current, so this is 2% / 1.25 = 1.6% at the heavier workload's own power. The drops of the two levels add, so the top has 1.0% and the partition 0.6%. A first power run of both workloads decides which one sign-off uses.

Clock
   The insertion delay must stay at or below 5.1 ns. The first estimate is 1.6 ns of trunk, 0.9 ns of tree and 1.2 ns in a partition, 3.7 ns in all. The skew across the partitions and the top must stay at or below 0.6 ns.

Hold buffers
   Hold buffers must stay under 10% of cell area. The macro inputs are the largest hold load, which the early macro clock eases.

Scan wiring
   Scan-only wiring must stay under 8% of routed wirelength. The runs of the 16 chains to and from the west edge take about 85 mm (estimate). Each segment is therefore ordered by placement to keep the rest short.

Cells
   The planned size is 16,000 instances per partition and 12,000 at the top. The limits are twice that, 32,000 and 24,000.

Verification
------------

The reference model ``model/mtc_model.py`` computes the result packets from an event list and the configuration. The self-checking top-level testbench compares each beat of the result stream with it, in these runs:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained traffic on evenly spread pixels over several periods. Gives the input rate and the activity for power.
   * - ``+test=partition``
     - All events sent to one partition, on distinct pixels hit in every frame.
   * - ``+test=hot``
     - A run of events on one pixel.
   * - ``+test=bist``
     - A BIST run through the TAP and the status read, then a workload period.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after each release, then a full period.
   * - ``+test=registers``
     - Register accesses, the first commit, and a ring map rewritten in mid-period.
   * - ``+test=backpressure``
     - ``res_tready`` throttled at random with short periods, and a long stall on the first intensity beat.
   * - ``+test=wrap``
     - Pixels silent for more than 16,384 frames and then hit again, with events queued while scrubs run.
   * - ``+test=alternate``
     - Pixels hit every second frame. Reports its rate.
   * - ``+test=vectors``
     - The cross-check cases in ``tests/cases``, which ``model/make_cases.py`` generates with the model's expected beats.

The bench prints these figures, which the top's limits hold:

.. list-table::
   :header-rows: 1
   :widths: 38 48 14

   * - Figure line
     - Measured
     - Limit
   * - ``FIGURE event_rate_permille N``
     - Events accepted per 1,000 cycles between period ends, with all four streams offering events on evenly spread pixels
     - at least 990
   * - ``FIGURE partition_cycles_per_event N``
     - Cycles per event with every event sent to one partition, on distinct pixels that are each hit in every frame
     - at most 2.0
   * - ``FIGURE hot_pixel_cycles_per_event N``
     - Cycles per event on a run of events on one pixel
     - at most 4.0
   * - ``FIGURE bist_cycles N``
     - Core cycles from the BIST start to the first status read that shows done
     - at most 50,000

The latency simulation in ``tests/latency/`` watches the accumulator write strobes and checks the 14-cycle target. Sign-off is the ``signoff`` command, run on ``signoff/mtc_partition.toml`` and on ``signoff/mtc_top.toml``.

Status
------

The RTL freeze has not been declared. No synthesis or routed run exists yet, and the area, insertion delay, power and IR-drop figures in this document are first estimates.
