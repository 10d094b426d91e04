Specification
=============

The multi-tau correlator reduces the photon events of one 64 x 32-pixel sensor tile (2,048 pixels) to multi-tau correlation sums for X-ray photon correlation spectroscopy. For each new photon event it looks up the pixel's last four events, and for each of them it adds the product of the two photon counts to an accumulator chosen by the pixel's q-ring and by the lag between the two frames. At the end of each accumulation period the sums of 16 rings and 32 lag bins, with the photon count of each ring, leave the block as one packet on a 64-bit AXI4-Stream.

The block runs on ``core_clk`` at 137 MHz (7.30 ns) in IHP SG13G2 and is built at two levels. The partition ``mtc_partition`` serves 512 pixels. It is hardened once and placed four times, as ``u_partition0`` to ``u_partition3`` from west to east. The top ``mtc_top`` holds the input merge, the distributor, the result collector, the register port, the TAP and the memory BIST controller in a strip along the south edge. The block holds 18 SRAM macros and 77,940 instances across all levels on the final databases (``runs/2026-12-21-release-1.0.rst``), against about 98,000 in the corrected plan (see Budgets, Cells).

What is seen at the ports and registers, and every number that a testbench needs, is given in Interface. This document describes how the block is built to meet it. Constants in capitals are those of ``rtl/mtc_pkg.sv``.

Data flow
---------

::

   ev0..ev3 -> skid registers -> merge -> distributor -> event bus -> u_partition0..3
                                                                        |
   res_* <- collector buffers <- reduction chain <- result links -------+

Four event streams from the sensor front-end enter on the south edge, each sorted by pixel within a frame. The merge turns them into one pixel-ordered stream of at most one event per cycle. It moves to the next frame only when all four streams have ended the current one, and it inserts a period marker after the last frame of each period.

The distributor sends each event to partition ``pixel[1:0]`` over one event bus, against a credit count for each partition's input buffer. The bus runs from the middle of the strip outward. A frame-end strobe on the same bus reaches all four partitions and lets each of them track the current frame without spending a bus cycle on it.

In a partition, each event reads its pixel's history word, forms the lag to each of the four earlier events, shifts itself into the word and writes the word back. The classifier finds the pixel's ring at the same time. Each lag of 1 to 512 frames is mapped to a bank, a bin and a count product, and the scatter-add adds the products to the accumulators (ring, bin) in two memory banks. The event's count also goes into its ring's intensity sum.

At a period marker each partition finishes its updates and waits. The collector reads the four partitions out in three phases, adds their words in a reduction chain along the strip, and buffers the sums in two memories, from which it sends the 265-beat packet, a header beat and the sums, on the result stream. The partitions take events again when the third phase has ended.

Units
-----

Input merge
~~~~~~~~~~~

Each stream enters through a skid register, so ``evN_ready`` leaves the block from a flip-flop and a word is held safely when the merge stalls. The merge compares the pixel addresses at the four stream heads and forwards the lowest, taking the lowest stream number on a tie. It selects an event only when every stream that has not yet ended the frame shows a word at its head, because a missing head could hold a lower pixel. In the same cycle it consumes every end-of-frame word without a photon at a stream head. A stream that has delivered its end-of-frame word waits until the other three have ended the frame too, and the merge then counts the frame against ``PERIOD``. An empty frame therefore costs one cycle. A count-0 word without the end-of-frame flag is dropped, and it takes a cycle of its own.

After the last frame of a period the merge sends a period marker and then takes no word until the readout of that period has ended in all four partitions. This keeps the next period's events behind the marker, and it keeps the history scrub from running ahead of events that have not yet arrived.

The input opens at the first commit after a core reset or a BIST run (see Register port, configuration and commit). A source may be in the middle of a frame at that point, or a frame ahead of the others, because it kept running while the block was held. The merge therefore aligns the streams before it uses any event. Each stream first discards its words up to and including its first end-of-frame word. When all four offer a word, a stream whose head stamp is older than the newest head discards whole frames until the four head stamps agree. A stamp counts as older when it lies 1 to 8,191 frames behind, modulo 16,384. The first frame that all four streams then carry opens the first period.

From then on the merge numbers the frames itself. It takes the agreed head stamp as the first frame's stamp, adds one at every frame end, and puts this stamp on every bus entry in place of the stamps in the events. The stamps that the sources send are therefore used only for the alignment, and the lags always count merged frames.

Distributor and event bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor sits under the middle of the strip. It registers each event and drives it on the event bus with the valid bit of partition ``pixel[1:0]``. A period marker goes out with all four valid bits and ``ev_marker`` set, and it is sent only when all four partitions hold a credit. An event whose partition has no credit holds the merge, so the other partitions wait behind it.

The bus runs from the middle outward, with one register stage per partition position:

================  ====================  ==========================================
Stage             Drives                Input register of the partition, in cycle
================  ====================  ==========================================
``u_bus_stage1``  ``u_partition1``      4
``u_bus_stage0``  ``u_partition0``      5
``u_bus_stage2``  ``u_partition2``      4
``u_bus_stage3``  ``u_partition3``      5
================  ====================  ==========================================

``u_bus_stage1`` and ``u_bus_stage2`` take the distributor's register, and ``u_bus_stage0`` and ``u_bus_stage3`` take theirs. The cycles count from the input handshake (see Pipeline and latency). Each stage also carries the credits back, one register per stage, so the credit loop from an entry leaving a partition's buffer to the next entry that its credit lets in is 6 cycles for ``u_partition1`` and ``u_partition2`` and 8 cycles for ``u_partition0`` and ``u_partition3``. Each partition still receives its entries in order, so the stages change no result.

Each partition has an input buffer of ``INPUT_BUFFER_DEPTH`` (8) places, and the distributor keeps a credit counter for each partition. A counter is zero after reset. Once its memories are cleared, the partition returns eight credits, one per cycle, and after that one credit for each entry that leaves its buffer. An event or a marker takes one place. Eight places cover the 8-cycle credit loop, so the buffer does not limit a partition below one entry per cycle.

The frame-end strobe ``ev_frame_end`` goes to all four partitions through the same stages, with the stamp of the ending frame in ``ev_data[13:0]``. It rides on the last event of the frame, or on an idle bus cycle when the frame has no event left to send. It takes no buffer place and no credit. A partition takes the ending stamp plus 1 as its current frame.

Partition input buffer
~~~~~~~~~~~~~~~~~~~~~~

The buffer is a head register with a ring of seven slots behind it. The head holds the oldest entry, and the history pipeline decides from it alone, so the issue decision starts from flip-flops. An entry that arrives while the buffer is empty, or while the head leaves and the ring is empty, is loaded into the head straight from the bus, and its history read can be issued in the next cycle. Any other entry waits in the ring, and the head is reloaded from the ring's read pointer when it leaves.

The ring is written only from the bus and never shifts. Every bus entry is written into the slot at the write pointer, even one that goes to the head, so the slot enables do not depend on the head decision. The pointer advances only for an entry that stays in the ring. The slot is always free, because an arriving entry holds a credit and at most six others can wait behind the head.

A credit is returned, from a register, for each entry that leaves the head. The frame-end strobe and its stamp are registered apart from the entries and give the current frame. The scrub's reference stamp is the head's stamp when the head holds an event, and the current frame otherwise.

Pixel history
~~~~~~~~~~~~~

The local pixel index is ``pixel[10:2]``. Bit 2 selects ``u_history0`` (even local pixels) or ``u_history1`` (odd local pixels), and bits 10:3 address the word. A 64-bit word holds the pixel's last four events, newest first, as 16-bit entries of a 14-bit stamp and a 2-bit count. An entry with count 0 is empty.

Each operation, an event or a scrub, passes three stages on its memory:

=========  ================================================================================
Stage      Work
=========  ================================================================================
Issue      The read is driven from the head register, or from the scrub pointer
Fetch      The macro's output is registered at its pins at the end of the cycle
Update     The newest copy of the word is selected, the lags are formed, the new word is
           built and written back, and the record goes to the scatter-add
=========  ================================================================================

A memory therefore reads in the issue cycle and writes in the update cycle, two cycles later. The newest copy is the word written in the previous cycle when that write was to the same word, else the memory's last-write register when it holds that word, else the registered read. Each memory keeps its last event write (word address and data) in that register, which also follows a scrub of the same word. The choice is decoded in the fetch cycle into one-hot selects, so that no select reaches the 64-bit data path through the memory bit in the update cycle.

An event's read is skipped when its word is certain to be forwarded. That is the case when the same word is in the fetch stage, or in the update stage with no other event of that memory in fetch, or held in the last-write register with no event of that memory in fetch or update. An event is issued when the record queue has a place, no scrub takes the cycle, and its memory does not write back in that cycle. An event that needs no read is issued even while its memory writes back.

A run of events on one hot pixel therefore issues one event per cycle. Each event takes its word from the write before it and uses only its own write cycle of the memory, so the history loop does not set the rate of such a run, and the scatter-add does. A pixel hit once per frame is paced by the history instead, because a scrub pair comes between every two of its events (see Throughput). Events on distinct pixels use a read and a write cycle each, which gives at least one event every two cycles whatever their order over the two memories.

Scrub and clear
~~~~~~~~~~~~~~~

Stamps wrap at 16,384 frames, so an entry left in a silent pixel's word would alias into a short lag. The scrub removes such entries. Each frame-end strobe adds one pending scrub, up to 256, and further strobes are not counted. A scrub reads the next word of both history memories, as one operation on each memory, empties each entry whose lag exceeds 512, and writes the words back. It takes the lag against the scrub's reference stamp, so it removes only entries that no waiting or later event can use. Scrubs pass through the same stages, forwarding and last-write registers as events, which keeps an event and a scrub on one word from losing each other's write. Scrubs take the issue cycle ahead of events whenever their memory does not write back, and they also run while the partition waits for a readout.

Scrubs that run back to back take three cycles each, because each memory reads, waits for its read data and then writes, and the other memory's read fills the middle cycle. A sweep of 256 scrubs therefore takes at least 768 cycles. The bus stamps step by exactly one per frame and a frame lasts at least one cycle, so when strobes arrive faster than scrubs every word is still visited within about 770 frames. Events issued in the free cycles can stretch this. An entry is emptied within about 1,300 frames of its event (estimate from the RTL), against the 16,384 at which it would alias.

After every release of ``core_rst_n`` and at the end of every BIST run, the partition writes zeros to both history memories and both accumulator banks, one word per cycle for 256 cycles, and clears its intensity sums. Only then does it return its credits. The collector's two buffers need no clear, because each phase writes every word of its buffer before the drain reads it. Without the partition's clear, the first period would start from random contents after power-up, or from the last March pattern after BIST.

Classifier
~~~~~~~~~~

The classifier follows the head of the input buffer in step with the history pipeline. In the issue cycle it places the pixel center at ``x = 4*column + 2`` and ``y = 4*row + 2`` in quarter pixels, takes the differences to the programmed center (12 bits, signed), and registers their magnitudes. In the fetch cycle it squares them. In the update cycle it adds the squares into ``r2`` (24 bits) and compares ``r2`` with the 15 thresholds. The largest value, with the center at the far corner of the signed range, is about 10.0 million, inside the 16.8 million that 24 bits hold.

The 15 comparison results travel with the event's record into the scatter-add, and the ring (0 to 15) is counted from them only when the record reaches the lanes, by an adder tree over pairs, fours and eights. The thresholds need not be sorted. The center and thresholds are registered at the partition's edge and loaded through clock gates. They are written only while no record is in flight, so a record never mixes two sets.

Lag lanes
~~~~~~~~~

The history gives each entry's lag ``L = s - s'`` modulo 16,384 and marks the entries with ``L`` from 1 to 512 and a non-zero count. An entry with ``L = 0`` (a second event on the pixel in one frame) or above 512 gives no update. Because the scrub empties old entries long before they alias, the modular lag equals the true lag for each entry that gives an update.

As the record enters the record queue (four records), each of its four entries is mapped from ``L - 1`` to its bank, its word within the ring (``bin[4:1]``) and its count product, and these are stored with the record. Lags 1 to 8 map to bins 0 to 7. Six levels of four bins follow at widths 2, 4, 8, 16, 32 and 64 frames, and bin 31 ends at lag 512. The exact mapping is given in Interface, section Processing. The update value is the product of the two counts, 1 to 9.

``LANES`` (2) lanes then only pick entries. In each cycle they take the next two valid entries of the record at the head of the queue, newest first, form the address ``{ring, bin[4:1]}`` and push each update into the queue of its bank. They advance only when both bank queues have room for two. A record leaves the queue when its last valid entry is taken, so an event takes at least one cycle of the lanes, and two when it has three or four updates.

``LANES`` may be set from 1 to 4, and a partition then takes ``LANES/4`` events per cycle. Two lanes already use the four ports of the two banks, so 3 or 4 lanes add logic without throughput, and 1 lane would meet the partition's share of the input (one event per four cycles) with no margin. The design keeps 2.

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

Each bank has a queue of four updates, which takes up to two updates per cycle from the lanes and issues one per cycle from its head. A bank is one two-port memory. Port A reads the accumulator in the issue cycle, the read data is registered at the macro pins in the next cycle, and in the cycle after that the sum is formed and written on port B, two cycles after the read. The add, the forwarding select and the write-data select share that one cycle. An update whose address matches one of the two writes made in the cycles before its own takes the newer of those sums instead of the memory's stale word, and the address compare is made a cycle ahead. The memory does not handle a read and a write of one word in the same cycle. Such a read is therefore not issued, and the forwarding path supplies the value. Two updates to one accumulator, from one event or from several, are both added in either order.

Intensity sums
~~~~~~~~~~~~~~

A partition keeps its 16 intensity sums of 32 bits in flip-flops. When an event's record leaves the record queue, its count and its ring are registered and added to that ring's sum by one shared adder. Each sum is on a clock gate of its own and is clocked only when it changes. Accumulators and intensity sums wrap.

Partition readout
~~~~~~~~~~~~~~~~~

A partition that takes a marker from its buffer finishes its updates in flight and raises ``dump_ready``. The collector then starts each phase with ``dump_start`` and ``dump_phase``. In phases 0 and 1 (rings 0 to 7, then 8 to 15) the partition reads one word of each bank per cycle at the same address ``{ring, k}`` on port A and writes zero to it on port B two cycles later. The two words hold bins 2k and 2k+1, and the even bin is in bank ``k[0] ^ k[1]``. The partition swaps the two halves where that bank is 1, and ``res_data`` then carries the even bin in bits 31:0, as the result stream does. Phase 2 sends the 16 intensity sums, two per cycle, and clears them. In each phase ``res_valid`` rises ``RES_LATENCY`` (5) cycles after ``dump_start``. At the end of phase 2 the partition lowers ``dump_ready`` and takes events again.

Control and reduction chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two register chains run west to east along the strip, one stage under each partition.

The control chain (``u_control_stage0`` to ``u_control_stage3``) carries the readout start and phase, the configuration writes and the BIST bus. Each stage registers them and feeds the partition above it and the next stage, so ``u_partitionN`` sees them N + 1 cycles after their source. The collector at the east end takes the BIST bus from the last stage. Each stage also registers its partition's ``dump_ready`` on the way back.

The reduction chain (``u_reduction0`` to ``u_reduction3``) adds the partitions' readout words. Each stage registers its partition's word at the strip and adds it to the running sum from the west in the next cycle, the two 32-bit halves separately, with wrap-around. Because each partition starts a cycle after its western neighbour, its word meets the running sum of the partitions west of it. The last stage feeds the collector, and one 64-bit bus runs along the strip in place of four. The first word of a phase reaches the collector 11 cycles after the collector issues ``dump_start``.

Collector
~~~~~~~~~

Each collector buffer is a 256 x 32 two-port memory that holds one half of the packet's sums (8 rings x 32 bins). ``u_buffer0`` takes phase 0 (beats 1 to 128) and ``u_buffer1`` phase 1 (beats 129 to 256). During collection both ports write, which stores the two sums of a beat in one cycle, and during the drain both ports read, which gives one 64-bit beat per cycle. The read data is registered at the macro pins. The reduced intensity sums are shifted into eight 64-bit registers during phase 2 and out as beats 257 to 264, with ``res_tlast`` on the last.

While one buffer drains, the other fills. Each phase starts only when its own store (buffer 0, buffer 1 or the intensity registers) has been sent completely for the previous period. Phase 2 therefore waits until the sink has accepted all eight intensity beats of the previous period. No beat is overwritten before it is sent, and under back-pressure the input stalls instead.

Beats leave through two port registers that are used in turn. ``res_tvalid``, ``res_tdata`` and ``res_tlast`` come from the register that a one-bit pointer selects, and a transfer flips the pointer and clears that register's valid flag. The registers are refilled in turn, from a queue of two entries or straight from the landed read data, and never from ``res_tready``. ``res_tready`` therefore drives only the pointer, the valid flags and the count of beats outstanding, a few flip-flops through a few gates, which keeps its path short against the 3.6 ns input budget. The collector issues a buffer read only while fewer than four beats are issued and not yet accepted, so every read that lands has a place, and the stream runs at one beat per cycle when ``res_tready`` stays high.

The collector registers the BIST bus once more at the east end and forms the March data background (``bist_pattern``) ahead of that register, so the BIST data pins of both buffers see only the register's buffer tree. A comparator on each buffer checks the port under test.

Packet header
~~~~~~~~~~~~~

Each packet starts with a header beat that carries the period number and the configuration set number (Interface, sections Result stream and Packet header). The collector drains a header store ahead of its three stores, so the drain order is header, buffer 0, buffer 1, intensity registers. A flag (``drain_body``) tells the header from the stores, which keep their numbers and encoding.

The header is taken when the readout of a period starts (``dump_start`` with phase 0). The previous header has been read by then, because it goes out ahead of buffer 0, and a readout starts only when buffer 0 is empty.

The period and set numbers are two 16-bit counters in the collector. They advance when the header beat lands in the result queue, so they hold still from the capture to the read, and the header beat is formed from them at the landing. The set number advances by one when a commit was applied at the marker that ended the period. The configuration logic shows this by its ``armed`` flag, which is set at the marker and cleared at the start of readout phase 0. The collector takes the flag on its ``set_advance`` port and samples it into ``header_advance`` at the readout start. A core reset and a BIST run (``flush``) clear both counters and the header flags, and ``cfg_rst_n`` does not reach them.

The header takes 37 flip-flops on ``core_clk`` with the core reset, all in the collector: the two counters, ``drain_body``, ``header_full``, ``header_advance``, ``flight_header`` and ``land_header``. ``armed`` lies in the configuration logic at the west half of the strip and the collector at its east end, so that path crosses the strip, as ``dump_start`` and ``dump_phase`` do the other way. The TAP's ``IDCODE`` has version 2 (``0x24D54001``) with this packet format.

The header was first laid out as ECO 1 on release 1.1's routed top, at commit 28bda3e, and ``runs/2026-12-22-eco1-layout.rst`` records that layout.

Register port, configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``cfg_clk`` and holds the staging registers for the center, the 15 thresholds and the period. A write of 1 to ``CONTROL`` and a read of ``STATUS`` are answered from the core, and are held off while the core is in reset (Interface, section Resets). They cross into ``core_clk`` by a four-phase request and acknowledge with two-flop synchronizers, and the handshake holds address and data stable while they cross. The port answers every other access itself. The register map and the handshake are given in Interface, section Register port.

A write of 1 to ``CONTROL`` is a commit. The port takes one transfer at a time, so the staging registers cannot change while the commit crosses, and the core copies them as static data into its pending set. The core holds a second, applied set, which it writes into the partitions. What happens next depends on the state of the input:

- After a core reset or a BIST run the input is closed. The first commit is applied at once. The core writes the applied set into all four partitions (17 writes on ``cfg_valid``, ``cfg_addr`` and ``cfg_data``) and loads the merge's period. It then opens the input and sets ``STATUS`` bit 1 (running).
- While running, the commit is held as pending (``STATUS`` bit 0). When the merge sends the next marker the pending set is applied and the merge counts the following period with the new period. The set is written into the partitions at the start of readout phase 0, while all four wait, which takes 17 cycles of the roughly 310. A second commit before that marker replaces the first, and a commit that arrives after the marker waits for the next one.

A period therefore runs with one complete set, the same in every partition and in the merge.

Test access port
~~~~~~~~~~~~~~~~

The TAP runs on ``tck``. Its controller, its 4-bit instruction register and its ``BYPASS`` and ``IDCODE`` registers follow IEEE 1149.1, and it has no boundary-scan register. Its instructions and data registers, and where it departs from the standard, are given in Interface, section Test access port. A BIST start (Update-DR of ``BIST_CTRL`` with 1) crosses into ``core_clk`` by a request and acknowledge handshake. The done flag is synchronized into ``tck``, and the other ``BIST_STATUS`` fields, which are static once done is set, are captured only while the synchronized flag is set and read 0 otherwise. ``trst_n`` resets the TAP alone. The TAP and its registers are not scanned, so the TAP stays usable in test.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all 18 macros at once. It broadcasts the operation, address and data background on a narrow bus, the ``bist_`` ports of each partition, which the control chain carries east to the collector. A comparator next to each macro (``mtc_bist_compare``) checks each read two cycles after it is issued and records a fail flag and the first failing address. These records return to the TAP as static signals after the run.

The controller raises ``bist_mode`` two cycles before ``BIST_EN`` rises and lowers it two cycles after ``BIST_EN`` falls. It keeps the memory enables low for at least a cycle on each side of every change of ``BIST_EN``, as the macro datasheet requires, because no timing arc checks that rule. While ``bist_mode`` is high the data path is stopped and the macros are driven from their BIST pins. When it falls, the memories are cleared as after a reset and the input stays closed until the next commit.

Pipeline and latency
--------------------

The latency target is 14 cycles from input acceptance to the event's last accumulator write, without contention. Cycle 0 is the cycle of the input handshake, and a stage in cycle n completes at the clock edge that ends it. The table follows an event with four history entries to ``u_partition0`` or ``u_partition3``. ``u_partition1`` and ``u_partition2`` have no second bus stage, so for them every stage from cycle 5 on comes one cycle earlier.

=======  =========================================================================
Cycle    Stage
=======  =========================================================================
0        Input handshake, the word enters the skid register
1        Merge select, merge output register
2        Distributor credit check, event bus register
3        Bus stage ``u_bus_stage1`` or ``u_bus_stage2``
4        Bus stage ``u_bus_stage0`` or ``u_bus_stage3``
5        Partition input buffer, head register
6        History read issued, classifier differences registered
7        History read data registered at the macro pins, squares registered
8        Lags formed, word forwarded and written back, thresholds compared,
         record mapped to banks, bins and products and queued
9        Lanes take entries 0 and 1, ring counted, reads issued for the first pair
10       First pair's read data registered at the macro pins, lanes take entries 2
         and 3, reads issued for the second pair
11       First pair added and written, second pair's read data registered
12       Second pair added and written
=======  =========================================================================

A bank queue that is empty issues the read of the first update that the lanes push into it in the same cycle, and queues the rest, so the table holds when entries 0 and 1 (the two newest) lie in different banks and so do entries 2 and 3. The latency simulation measures 12 cycles for such an event at ``u_partition0`` and ``u_partition3`` and 11 at the other two. Updates that fall in one bank are read one per cycle. Lags 1, 4, 5 and 8 (banks 0, 0, 1 and 1) end their last write in cycle 13 at the outer partitions. An event whose four updates all fall in one bank (lags 1, 4, 6 and 7 in bank 0, or 2, 3, 5 and 8 in bank 1) ends it in cycle 14, which meets the target with no cycle spare, and in cycle 13 at the inner partitions. The latency simulation runs every bank order of a lone event with one to four history entries at each partition and fails on any event over 14 cycles. An event that waits behind another event's updates, a hot pixel, a scrub, a full buffer or a stalled partition meets contention and can take longer.

Throughput
----------

The input takes one event per cycle when the pixels are spread evenly over the four partitions. Each partition then receives one event every four cycles and can take one every two, which is set by the two lanes and the four bank ports.

Bank conflicts cost cycles beyond that. An event whose updates fall ``n0`` in bank 0 and ``n1`` in bank 1 occupies the busier bank for ``max(n0, n1)`` cycles, so four updates in one bank take four cycles. An example is a pixel with earlier events at lags 1, 4, 6 and 7, which map to bins 0, 3, 5 and 6, all in bank 0. The bank queues let the next event's updates use the idle cycles of the other bank and spread the cost over successive events. For four lags drawn at random from 1 to 512, the busier bank averages 2.75 updates (estimate from the bin mapping alone).

A run of events on one hot pixel is limited by the scatter-add, not by the history, which issues one such event per cycle. Its rate is therefore the bank cost of its updates, about 2.5 to 2.75 cycles per event for typical runs and at most 4 cycles, when all four updates fall in one bank. In the bench's hot run the pixel is hit in all four streams in every frame, so each frame's four events give 4, 3, 2 and 1 updates at lag 1, all in bank 0, which is 2.5 cycles per event.

Scrubs also take history cycles ahead of events. A pixel hit once per frame, with its partition's input buffer full, runs at 3.00 cycles per event in the bench's hot run. There the history sets the rate, because each frame gives it one event and a scrub pair, and the event's updates at lags 1 to 4 take the scatter-add only two cycles. A long run of empty frames can leave 256 scrubs pending, which delay the next events by up to about 770 cycles.

At each period end the input stalls for the readout. With ``res_tready`` held high and no updates in flight the merge takes no word for about 310 cycles, counted from the RTL: 9 cycles for the marker to reach the partitions and ``dump_ready`` to return, 140 cycles for each of the two halves and 20 for the intensity phase, because a phase starts only when the last word of the previous one has reached the collector. Updates still in flight at the marker add their drain time. Under back-pressure each phase also waits for its store to be sent for the previous period, so the stall grows by as long as the sink holds off the previous period's packet after the marker. Nothing is lost. The top-level testbench measures the stall at the ports, as Interface, section Periods, defines it. With ``res_tready`` held high, its workload run measures 313 to 319 cycles at the four period ends that a frame follows, where each period carries 1,024 events and updates are still in flight at the marker. Its back-pressure run, with ``res_tready`` high in half of the cycles, measures 311 to 950 cycles at 12 period ends, and the longest follows a hold of 600 cycles on an intensity beat. Both come from ``signoff run signoff/mtc_top.toml --only bench`` on the bench and RTL of commit b0ac670.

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
Core out of reset               core to tck        Two-flop synchronizer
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

Scan uses muxed flip-flops in 16 chains. Each partition's flip-flops form four balanced segments. Chain i runs from ``scan_in[i]`` through top segment i into segment (i mod 4) of partition (i / 4), and from that segment's ``scan_out`` pin through top return segment 16 + i back to ``scan_out[i]``. Each top flip-flop belongs to one of these 32 runs that passes it, so the runs between the west edge and the partitions carry the top's flip-flops. A lockup latch closes each segment, which covers each partition crossing in both directions, and another sits wherever a segment changes clock, in either direction. The TAP and its registers are not scanned. Clock gates take ``scan_en`` on their test-enable pin, and the reset synchronizers pass the reset pin straight through while ``scan_mode`` is high, so the tester controls the resets.

A chain holds one quarter of a partition's flip-flops and one sixteenth of the top's. On the final databases a partition has 2,616 scan flip-flops in four segments of 654, and the top 3,571 in 16 segments of 223 or 224, so each chain holds 877 or 878 flip-flops, 0.1% apart against the 5% allowed (``runs/2026-12-21-release-1.0.rst``). One load of the longest chain at 25 MHz takes 35.1 us. The Test document gives the chains, lockup latches and checks in detail.

A BIST run applies the ten operations per word of March C- to the 256 words of every macro, with a solid and a checkerboard background, through port A and then port B. That is 10 x 256 x 2 x 2 = 10,240 cycles. With the steps of ``bist_mode`` and ``BIST_EN`` on each side and the wait for the comparators to settle, the controller takes 10,259 cycles from the start request to done, against the 50,000 allowed. The partitions then clear their memories (256 cycles) and return their credits before ``STATUS`` shows the core ready. A read of ``BIST_STATUS`` through the TAP takes about 170 ``tck`` cycles (8.5 us, about 1,160 core cycles), so the start handshake and the polling add up to that much to the measured figure, which is 10,835 cycles in the bench.

Floorplan and clock tree
------------------------

The four partitions sit in one row from west to east, with channels of at most 40 um, above the top's strip along the south edge. In each partition the four macros stand unrotated in one column along the west side, in two face-to-face pairs, with the logic that serves both memories of a pair in the band between them. The classifier, lanes, intensity sums and configuration registers fill the east region. All partition ports are on the south edge, with the clock pin at its middle.

The strip holds, from west to east, the TAP, register port, reset synchronizers and BIST controller, then the input registers, merge and distributor under the middle, the event bus, control and reduction stages under each partition, and the collector buffers at the east end. Events enter on the south edge under the merge and results leave on the east edge. The register port, TAP, scan ports, ``cfg_clk`` and ``tck`` are on the west edge near the strip, and ``core_clk`` is at the north end of the west edge.

Partitions route on Metal1 to Metal5 with their grid on Metal5 and TopMetal1. The top routes up to TopMetal1 and uses TopMetal2 for power only. Each supply net is fed at six TopMetal2 taps, three on the north edge and three on the south edge, and every tap's metal and pin run to the die's edge.

The clock trunk runs from the northwest pin down the west margin and along the strip to its middle. From there a balanced tree feeds the four partition clock pins and the strip's register groups. Because the partitions are identical, their internal insertion delays are equal, and the top's registers are clocked later by the same amount, to within the skew limit. Port budgets count from the mean clock arrival at the port registers, and the insertion delay does not use them up.

The Floorplan document gives the placement of the macros, pins and regions, the power grid and the clock tree in detail.

Budgets
-------

Partition outline
   The outline is 1.5 wide by 1 high at 54% utilization. Utilization counts cells and macros over the core area on the final database, without fill. The macros take 2 x 93,180.53 + 2 x 96,266.63 = 378,894 um2. The core is sized for the final cell area, which adds scan, clock tree, repair and hold cells to the synthesized area. The first outline took that area as 1.15 times the synthesized area. It is now taken as 1.35 times the synthesized area, the growth that the flow measured on the partition with scan, clock tree and hold repair, and the die is 1,423.20 x 948.80 um with a core of 1,413.60 x 941.22 um. The Floorplan document gives the derivation.

Die
   The row of partitions and channels, with the west margin for the clock trunk and the east margin, sets the width. A partition and the strip under it set the height. The die is 5,881.92 x 1,262.52 um (Floorplan document, section Top die).

IR drop
   The limit is 2% per rail at 1.25 times the heavier of the sustained workload and an all-macro BIST run. Static drop scales with current, so this is 2% / 1.25 = 1.6% at the heavier workload's own power. The drops of the two levels add, so the top has 1.0% and the partition 0.6%. A first power run of both workloads decides which one sign-off uses.

Clock
   The insertion delay must stay at or below 5.1 ns. The first estimate is 1.6 ns of trunk, 0.9 ns of tree and 1.2 ns in a partition, 3.7 ns in all. The partition's own tree measures 1.34 to 1.67 ns at the slow corner on placement parasitics (run record Top placement and the partition's view). A first tree at the top, built by the flow's stock tree builder without a trunk of its own, reached the registers at about 6.2 to 6.4 ns (run record Top clock tree, first look), so the trunk is now built by script in the west margin. The skew across the partitions and the top must stay at or below 0.6 ns.

Hold buffers
   Hold buffers must stay under 10% of cell area. The macro inputs are the largest hold load, which the early macro clock eases.

Scan wiring
   Scan-only wiring must stay under 8% of the block's routed wirelength, counted flat: the top's scan wire plus four times the partition's, over the top's routed wire plus four times the partition's. Each level's own share is reported as its part and not judged, since the top holds the chains' long runs and none of the partitions' functional wire. The runs of the 16 chains to and from the west edge dominate, so each segment is ordered by placement to keep the rest short. Counted in full, with the scan-enable and ``scan_mode`` trees, the block measured 9.28% in release 1.0 (``runs/2026-12-21-release-1.0.rst``). Release 1.1 carries the top's flip-flops on each chain's way to its partition and back, puts the partitions' scan pins at their south-west corners, builds the scan-enable trees by script and places both levels again after stitching, and its candidate measures 8.10%, which stands in ``signoff/pending`` (``runs/2026-12-22-release-1.1-candidate.rst``).

Cells
   The requirements planned 16,000 instances per partition and 12,000 at the top. The synthesized and placed design is larger, and the planned size is corrected as below, with the function and ``LANES`` (2) kept. The corrected plan counts instances on the final database and is an estimate.

   ===================  ========  =============  =================  ===========  ============
   Level                Plan      Synthesis      Placed             Corrected    Sign-off
                                                                    plan         limit
   ===================  ========  =============  =================  ===========  ============
   ``mtc_partition``    16,000    16,774         19,726             20,000       32,000
   ``mtc_top``          12,000    15,578         17,454             18,000       24,000
   Block                76,000    82,674         96,358             98,000
   ===================  ========  =============  =================  ===========  ============

   Synthesis gives the synthesized cells that sign-off counts in release 1.0 (``runs/2026-12-21-release-1.0.rst``). The placed counts come from the runs at RTL commit 0830d91, before the pipeline changes that followed it and before scan (run records Partition placement, first full RTL, and Top clock tree, first look). The partition synthesizes close to the plan, and placement adds port and repair buffers. The clock tree and hold cells, which the placed counts do not yet hold, are allowed for in the corrected plan. The top's is its registers, 3,776 flip-flops at synthesis against about 2,500 planned:

   ========================================================================  ===========
   Registers of ``mtc_top``                                                  Flip-flops
   ========================================================================  ===========
   Core configuration (``u_config``): pending and applied sets, writes       843
   Collector: intensity registers (512), buffer read data, BIST registers    701
   Reduction chain, four stages of 130                                       520
   Register port and staging registers (``u_reg_port``)                      429
   Result queue: two port registers and two entries                          279
   Input skid registers, four of 59                                          236
   Control chain, four stages of 49                                          196
   TAP (on ``tck``)                                                          190
   Event bus stages                                                          128
   Merge, distributor, BIST controller and comparators, synchronizers        254
   Total                                                                     3,776
   ========================================================================  ===========

   The partition holds about 2,600 flip-flops at synthesis, as planned. Both levels stay well inside the sign-off's cell limits.

Verification
------------

The self-checking top-level testbench (``tb/``) drives ``mtc_top`` through its ports and checks every beat of the result stream against a model of its own, written from Interface. The reference model ``model/mtc_model.py`` computes the expected packets of the cross-check cases in ``tests/cases``, which ``model/make_cases.py`` generates. The bench runs are:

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
     - One pixel in all four streams for 64 frames, then a period of nearby pixels, then eight periods in which one pixel is hit once per frame, one pixel in each history memory of each partition. Fails any of the eight above 4.0 cycles per event.
   * - ``+test=bist``
     - Every instruction and the unused codes ``0000`` and ``0110``, with each register's length and capture value, and scans through the pause states. Then a BIST run with a TAP reset, a commit and a second start during it, and a checked period. Fails a run that takes longer than 10,259 cycles and one status scan.
   * - ``+test=bist_fault``
     - A BIST run with twelve stuck cells in ten macros, whose fail flags and first failing addresses must match March C-. Then traffic that backs up two partitions, a second run started in mid-period, and a third started while a commit applied at a marker waits for its readout behind a held packet, with checked periods after each.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, and accesses during and right after each reset, including a scan in the first ``tck`` cycle after ``trst_n`` rises and a BIST start during the core reset. Then a core reset that leaves stream 0 one frame ahead.
   * - ``+test=registers``
     - Register accesses, the first commit, and commits in mid-period, close to a marker and with a new period length.
   * - ``+test=backpressure``
     - ``res_tready`` throttled at random with short periods, and a long stall on the first intensity beat.
   * - ``+test=wrap``
     - Pixels silent across a stamp wrap, and lags of 512 and 513 on a partition that a hot pixel backs up while empty frames run ahead.
   * - ``+test=alternate``
     - Pixels hit every second frame. Reports its rate.
   * - ``+test=vectors``
     - The cross-check cases in ``tests/cases``, with the model's expected beats.
   * - ``+test=header``
     - Periods of two frames with holds on header beats, commits taken on either side of a marker, a commit raced against a marker until both outcomes are seen, and a BIST run between packets, each checked against the headers around it.

The bench prints these figures, and the top's limits hold them. The measured column comes from the bench checks of both sign-off runs of release 1.0 and the latency from ``tests/latency/run.sh`` in the same run (``runs/2026-12-21-release-1.0.rst``, RTL of commit dfcbcb5). The bench of commit b0ac670 also prints ``readout_stall_cycles_min`` and ``_max`` (``runs/2026-12-21-readout-stall.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - Figure line
     - Measured over
     - Limit
     - Measured
   * - ``FIGURE event_rate_permille N``
     - Events accepted per 1,000 cycles between period ends, with all four streams offering events on evenly spread pixels, in frames of 128 events that each stream ends on an event
     - at least 990
     - 1000
   * - ``FIGURE partition_cycles_per_event N``
     - Cycles per event with every event sent to one partition, on distinct pixels that are each hit in every frame
     - at most 2.0
     - 2.00
   * - ``FIGURE hot_pixel_cycles_per_event N``
     - Cycles per event on a run of events on one pixel
     - at most 4.0
     - 2.50
   * - ``FIGURE bist_cycles N``
     - Core cycles from the BIST start to the first status read that shows done
     - at most 50,000
     - 10,835
   * - ``FIGURE alternate_rate_permille N``
     - Events accepted per 1,000 cycles with pixels hit every second frame
     - none
     - 1000
   * - ``FIGURE readout_stall_cycles_min N``, ``_max N``
     - Cycles of input stall at each period end, at the ports (Interface, section Periods), with ``res_tready`` high
     - none
     - 313, 319 (bench of commit b0ac670)
   * - ``FIGURE latency_cycles N``
     - Cycles from the input handshake to the last accumulator write, the worst lone event
     - at most 14
     - 14

Sign-off is the ``signoff`` command, run on ``signoff/mtc_partition.toml`` and on ``signoff/mtc_top.toml``. The project's own checks are described in Project checks and in Test.

Status
------

RTL freeze. The RTL was frozen at commit dfcbcb5 (the history update's one-hot source selects), and releases 1.0 and 1.1 were routed, taken through the flow's ECO stage and judged by sign-off on that RTL. A change to ``rtl/`` after the freeze needs a reason from a report, a review or a failing test, named in its commit. Three have been made: the packet header (commit 57eb987), the reset crossings into the core (815bcbc) and the accumulator bank's bypass (5611042), which changes the partition. Together they reach both levels, so the next layout is a new run of both levels from ``rtl/``.

The frozen outlines, from the routed databases (``runs/2026-12-21-partition-signoff-4.rst`` and ``runs/2026-12-21-top-signoff.rst``):

- Partition ``mtc_partition``: die 1,423.20 x 948.80 um (1,350,332 um2), core 1,413.60 x 941.22 um (1,330,509 um2), 54.0% utilization on the final database (339,659 um2 of cells and 378,894 um2 of memories).
- Top ``mtc_top``: die 5,881.92 x 1,262.52 um (7,426,042 um2), the four partitions in one row over a strip of 302.40 um (Floorplan, section Top die).

Sign-off. Both levels pass ``signoff`` at these outlines in release 1.0, a ``make signoff`` from a clean clone of commit 1c16ff9 (``runs/2026-12-21-release-1.0.rst``): the partition with 29 checks at 54.4% utilization, and the top with 30 checks, DRC included. The project's own checks pass except the scan-only wiring counted in full, which stands in ``signoff/pending``, so the design is not signed off. The scan wiring was rebuilt for release 1.1 on the same RTL and outlines. Release 1.1, a ``make signoff --release`` from a clean clone of commit 6214846 (``runs/2026-12-22-release-1.1.rst``), passes ``signoff`` at the partition with 30 checks at 54.5% utilization and at the top with 31 checks, DRC, lock and record included, and the scan-only wiring of the block is 8.10% against 8%, the one miss left.

The run table ``runs/runs.csv`` and its records hold the figures of each run. Figures taken on placement or global-route parasitics there are estimates.