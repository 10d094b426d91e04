Interface
=========

This document gives what is seen at the ports and registers of ``mtc_top`` and of the hardened partition ``mtc_partition``. It is written to verify from. Every number that a testbench needs is given once, here. Constants named in capitals are those of ``rtl/mtc_pkg.sv``.

Top ports
---------

====================  =====  ======  ==========  ====================================================
Port                  Dir    Width   Clock       Function
====================  =====  ======  ==========  ====================================================
``core_clk``          in     1       none        Core clock, 7.30 ns
``core_rst_n``        in     1       async       Core reset, active low
``cfg_clk``           in     1       none        Register port clock, 20 ns
``cfg_rst_n``         in     1       async       Register port reset, active low
``tck``               in     1       none        Test clock, 50 ns
``trst_n``            in     1       async       Test reset, active low
``evN_valid``         in     1       core_clk    Event stream N valid (N = 0 to 3)
``evN_ready``         out    1       core_clk    Event stream N ready
``evN_data``          in     32      core_clk    Event stream N word
``res_tvalid``        out    1       core_clk    Result stream valid
``res_tready``        in     1       core_clk    Result stream ready
``res_tdata``         out    64      core_clk    Result stream data, two sums per beat
``res_tlast``         out    1       core_clk    Last beat of a period's packet
``reg_req``           in     1       cfg_clk     Register request
``reg_write``         in     1       cfg_clk     1 for a write, 0 for a read
``reg_addr``          in     16      cfg_clk     Byte address
``reg_wdata``         in     32      cfg_clk     Write data
``reg_ack``           out    1       cfg_clk     Register acknowledge
``reg_rdata``         out    32      cfg_clk     Read data, valid while ``reg_ack`` is high
``tms``               in     1       tck         Test mode select
``tdi``               in     1       tck         Test data in
``tdo``               out    1       tck         Test data out, changes on the falling edge of ``tck``
``scan_en``           in     1       none        Scan shift enable
``scan_mode``         in     1       none        Scan test mode
``scan_in``           in     16      none        Scan chain inputs
``scan_out``          out    16      none        Scan chain outputs
====================  =====  ======  ==========  ====================================================

``scan_en`` and ``scan_mode`` are held low in every mode but ``shift`` and ``capture``, and ``scan_in`` is held static outside ``shift``. ``trst_n`` is held low in ``func`` mode.

Event input
-----------

Each of the four streams is a valid/ready interface. A word is transferred on a rising edge of ``core_clk`` at which both ``evN_valid`` and ``evN_ready`` are high. The source holds the word and ``evN_valid`` until the transfer.

============  =============================================================
Bits          Field
============  =============================================================
13:0          Frame stamp, counting frames modulo 16,384
24:14         Pixel address: column in bits 19:14 (0 to 63), row in bits 24:20 (0 to 31)
26:25         Count of photons, 0 to 3
27            End of frame
31:28         Ignored
============  =============================================================

Within one frame a stream carries its words in rising pixel order (a pixel may repeat), all with the frame's stamp, and ends the frame with exactly one word that has bit 27 set. Each frame's stamp is that of the previous frame plus 1 (modulo 16,384), and the four streams stay within 8,191 frames of each other. A word with count 0 carries no photon, and its pixel field is ignored. It is normally the end-of-frame word of a stream that had no event in the frame, but a stream may also end a frame with a count-0 end-of-frame word after its events. A count-0 word without bit 27 is discarded.

Merge
~~~~~

The merge passes on the events of one frame in rising pixel order. Events on one pixel in several streams go in rising stream number. It moves to the next frame only when every stream has ended the current one. In each cycle it takes at most one event, together with every no-photon word at a stream head, so an empty frame takes one cycle and evenly spread traffic runs at one event per cycle. A frame whose last end-of-frame word carries no photon takes one cycle more than its events, as an empty frame does. A count-0 word without bit 27 takes a cycle of its own, and no event is taken while a stream that has not ended the frame offers no word.

After the input opens (see Configuration), and again after every core reset and BIST run, the streams are aligned before any event is used:

1. Each stream discards its words up to and including its first end-of-frame word.
2. Once all four streams offer a word, any stream whose head stamp is older than the newest head stamp discards its words through its next end-of-frame word. Every head word counts here, whatever its count. A stamp ``a`` is older than ``b`` when ``(b - a) mod 16384`` lies in 1 to 8,191. This step repeats until all four heads carry the same stamp.

The first frame that all four streams then carry is the first frame of the first period. From there on the merge numbers frames itself, one per frame, starting from that frame's stamp, and the partitions see that number as the stamp. With stamps that step by 1 the two are equal.

Periods
~~~~~~~

The merge counts frames against the accumulation period ``PERIOD`` (frames). After the end-of-frame words of the last frame of a period it sends a period marker to all four partitions. It then takes no further word until the readout of that period has finished in all four partitions. The input stall at a period end is therefore the readout time, which grows under back-pressure (see Result stream). Each stream's input register in front of the merge holds two words, so a stream may still transfer up to two words after the period's last end-of-frame word, and then none until that readout has finished. At the ports the stall of a period end is the longest run of cycles in which at least one stream offers a word and no stream transfers one, counted from the cycle after the period's last end-of-frame word is transferred to the end of the next frame. A cycle in which no stream offers a word neither counts nor ends the run.

With ``res_tready`` held high the stall at the ports is 310 cycles, counted from the RTL, plus the drain of the events and updates still ahead of the marker in the partitions. That drain takes up to about 50 cycles when bank conflicts slow those events. Scrubs take slots ahead of events (see Scrub), so a backlog of 256 scrubs after a long run of empty frames can hold such an event back by up to 768 cycles more, for a stall of about 1,100 cycles. The top-level testbench measures 313 to 319 cycles with ``res_tready`` held high (``+test=workload``) and 311 to 950 cycles with ``res_tready`` high in half of the cycles (``+test=backpressure``), in ``signoff run signoff/mtc_top.toml --only bench`` on the bench and RTL of commit b0ac670.

Processing
----------

Each event (stamp ``s``, pixel ``p``, count ``c`` from 1 to 3) is processed as follows.

Ring
    The pixel center in quarter pixels is ``x = 4*column + 2`` and ``y = 4*row + 2``. With the center ``(CX, CY)`` (signed, quarter pixels), the squared radius is ``r2 = (x - CX)^2 + (y - CY)^2``, which fits in 24 bits. The ring is the number of thresholds ``THRESHOLDk`` (k = 1 to 15) for which ``r2 >= THRESHOLDk``, so 0 to 15. The thresholds need not be in order.

Intensity
    ``c`` is added to the ring's intensity sum.

Correlation
    Pixel ``p`` keeps its last four events (stamp and count), newest first. For each kept entry (``s'``, ``c'``) the lag is ``L = s - s'``, counted in true frames. An entry with ``L`` from 1 to 512 adds ``c * c'`` to the accumulator (ring, bin). An entry with ``L = 0`` (the same pixel twice in one frame) or ``L > 512`` adds nothing. The event then becomes the pixel's newest entry, and the oldest of four is dropped.

Bins
    With ``m = L - 1``, the bin is ``m`` for ``m`` below 8. Above that, with ``j = floor(log2(m)) - 2`` (1 to 6), the bin is ``4*j + (m >> j)``. The bins are therefore 8 of width 1 (lags 1 to 8), then four each of width 2, 4, 8, 16, 32 and 64, and bin 31 ends at lag 512.

Sums
    Accumulators and intensity sums are 32 bits and wrap. Each period starts them at zero.

The ring is always that of the current event under the configuration in force, so an entry from before a commit still pairs with it. The history is not cleared at a period end, so lags reach back into the previous period. It is cleared by a core reset and by a BIST run. Stamps wrap at 16,384 frames, but an entry older than 512 frames never contributes, however long the pixel has been silent.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===================================================  ==================================================================
Case                                                 Outcome
===================================================  ==================================================================
Two updates to one accumulator, from one event or    Both are added. The order is free.
from several
Several events on one pixel, back to back            Each sees the entries of those before it, in merge order.
An event and the stamp-wrap scrub on one history     The order is free. The scrub empties only entries that no waiting
word                                                 or later event can use.
A register write and a period marker                 Staging registers take effect only through a commit (a write of 1
                                                     to ``CONTROL``), see below.
A commit and a period marker                         The new set applies from the period after that marker if the
                                                     commit is taken first, else from the period after the next one.
                                                     Either way it applies at the same event in every partition, and
                                                     the header's set number shows which (see Packet header).
A readout and back-pressure                          No beat is lost or repeated. The input stalls instead.
===================================================  ==================================================================

Result stream
-------------

The result stream is an AXI4-Stream source without ``TKEEP`` or ``TSTRB``. A beat is transferred when ``res_tvalid`` and ``res_tready`` are high at a rising edge of ``core_clk``. Once ``res_tvalid`` is high it stays high, with the beat unchanged, until the transfer, except when a core reset or a BIST run starts.

Each period gives one packet of 265 beats: a header, then the sums of all four partitions added together. In the table ``s = b - 1`` is the number of the sum beat.

=============  ===============================================  ============================
Beats          ``res_tdata[31:0]``                              ``res_tdata[63:32]``
=============  ===============================================  ============================
0              Header: bits 15:0 period number, bits 31:16      0
               configuration set number
1 to 128       Ring ``s/16``, bin ``2*(s%16)``                  Ring ``s/16``, bin ``2*(s%16)+1``
129 to 256     Ring ``8 + (s-128)/16``, bin ``2*(s%16)``        The same ring, next bin
257 to 264     Intensity of ring ``2*(s-256)``                  Intensity of ring ``2*(s-256)+1``
=============  ===============================================  ============================

``res_tlast`` is high on beat 264 only.

Release 1.1 (commit 6214846) sends packets of 264 beats without the header, so its beat ``b`` is beat ``b + 1`` here, and its ``res_tlast`` is on beat 263.

Packet header
~~~~~~~~~~~~~

The header tells the receiver which period a packet belongs to and which configuration set it was summed under. Both numbers are 16 bits and wrap from 65,535 to 0.

- The period number is 0 in the first packet after the input opens and one more in each packet after it. A gap in the numbers can only come from a core reset or a BIST run, which restart them.
- The configuration set number is 0 for the set loaded by the commit that opens the input. It is one more for each commit applied at a period marker after that, so it counts the commits applied since the input opened. A packet carries the number of the set that was in force during its whole period.
- Bits 63:32 are 0.

A commit taken while running applies at the next period marker or at the one after it, depending on whether the core takes it before that marker (see Where requests meet). The packet of the period that ends at that marker carries the old number in either case. If the commit was taken first, the next packet carries the old number plus one. If the marker came first, the next packet carries the old number, and the packet after it carries the old number plus one. Several commits taken between two markers are one applied set and count once.

==========================================  ===================================================================
Event                                       Header afterwards
==========================================  ===================================================================
``core_rst_n`` alone, in mid-traffic        The packet in progress is lost. The first packet after the next
                                            commit has period number 0 and set number 0.
``cfg_rst_n`` alone, in mid-traffic         No effect. The numbers go on counting. A commit already taken by the
                                            core is applied and counted.
A BIST run between packets                  As after a core reset. The first packet after the next commit has
                                            period number 0 and set number 0.
Back-pressure on the header beat            The header is held unchanged with ``res_tvalid`` high until it is
                                            transferred, as for any other beat.
==========================================  ===================================================================

The header of a packet is formed when the readout of its period starts, and it is sent ahead of the first sum beat. When ``res_tready`` is held high, it leaves while ring 0 to 7 are still collected, so it adds no cycle to the readout. Under back-pressure the stream carries one more beat per period, so the input stall at a period end can be longer by up to the time of one beat.

The readout runs in three phases that follow from the two collector buffers (one per half) and the one set of intensity registers. Phase 0 collects rings 0 to 7 into buffer 0, phase 1 rings 8 to 15 into buffer 1, and phase 2 the intensity sums. Each phase starts only when its own store has been completely sent for the previous period. The partitions take no event from the period marker until phase 2 ends, which takes the time given in Periods when ``res_tready`` is held high. With back-pressure it takes longer, and nothing is overwritten before it is sent.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``. ``reg_ack`` falls after ``reg_req`` has fallen, and the master must see ``reg_ack`` low before it raises ``reg_req`` again. ``reg_rdata`` is valid while ``reg_ack`` is high and zero otherwise. Registers in the ``cfg_clk`` domain acknowledge within 3 cycles. ``CONTROL`` and ``STATUS`` cross into the core and acknowledge within 16 ``cfg_clk`` cycles while the core is out of reset (see Resets).

==========  =============  ======  ======  =======================================================
Address     Name           Bits    Reset   Function
==========  =============  ======  ======  =======================================================
``0x0000``  CENTER_X       11:0    0       Beam center column, signed, quarter pixels (staging)
``0x0004``  CENTER_Y       11:0    0       Beam center row, signed, quarter pixels (staging)
``0x0008``  PERIOD         15:0    1       Frames per period, 0 meaning 65,536 (staging)
``0x000C``  CONTROL        0       --      Write 1 to commit the staging registers. Reads 0
``0x0010``  STATUS         2:0     0       Bit 0 commit pending, bit 1 running, bit 2 core ready.
                                           Read-only. A write is acknowledged and has no effect
``0x0040``  THRESHOLD1     23:0    0       Ring threshold 1 on ``r2`` (staging)
``...``     ...            23:0    0       Threshold k at ``0x0040 + 4*(k-1)``
``0x0078``  THRESHOLD15    23:0    0       Ring threshold 15 (staging)
==========  =============  ======  ======  =======================================================

Writes to unused bits are ignored and they read 0. Bit 11 is the sign of a center coordinate. An access to any other address is acknowledged, a read returns 0 and a write has no effect.

Configuration
~~~~~~~~~~~~~

The staging registers are only written and read back. Writing 1 to ``CONTROL`` takes a copy of all of them into the core (a commit). Writing 0 has no effect.

- After a core reset or a BIST run the input is closed (``evN_ready`` low). The first commit loads the center, thresholds and period into every partition and the merge, and then opens the input. ``STATUS`` bit 1 (running) is then set.
- While running, a commit is held (``STATUS`` bit 0) and applied at the next period marker, so the whole of the next period uses the new set, in every partition and in the merge. A second commit before that replaces the first.

A commit during the memory clear after a reset is taken and opens the input once the clear is done. Several commits during the clear count as one. The last one's set opens the input, with set number 0. A commit during the clear after a BIST run is taken, as after a reset. A commit during a BIST run is acknowledged and has no effect. A commit copies the staging registers as they are when the core takes it, so the register port must not be reset during a commit.

``STATUS`` bit 0 is set from a commit until its set is applied, which is at the next period marker while running. For the commit that opens the input, it stays set until the input opens. Bit 2 (core ready) is set once the core is out of reset, the memory clear has ended, every partition has begun to return its credits and no BIST run is active. After a core reset it is set within 262 core cycles after ``core_rst_n`` rises.

Resets
------

Each reset is asserted asynchronously and released through two flip-flops of its own clock. No port accepts a transfer while the logic behind it is in reset.

==============  ============================================================================================
Reset           Effect when asserted alone
==============  ============================================================================================
``core_rst_n``  All core state is lost: events in flight, sums, the history, a commit, the readout in progress
                and the BIST results. ``evN_ready`` and ``res_tvalid`` fall at once. After release the memories
                are cleared (256 cycles), and the input stays closed until the next commit. The staging registers
                keep their values, so a single write of ``CONTROL`` restarts the block. A ``CONTROL`` write or
                ``STATUS`` read is held off (``reg_ack`` low) while the core is in reset and completes once it is
                out of reset. A commit so held, or one that a core reset met before its ``reg_ack``, is taken
                after the release and opens the input once the clear is done. A commit acknowledged before the
                reset is lost with the core state.
``cfg_rst_n``   The staging registers return to their reset values and ``reg_ack`` stays low. The core keeps
                running with the set it has. A request that is in progress is abandoned. A commit already taken
                by the core is applied.
``trst_n``      The TAP enters Test-Logic-Reset with ``IDCODE`` selected. A BIST run in progress continues and
                its results can be read once the TAP is out of reset. The TAP follows ``tms`` from the third
                rising edge of ``tck`` after ``trst_n`` rises. Hold ``tms`` high for the first two.
==============  ============================================================================================

The event inputs hold off an access in the first cycle after a core reset's release until the synchronizer releases the logic (two cycles), and the register port does the same after ``cfg_rst_n``. The access then completes normally.

Test access port
----------------

The TAP controller, the 4-bit instruction register and the ``BYPASS`` and ``IDCODE`` registers follow IEEE 1149.1. Capture-IR loads ``0001``, Update-IR makes the shifted code the instruction, and Test-Logic-Reset selects ``IDCODE``. Each instruction selects one data register, as listed below. Data is shifted in and out least significant bit first, so a register of length n returns at ``tdo`` the bit that entered at ``tdi`` n shifts earlier. The block has no boundary-scan register and so no ``SAMPLE``, ``PRELOAD`` or ``EXTEST`` instruction, and it drives ``tdo`` to 0 outside Shift-IR and Shift-DR, where the standard puts it in high impedance.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 30 28

   * - Instruction
     - Code
     - Length
     - Capture-DR loads
     - Update-DR
   * - ``IDCODE``
     - ``0001``
     - 32
     - ``0x24D54001``: version 2, part ``0x4D54``, manufacturer field 0 (release 1.1 reads ``0x14D54001``, version 1)
     - No effect
   * - ``BIST_CTRL``
     - ``0010``
     - 1
     - 0
     - With 1 in the register, starts a BIST run. With 0, no effect
   * - ``BIST_STATUS``
     - ``0011``
     - 164
     - The status below
     - No effect
   * - ``BYPASS``
     - ``1111``
     - 1
     - 0
     - No effect
   * - Unused
     - ``0000``, ``0100`` to ``1110``
     - 1
     - 0
     - No effect. These codes act as ``BYPASS``

A start crosses into ``core_clk`` by a handshake. A start while a run is active is dropped, and so is a start while the core is in reset. A start whose Update-DR state is entered within five ``core_clk`` cycles after ``core_rst_n`` rises may be dropped. A dropped start is not kept for later.

``BIST_STATUS``:

==============  ===========================================================
Bits            Field
==============  ===========================================================
0               Done: the last run has finished
1               Pass: done, and no macro failed
2 + 9m          Macro ``m`` failed
10:3 + 9m       First failing address of macro ``m``, 0 where it passed
==============  ===========================================================

Macros are numbered ``m = 4*N + k`` for ``u_partitionN`` with ``k`` = 0 for ``u_history0``, 1 for ``u_history1``, 2 for ``u_accum0`` and 3 for ``u_accum1``. Macro 16 is ``u_collector.u_buffer0`` and 17 is ``u_collector.u_buffer1``. Fields other than done read 0 until the first run has finished, and stay valid until the next run starts or the core is reset.

Memory BIST
~~~~~~~~~~~

A run applies March C- to all 18 macros at once: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0 down, read 0. It runs four passes: solid background through port A, solid through port B, checkerboard through port A and checkerboard through port B (solid means all ones for 1, and the checkerboard inverts bit ``i`` of address ``a`` where ``i + a`` is odd). A single-port macro runs the same operations in every pass. The final read-0 element runs upward. The controller runs 10,259 core cycles.

A run stops the data path, and traffic in flight is lost. The run starts, and ``evN_ready`` falls, within two ``tck`` cycles and five ``core_clk`` cycles after the TAP enters Update-DR. Start it with the input idle. At the end the memories are cleared, and the block is left as after a core reset but for the BIST results: the input stays closed until the next commit.

Partition ports
---------------

``mtc_partition`` is placed four times (``u_partition0`` to ``u_partition3``). Its ports are on its south edge.

=======================  =====  ======  ====================================================================
Port                     Dir    Width   Function
=======================  =====  ======  ====================================================================
``core_clk``             in     1       Core clock
``core_rst_n``           in     1       Core reset from the top's synchronizer, active low
``ev_valid``             in     1       Bus entry for this partition: an event or a period marker
``ev_marker``            in     1       With ``ev_valid``, the entry is a period marker
``ev_frame_end``         in     1       Frame-end strobe, seen by every partition
``ev_data``              in     32      Event word. With ``ev_frame_end``, bits 13:0 give the ending stamp
``ev_credit``            out    1       One pulse for each input buffer entry freed
``cfg_valid``            in     1       Configuration write
``cfg_addr``             in     5       0 center x, 1 center y, 2 to 16 thresholds 1 to 15
``cfg_data``             in     24      Write data (center in bits 11:0)
``dump_ready``           out    1       The partition holds a marker and all its updates are written
``dump_start``           in     1       Start a readout phase
``dump_phase``           in     2       With ``dump_start``: 0 rings 0 to 7, 1 rings 8 to 15, 2 intensity
``res_valid``            out    1       Readout word valid
``res_data``             out    64      Readout word, in the order of the result stream
``bist_mode``            in     1       A BIST run is active
``bist_en``              in     1       Drives the macros' BIST_EN pins
``bist_men``             in     1       Operation valid
``bist_wen``             in     1       Write (else read)
``bist_port_b``          in     1       The operation is on port B of the two-port macros
``bist_addr``            in     8       Address
``bist_value``           in     1       Data value of the March element
``bist_checker``         in     1       Checkerboard background
``bist_fail``            out    4       Per macro (k = 0 to 3): a read miscompared
``bist_fail_addr``       out    32      Per macro, bits ``8k+7:8k``: first failing address
``scan_en``              in     1       Scan shift enable
``scan_mode``            in     1       Scan test mode
``scan_in``              in     4       Scan segment inputs
``scan_out``             out    4       Scan segment outputs
=======================  =====  ======  ====================================================================

Event bus
~~~~~~~~~

Every bus input passes at most a two-way select before its first register at the partition's edge. An event entry takes one input buffer place of ``INPUT_BUFFER_DEPTH``, and so does a marker. The distributor keeps one credit counter for each partition, which starts at 0. After every reset and BIST run, once its memories are cleared, the partition returns ``INPUT_BUFFER_DEPTH`` credits, one pulse a cycle. It then returns one credit for each entry that leaves its buffer. The distributor sends an entry only against a credit, and a marker only when all four partitions have one.

``ev_frame_end`` takes no buffer place and may come with an entry or alone. ``ev_data[13:0]`` then holds the ending stamp whatever the entry. ``ev_data[31:27]`` is always 0 on the bus. The partition's current frame is the ending stamp plus 1.

Scrub
~~~~~

Each frame-end strobe adds one pending scrub, up to 256. A pending scrub reads the next word of each history memory, empties in place every entry whose lag exceeds 512, and writes it back. The lag is taken against the stamp of the oldest event in the input buffer, or the current frame when the buffer holds no event. Scrubs take slots ahead of events and also run while the partition waits for a readout, so every word is visited well within the 15,872 frames after which a stamp could alias.

Readout
~~~~~~~

A partition that takes a marker from its buffer finishes its updates and raises ``dump_ready``. The collector starts each phase with ``dump_start`` and ``dump_phase``, which reach partition k one cycle after partition k-1. It starts a phase only after the last word of the previous phase has arrived. ``res_valid`` rises exactly ``RES_LATENCY`` cycles after ``dump_start`` and stays high for 128 cycles (phases 0 and 1) or 8 cycles (phase 2). Each word is one beat of the result stream, from this partition alone. The accumulators and intensity sums read are set to zero. At the end of phase 2 the partition lowers ``dump_ready`` and takes events again.

Configuration writes arrive only while the partition is idle after reset or waits in a readout, and take effect within two cycles.

Memory BIST
~~~~~~~~~~~

While ``bist_mode`` is high the partition takes no event and drives its macros' BIST pins from the registered ``bist_`` inputs, with ``A_BIST_EN`` and ``B_BIST_EN`` equal to ``bist_en``. The controller raises ``bist_mode`` at least two cycles before ``bist_en`` and lowers it at least two cycles after ``bist_en`` falls, and it keeps ``bist_men`` low for a cycle on each side of a change of ``bist_en``. The partition holds its functional memory enables low while ``bist_mode`` is high. The write data and the expected read data are ``bist_pattern(bist_addr, bist_value, bist_checker)`` of ``mtc_pkg``, cut to the macro's width. A read at address ``a`` is compared with the expected word two cycles later. The first miscompare of each macro sets its ``bist_fail`` bit and records ``a``. The records are cleared when ``bist_mode`` rises and are held after it falls. When ``bist_mode`` falls, the partition clears its memories and state as after a reset, and then returns its credits.
