Design review
=============

The plan was reviewed by working concrete cases through it, and each fault that was shown is listed below with its fix and the run that covers it. The first nine rows come from that review and the last five from a later reading of the plan. Bench runs are named by their ``+test`` argument (see Specification, section Verification), and scripts by their path. Project checks and Test describe the scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 9 36 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - History aliasing after a stamp wrap. A pixel hit at frame 100 and again at frame 16,487 (stamp 103) shows a lag of 3 instead of 16,387, and at sparse rates such false short-lag pairs outnumber the true ones.
     - High
     - The event bus carries a frame-end strobe to every partition, and a scrub empties each history entry with a lag over 512, one word per memory per frame end. A sweep takes 256 scrubs, far inside the 15,872 frames allowed.
     - ``+test=wrap``, ``+test=vectors`` (case ``wrap``)
   * - Memories not cleared after reset or BIST. After March C- every accumulator holds the checkerboard word and every history word shows four false entries, so the first period's sums are wrong. After power-up the contents are random.
     - High
     - After every release of ``core_rst_n`` and at the end of every BIST run, each partition writes zeros to its four memories (256 cycles) and clears its intensity sums before any credit is returned. The collector's buffers need no clear, because each phase writes every word before it is read. The enables are held low for a cycle on each side of a ``BIST_EN`` change.
     - ``+test=resets``, ``+test=bist``, ``+test=bist_fault``
   * - Accumulator bank conflicts. With the bank chosen by ``bin[0]``, a pixel hit every second frame puts lags 2, 4, 6 and 8 in one bank, so the event takes four cycles. Evenly spread traffic of this kind then falls well below the input rate of 990 per 1,000 cycles.
     - High
     - The bank is ``bin[0] ^ bin[1] ^ bin[2]``, which puts those lags in banks 1, 0, 0 and 1. The lanes pass two updates per cycle into a queue of four in front of each bank, and each bank takes one per cycle, so the next event's updates fill the slots that the current event leaves free. The remaining cost is stated in the specification.
     - ``+test=partition``, ``+test=workload``, ``+test=alternate``, ``+test=hot``, ``tests/latency/run.sh``
   * - No readout path for the intensity sums. The two readout halves fill both collector buffers, so the per-ring intensity sums have no address, no beat and no clear.
     - Medium
     - A third readout phase of eight cycles sends the sums down the reduction chain and clears them. The collector holds the reduced sums in flip-flops and sends them as eight more beats, the last with ``res_tlast``.
     - ``+test=workload`` (every beat compared with the model), ``+test=vectors``
   * - A readout overwriting an undrained buffer. With ``res_tready`` low for 200 cycles and a short next period, the next readout's second half overwrites words of ``u_buffer1`` before they are sent.
     - Medium
     - Each half starts only when its own buffer has been sent completely. The longer stall under back-pressure is stated in the specification.
     - ``+test=backpressure``
   * - Configuration reaching the partitions at different events. Rewriting the thresholds takes about 2.3 us of handshakes, during which events are classified against a half-written set, and a partition that is behind uses the new set for events that an idle one classified with the old set.
     - Medium
     - The center, thresholds and period are written into staging registers, which are loaded into every partition and the merge at a period marker.
     - ``+test=registers``
   * - Lockup latches in one direction only. A top segment that passes from ``cfg_clk`` flip-flops to ``core_clk`` flip-flops fails hold in shift by about 2.8 ns at the slow corner, because the ``core_clk`` branch arrives about 3 ns later.
     - Medium
     - A lockup latch sits at every change of clock, in either direction, and at every partition crossing.
     - ``signoff`` timing, shift-mode hold at both levels, ``scripts/flat_timing`` (shift-mode hold across the partition boundaries), ``scripts/scan_shift``, ``scripts/check_scan``
   * - Outline sized from synthesis. At 270,000 um2 of cells the 54% core is 1.20 mm2, but the hold cells on the macro inputs and the clock tree raise the final utilization to about 55.0%, and to about 56.2% at the hold-cell limit (estimates).
     - Medium
     - The core is sized for the final cell area, at 1.15 times the synthesized area for the first floorplan and from the growth measured on the first routed run after that. The outline joins the limits at RTL freeze.
     - ``scripts/check_utilization`` on the final partition, ``scripts/check_floorplan`` on the placed partition, ``scripts/check_hold_buffers``, ``signoff`` placement areas
   * - Result-port budget against insertion delay. Taking the 3.6 ns output delay from the clock pin leaves negative slack with 3.7 ns of insertion delay.
     - None
     - No change. The port budgets count from the mean clock arrival at the port registers, which is how sign-off times them, so the insertion delay does not consume them. The integration notes give the insertion delay for the chip's clock tree.
     - ``signoff`` port budgets (sdc) and slack, every mode, top level, ``scripts/flat_timing``, ``scripts/clock_tree``
   * - Unsent intensity sums overwritten. When the sink stalls on the intensity beats, the next period's third phase overwrites the collector's intensity registers before all eight beats have been sent.
     - Medium
     - Phase 2 waits until the sink has accepted all eight intensity beats of the previous period.
     - ``+test=backpressure`` (a long stall on the first intensity beat)
   * - The history scrub running ahead of queued events. Taking the lag against the current frame while older events still wait in the input buffer, or while the merge runs on past a marker, empties entries that those events still need.
     - Medium
     - The scrub takes its lag against the oldest event in the input buffer, or against the current frame when none waits. The merge takes no word after a marker until the readout has finished.
     - ``+test=wrap``
   * - Streams one frame apart after a core reset. A reset in mid-traffic leaves the sources at different points, and the merge then pairs frame f of one stream with frame f+1 of another for good.
     - High
     - After every reset and BIST run each stream discards its words through its first end-of-frame word, and streams with an older stamp discard whole frames until all four heads agree.
     - ``+test=resets`` (a core reset that leaves one stream a frame ahead), ``+test=vectors`` (case ``wrap``, whose stream 3 starts a frame ahead)
   * - A period with a partial or mixed configuration. A period marker that passes while the thresholds are still being written starts a period with a partly written set, or the partitions load it at different markers.
     - Medium
     - Staging registers and a commit, which is a write of 1 to ``CONTROL``. The committed set is written into every partition while all four wait in the readout, and the merge takes the new period at the same marker.
     - ``+test=registers``
   * - The first period after a core reset not using the programmed set. The working copies return to their reset values while the staging registers keep the programmed ones, so the first period classifies with the wrong ring map and period.
     - Medium
     - The input stays closed after a reset or BIST run until the first commit, which loads every working copy and then opens the input.
     - ``+test=registers``, ``+test=resets``, ``+test=bist`` (a commit during the run)

Review of the implementation changes
------------------------------------

The changes that the implementation made to the plan were reviewed in the same way, against the RTL of commit dfcbcb5. The history loop and the scatter-add are run in the unit testbenches of ``tests/unit``, with the kit's SRAM models (``+define+FUNCTIONAL``) and an independent model in each. ``make unit`` runs both on the RTL and on mutated copies of their RTL, three of ``mtc_history`` and one of ``mtc_accum_bank``, each of which must fail. The latency case was run in a copy of the latency bench with a changed hit pattern. The other changes were traced cycle by cycle through the RTL and were not simulated.

.. list-table::
   :header-rows: 1
   :widths: 30 9 36 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Latency of 15 cycles with nothing else in flight. A pixel of ``u_partition0`` or ``u_partition3`` hit at frames f-7, f-6, f-4 and f-1 is hit again at frame f, with nothing else in flight. Its four updates have lags 1, 4, 6 and 7 (bins 0, 3, 5 and 6), all in bank 0. The lanes push two of them in cycle 9 and two in cycle 10, the bank issues one read per cycle from cycle 10 to 13, and the last write falls in cycle 15. ``u_partition1`` and ``u_partition2`` give 14. The pattern is the all-one-bank case that Specification, section Throughput, already names, and it is no more contended than the case of two newest entries in one bank, which that document counts inside the target.
     - Medium
     - An empty bank queue issues the read of the first update pushed into it in the same cycle (``rtl/mtc_accum_bank.sv``), which gains one cycle in every case. The event ends its last write in cycle 14 at ``u_partition0`` and ``u_partition3`` and in cycle 13 at the other two.
     - ``tests/latency/run.sh`` runs every bank order of a lone event with one to four history entries at each partition, this one and lags 2, 3, 5 and 8 (all in bank 1) among them, and fails on any event over 14 cycles. It fails with 15 on the RTL before the change and passes with 14.
   * - Pixel history loop (change 1). Worked: a scrub, an event and a second event on one word in consecutive cycles, with both events' reads skipped and the first event forwarded from the scrub's write; an event forwarded from the last-write register while a scrub of another word updates; a scrub issued between an event's skipped read and its write-back. None failed.
     - None
     - No change. The unit testbench ``tests/unit/mtc_history_tb.sv`` drives ``mtc_history`` with both history macros, replays every issued event and scrub in issue order into a model of the words, and compares every record and every write-back. A third of the events fall on the word at the scrub pointer or the one just scrubbed, a third on one of the last four pixels, and frame ends come in phases from none to about one in two cycles. Eight seeds of 200,000 cycles passed, with 37,797 to 52,540 events (36% of their reads skipped), 66,112 to 85,170 scrub reads, 4,614 to 11,638 cycles with 256 scrubs pending, and a flush and clear halfway. With the ``fetch_loads_last`` term removed (``tests/unit/history_without_loads_last.patch``) every seed fails, with 15,055 to 20,759 mismatches. The figures are those that the testbench prints as committed at 400af8c, which added the count of cycles with 256 scrubs pending, and ``runs/`` keeps no record of the run. The other two mutated copies (``tests/unit/history_frame_end_lost.patch`` and ``tests/unit/history_idle_reads.patch``) must fail too, and their failing figures are not given here.
     - ``make unit`` (``tests/unit/mtc_history_tb.sv``), ``+test=hot``, ``+test=wrap``, ``+test=workload``
   * - Bank queues and lane mapping (change 2). Worked: a bank queue full when the next record's entries arrive, four updates of one event in one bank, and updates to one accumulator from successive events at distances of one and two cycles through the port-B write and both forwarding registers. None failed.
     - None
     - No change. The unit testbench ``tests/unit/mtc_scatter_add_tb.sv`` drives ``mtc_scatter_add`` with both accumulator macros. It issues events only against ``record_room`` and sends each record two cycles later, in eight rounds of 20,000 events over three rings, with 80% of the lags from 1, 2, 4, 6 and 7 and gaps in phases. After each round it waits for ``drained``, reads and clears every word of both banks as the readout does, and compares all 512 accumulators with the model, as well as every intensity update. Six seeds of about 480,000 updates each passed. With the forwarding from the older write removed (``tests/unit/scatter_add_without_older_forward.patch``) every seed fails, with 336 to 365 mismatches. ``runs/`` keeps no record of this run either.
     - ``make unit`` (``tests/unit/mtc_scatter_add_tb.sv``), ``+test=partition``, ``+test=alternate``, ``+test=workload``, ``+test=hot``
   * - Input buffer (change 3), traced only. Worked: eight entries at depth 8 with the head leaving and an entry arriving in one cycle, the ring slot written for an entry that goes to the head, a marker at the head, and the scrub reference when the head empties after an event with an entry of stamp f-512 left in its word. None failed.
     - None
     - No change. The slot at the write pointer is always free, because an arriving entry holds one of the eight credits. The scrub that follows an event on the same word takes that event's write through forwarding, so the event still pairs with the entry at lag 512.
     - ``+test=partition``, ``+test=wrap``
   * - Classifier compares in the update cycle (change 4), traced only. Worked: a head that changes in the cycle after an issue, and the largest squared radius with the center at -2,048 quarter pixels. None failed.
     - None
     - No change. The differences and squares follow the head in every cycle, so the compare in the update cycle always uses the head of the issue cycle. The largest ``r2`` is about 10.0 million, inside 24 bits.
     - ``+test=registers``, ``+test=vectors``
   * - Result queue and readout phases (change 6), traced only. Worked: ``res_tready`` toggling every cycle while the port registers turn over, a refill and a transfer on one port register in one cycle, the fifth beat landing while four are unaccepted, and phase 2 collection meeting intensity beats still in the drain. None failed.
     - None
     - No change. A port register cannot be filled and sent in one cycle, because filling needs its valid flag low and sending needs it high. The count of issued beats keeps the two port registers and the two entries from overflowing. Phase 2 starts only after the last intensity beat is accepted.
     - ``+test=backpressure``, ``+test=workload``
   * - Commit path (change 7), traced only. Worked: a commit taken in the cycle of a marker with and without an earlier pending commit, and ``core_rst_n`` asserted while a commit crosses. None failed. A commit in the window after a core reset release was not worked here (``+test=resets`` covers it).
     - None
     - No change. A commit in the marker's cycle stays pending and applies at the next marker, which Interface, section Where requests meet, allows. A core reset while a commit crosses ends the handshake through ``core_alive``, and the commit is lost as that document states. A ``cfg_rst_n`` during a commit is excluded by that document and was not worked.
     - ``+test=registers``, ``+test=resets``

Review of the scan-wiring change
--------------------------------

The plan of the scan-wiring change of release 1.1 (chains along their runs with return segments, scan ports at each partition's south-west corner, scripted scan-enable trees, functional shift links and a second placement of the top) was reviewed before the levels were rebuilt, against this specification, the constraints, the sign-off configurations, the scan scripts and release 1.0's databases and chain definitions. The counts below were read from release 1.0's placed and routed databases, so they are estimates of what the rebuilt levels hold. Functional shift links were measured but not built (``runs/2026-12-21-scan-wire-shift-paths.rst``), so the findings on them stand as conditions for any later use.

.. list-table::
   :header-rows: 1
   :widths: 30 9 36 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Chain length counted in scan cells where the tester counts shift positions. With functional shift links, 329 plain flip-flops of ``u_collector`` would fall to chains 12 to 15 uncounted, up to 82 positions per chain, about 9.4% over the others.
     - High
     - Functional shift links are not built, so every shift position is a scan flip-flop or the partition's segment and the counts agree. A later use must count positions in the corridor targets, the partition split, the segment headings, ``scripts/check_scan``, ``scripts/scan_shift`` and the hand-off.
     - ``scripts/check_scan`` (traced lengths against the definition) and ``scripts/scan_shift`` on both routed levels
   * - East end. About 990 top flip-flops lie east of ``u_partition3``'s scan pins, more than its four chains can take within 5%.
     - Medium
     - The corridor sharing stretches the leg of the chain whose pin lies furthest west among those that reach the excess, and keeps every chain within 8 flip-flops of an even share. The second placement is judged at global route.
     - ``scripts/check_scan`` (16 chains within 5%), the top's global route (no overflow)
   * - West end. With ``u_partition0``'s pins within 120 um of its west corner, few ``core_clk`` flip-flops lie west of them, so an outbound leg of chains 0 to 3 could end on a ``cfg_clk`` latch and a return leg could hold no flip-flop for its closing latch.
     - Medium
     - Every leg is given the partition-clock flip-flop nearest to its pin before the legs are ordered, so each outbound leg ends on ``core_clk`` and each return leg has a flip-flop ahead of its latch. The stitching stops (``FLW-0936``) on a return segment without a flip-flop.
     - ``scripts/check_scan`` (clock ahead of each partition pin, lockups), sign-off ``shift`` hold at the top
   * - Hand-off chain definition. ``scripts/scan_chain_definition`` read a chain as one top segment and one partition segment, so a return segment would fail it, and the format had no return part.
     - Medium
     - The chain definition lists each chain's way out, its partition segment and its way back, and ``scripts/scan_chain_definition``, ``scripts/check_scan`` and ``scripts/scan_shift`` read all three. Hand-off views, section Scan chain definition, gives the new format.
     - ``make handoff``, ``make handoff-cases`` (``scan_return_swapped.awk``), ``tests/cases/scan/missing_return_lockup.tcl``
   * - CI placement check under functional shift links. ``scripts/check_floorplan.tcl`` counts every plain flip-flop of a scan clock as a fault and traces only ``SCD``.
     - Medium
     - Not reached, because functional shift links are not built. A later use must teach the check the same rule as ``scripts/check_scan``, with a bad case.
     - CI placement check of the partition
   * - The scripted scan-enable trees were held by ``dont_touch``, so antenna repair and the routed repairs could not reach them (antenna repair stopped the partition's global route with ``ODB-0373``).
     - Low
     - The trees are freed before global routing (``antennas.tcl`` of each level), so antenna diodes, the routed repair and the ECO stage can fix their nets.
     - Sign-off slew, capacitance and fanout at both levels
   * - The partition's ``scan_out`` budgets were written for a run to the top's west edge.
     - Low
     - The budgets stay (14.5 ns in ``shift``, 5.5 ns from the falling edge elsewhere), and their reasons in ``constraints/mtc_partition/func.sdc`` and ``signoff/mtc_partition.toml`` now describe the hop into the return segment.
     - Partition sign-off in ``shift``
   * - The top's ``[[inserted]]`` reason named only the partitions' ``scan_in`` pins.
     - Low
     - The reason also names the return segments, whose first flip-flops take a partition's ``scan_out`` on ``SCD``, which ``scan_en = 0`` deselects. No new hold is needed.
     - Top equivalence check
   * - ``doc/test.rst`` gave 21 lockup latches at the top, where release 1.0's chain file has 22.
     - Low
     - The document takes its counts from the rebuilt chain files.
     - ``scripts/check_scan`` output against Test
   * - Shift hold across the partition boundaries, both ways, and at the east end. Worked: the partition's closing latch into the first return flip-flop (the view's ``scan_out`` arc is on the falling edge, 1.04 to 1.61 ns after it at fast), and the top's latch into the partition's first flip-flop (half a period less 0.46 ns of skew). None failed.
     - None
     - No change. Each hop keeps about half of the 40 ns shift period.
     - Sign-off ``shift`` hold at both levels, ``scripts/flat_timing`` in ``shift``, ``scripts/clock_tree``
   * - Other cases worked without a failure: latches at every partition crossing and clock change, ``cfg_clk`` and ``core_clk`` flip-flops in one outbound segment (``cfg_clk`` first, one change), the ``shift``-mode exception from ``cfg_clk`` into ``core_clk`` ``D`` pins, equivalence with the return segments, what the 39.84 um channels carry (only TopMetal1 supply straps, since the scan pins stay on the south edge), and room for the eight scan pins near the south-west corner.
     - None
     - No change.
     - ``scripts/check_scan``, sign-off ``equiv`` and ``routing`` at the top

Review of ECO 1
---------------

The plan of ECO 1 was reviewed against Interface (sections Where requests meet, Result stream, Packet header, Resets and Test access port), Specification (the section then named ECO 1: packet header, now Packet header, with the collector, commit, clock and reset sections), ``eco/eco1/rtl.patch``, ``scripts/eco_cones``, ``flow/common/eco_patch.tcl``, ``flow/common/eco.tcl``, ``signoff/mtc_top-eco1.toml`` and release 1.1's routed top (commit 6214846, its ``6_final.odb`` and ``scan_chains.txt``). The ECO's plan from ``scripts/eco_cones`` (808 gates, 37 registers, 283 rewired pins) was applied by ``flow/common/eco_patch.tcl`` as far as its placement and scan stitching, without legalization or routing, to release 1.1's ``6_final.odb`` in memory. The result was timed with release 1.1's ``6_final.sdc`` on placement parasitics from the platform's wire RC, so the figures below from that replay come before any repair and are estimates. The header cases were simulated on the patched RTL of ``mtc_top`` with the bench's memory models, in a testbench written for this review that is not kept in the repository. ``flow/common/eco.tcl``, routing, ``make eco1-final`` and sign-off were not run, and the ``[frozen]`` table was judged from what the specification then said it keeps. The header has since moved into ``rtl/`` (commit 57eb987), and the next layout is a new run of both levels. The ECO's scripts and ``signoff/mtc_top-eco1.toml`` run at commit 28bda3e and are not part of the current build. Every run below on that configuration or on the ECO's top was made on the ECO's layout as 28bda3e builds it (``runs/2026-12-22-eco1-layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 9 36 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A reused net on the wrong bit. ``scripts/eco_cones`` gives every bit of a macro or partition output bus one random value (its label is ``u_partition0.bist_fail_addr`` without the bit), so nets that differ only in the bus bit simulate alike and are taken as one function. The new cone of ``u_tap.data[28]`` needs the gate on ``u_partition0`` pin ``bist_fail_addr[23]`` (net ``u_tap._0633_``). The plan offers 32 such nets and ``flow/common/eco_patch.tcl`` takes the first by name, ``u_tap._0194_``, which reads bit 22. In the same way ``u_tap.data[29]`` gets ``bist_fail[2]`` in place of ``bist_fail[3]``. After the ECO, ``BIST_STATUS`` bit 28 reads bit 6 of macro 2's first failing address in place of bit 7, and bit 29 reads macro 2's fail flag in place of macro 3's. The sweep then leaves ``partition_fail_addr[23]`` with a driver and no load, and reports nothing. With the bit in the labels, 2 of the plan's 643 uses of old nets differ from their new cones. The same labels hide from the structural compare a change that only swaps bits of such a bus, which ECO 1 does not contain (checked again with the bit in the signatures).
     - High
     - Fixed. ``scripts/eco_cones`` names bus pins bit by bit (``bist_fail_addr[23]``) in its labels, signatures and endpoints, and the new plan takes ``u_tap._0631_`` and ``u_tap._0633_``. ``flow/common/eco_patch.tcl`` stops when a register, clock gate or macro output loses every load. It concerns only the ECO's method and does not apply to the current build.
     - Sign-off ``equiv`` on ``signoff/mtc_top-eco1.toml`` at 28bda3e. ``+test=bist_fault`` on the ECO's netlist would see bit 29 only, since its stuck cell in ``u_partition0.u_accum0`` fails at address 0, where bits 6 and 7 agree.
   * - New cells pulled up to 2.3 mm west of the collector. Among equal nets the plan takes the first by name, so the collector's new logic takes ``!flush`` from ``u_bist_controller._138_`` (x = 855 um) and not from ``u_collector._0150_`` (x = 4,550 um), and it takes the flush register's own output ahead of its buffer tree. ``flow/common/eco_patch.tcl`` places each new cell at the mean of its neighbours' pins, so 276 new cells, 31 of them registers, land west of x = 4,400 um before legalization, the furthest at x = 2,298 um, with ``drain_body`` and ``header_full`` at x = 3,060 um. The path from ``u_bist_controller/active`` through ``eco1_cell_374`` (x = 2,771 um) to ``u_collector/u_queue/outstanding[2]`` has -12.45 ns of setup slack at the slow corner. Six old nets also take 27 to 128 new loads each (``u_collector.u_queue._0573_`` takes 128), against the kit's fanout limit of 8.
     - High
     - Fixed. Among equal nets ``scripts/eco_cones`` takes one of the unit that drives the new net first, and it copies a buffer with its tree instead of replacing it by the net that it buffers, so the new plan (860 gates) reuses no net outside the collector and the TAP, and no new net drives more than 10 pins. It concerns only the ECO's method and does not apply to the current build.
     - Sign-off ``slack`` and ``electrical`` on ``signoff/mtc_top-eco1.toml`` and ``scripts/flat_timing`` on the ECO's top, at 28bda3e
   * - The new registers on one clock leaf. All 37 take ``CLK`` and ``RESET_B`` from the nets of ``u_collector.collect_index[0]``. The leaf ``clknet_leaf_4_clock_tap_3_net_regs``, an ``sg13g2_buf_8`` at x = 4,596 um with 8 sinks, grows to 45 sinks reaching x = 3,070 um, where the kit's fanout limit of 8 holds on clocks too and the floorplan sets a repeater every 200 um. ``repair_design`` does not repair clock nets, and the clock-pin step of ``flow/common/eco.tcl`` puts one buffer in front of each pin over 0.15 ns, which keeps 45 loads on the leaf. All 37 new pins are over it, at 0.185 to 0.975 ns at the typical corner. The reset net ``net9406``, driven by an ``sg13g2_buf_1``, goes from 7 to 44 loads, and recovery at ``header_full`` is -1.89 ns at the slow corner, which ``repair_timing`` does not repair.
     - High
     - Fixed otherwise. After legalization each new register takes its clock, reset and scan enable from the same pin's net of the nearest unchanged register whose net comes from the same source through buffers alone, has fewer than 8 loads (antenna diodes aside) and takes at most two new ones, so no branch goes over 8 loads. The patch of ECO 1 spreads the 37 clock pins over 20 branches. It concerns only the ECO's method and does not apply to the current build.
     - Sign-off ``clocks`` (clock-pin slew), ``electrical`` (fanout) and ``slack`` (recovery) on ``signoff/mtc_top-eco1.toml`` and ``scripts/clock_tree`` on the ECO's top, at 28bda3e
   * - No bench for the ECO. ``eco/eco1`` holds only ``rtl.patch``, although the specification then had ``make eco1-source`` apply bench and model patches beside it. The bench still expects packets of 264 beats (``BEATS`` in ``tb/mtc_tb_pkg.sv``, ``PACKET_BEATS`` in ``model/mtc_model.py``) and ``IDCODE`` ``0x14D54001``, so every bench run of ``signoff/mtc_top-eco1.toml`` fails on the first packet, and no run checks a header.
     - High
     - Fixed. ``eco/eco1/bench.patch`` and ``eco/eco1/model.patch`` check every packet's header and ``IDCODE`` version 2, and add ``+test=header`` and a collector unit testbench that wraps both numbers (``runs/2026-12-22-eco1-bench.rst``). They are part of ``tb/``, ``model/`` and ``tests/unit/`` since commit 57eb987.
     - Bench runs of ``signoff/mtc_top-eco1.toml`` at 28bda3e. In the current build, the bench runs of ``signoff/mtc_top.toml`` and ``make unit`` (``tests/unit/mtc_collector_tb.sv``)
   * - The goals against the plan. ``flow/common/eco_patch.tcl`` adds 846 cells (808 gates, 37 registers and one diode). The clock-pin step then adds a buffer for each new register (37), and the fanout limit needs at least 85 buffers for the 29 drivers over it (at least (n - 8) / 7 for n loads): the six reused nets, 21 copied gates and the new reset and scan-enable loads. That is 968 cells against the 950 allowed, before any slew, capacitance, setup or hold repair. ``flow/common/eco_patch.tcl`` removes 657 cells (611 synthesized gates and 46 of the flow's buffers, where the configuration's comment gives 635) of the 750 allowed, and it routes 1,441 nets again (845 of them new), which leaves 559 of the 2,000 for the repair.
     - Medium
     - Fixed. The bounds are set from the fixed plan, whose buffer trees are copied with it: 898 cells, and up to 102 more for repair buffers and antenna diodes (``cells_added`` at most 1,000). It concerns only the ECO's goals and does not apply to the current build.
     - The goals ``cells_added``, ``cells_removed`` and ``nets_rerouted`` of ``signoff/mtc_top-eco1.toml`` at 28bda3e, where ``cells_added`` (1,042) and ``nets_rerouted`` (2,727) stayed open (``runs/2026-12-22-eco1-layout.rst``)
   * - Start cells that the flow can change outside the ``[frozen]`` exceptions. ``flow/common/eco.tcl`` unlocks every cell whose master changed, start cells too, for its detailed placement, so a start cell that the resizer sizes can move. The -12.45 ns path above runs through start cells (``u_bist_controller/_373_``, ``place10529``, ``place10480``, ``place10465``) that the ECO neither adds nor removes, and the leaf buffer ``clkbuf_leaf_4_clock_tap_3_net_regs``, a start cell, gains 37 sinks. Exceptions by name pattern cannot tell the repair's new cells from release 1.1's, because its start database already holds ``wire12062``, ``wire12063``, ``hold12088``, ``hold12089`` and 24 ``eco_clock_buffer`` cells from its own ECO stage.
     - Medium
     - Fixed otherwise. ``set_dont_touch`` on release 1.1's cells stopped the repair, because the resizer inserts no buffer ahead of a pin of such a cell (RSZ-3006 on a memory pin, then on a register's reset pin). ``flow/mtc_top/eco1_settings.tcl`` instead locks every cell of release 1.1 through each legalization and keeps the resizer from removing buffers, swapping pins and cloning gates. ``flow/common/eco_frozen_list.tcl`` writes the exceptions by exact name, added and removed cells only, from the start and final databases. It concerns only the ECO's method and does not apply to the current build.
     - Sign-off ``frozen`` on ``signoff/mtc_top-eco1.toml`` (placement and clock tree) at 28bda3e
   * - The chain file written twice. ``flow/common/eco_patch.tcl`` rewrites ``scan_chains.txt`` in its results folder before it routes. Run a second time from ``6_final.odb`` on the same folder, as after a failed route, it adds the 37 registers again. Replayed twice on one folder, the file read ``flops 3645`` and chain 12 ``length 905``, where the database holds 3,608 and 895.
     - Low
     - Fixed. The patch reads the chain file from a copy of release 1.1's (``5_3_eco_start_chains.txt``) and writes ``scan_chains.txt`` afresh on every run. It concerns only the ECO's method and does not apply to the current build.
     - ``scripts/check_scan --chains`` on the ECO's top (definition and lengths) at 28bda3e
   * - Header cases worked: a commit taken in the marker's cycle, just before and just after it, two commits between markers, a commit during the opening writes and during a BIST run, each reset alone in mid-traffic, a BIST run between packets, ``res_tready`` held low for 2,500 cycles while markers fall due, and back-pressure on the header beat. None failed. A readout starts only when buffer 0 is empty, which needs the previous header sent first, so a header is never replaced before it is read, and the counters move only when a header lands, after its capture. In the review's testbench, 8 seeds gave 2,954 commits (20 in the marker's cycle, 75 within two cycles of it, 81 during the opening writes and 45 during BIST runs), with 45 BIST runs, 50 core resets in mid-traffic and 640 more ahead of the commits around the opening writes, 66 register port resets and 44 test resets. All 10,056 headers matched the set applied at each marker. A copy of the RTL whose header adds ``header_advance`` a packet early failed 34 headers in one seed.
     - None
     - No change.
     - ``+test=header``, ``+test=resets`` and ``+test=registers``, and ``make unit`` (``tests/unit/mtc_collector_tb.sv``)
   * - Scan of the new registers, worked. Chains 12 to 15 become 895, 894, 894 and 894 flip-flops against 869 at the shortest, 2.9% apart against 5% allowed. Every new register and the register that it follows trace to ``core_clk``, so ``scripts/check_scan`` needs no new lockup latch, and a register is only stitched behind one whose output feeds exactly one ``SCD``, never ahead of a lockup latch or a partition pin. ``SCE`` comes from the scan-enable tree. The new links are 61 to 396 um long. None failed.
     - None
     - No change. It concerns only the ECO's stitching and does not apply to the current build, which stitches every register afresh.
     - ``scripts/check_scan`` and ``scripts/scan_shift`` on the ECO's top and sign-off ``shift`` hold on ``signoff/mtc_top-eco1.toml``, at 28bda3e
   * - The ``armed`` path along the strip, worked. From ``u_config/armed`` (x = 812 um) through the new gates at x = 2,560 and 3,354 um to ``u_collector/header_advance`` at x = 3,854 um, unbuffered, the setup slack is 0.759 ns at the slow corner. It is one cycle from register to register, like ``dump_start`` and ``dump_phase`` the other way, and the collector samples the flag in the cycle in which ``u_config`` clears it, so both see the same readout start. None failed.
     - None
     - No change. With the cells placed in the collector the wire is about 3.8 mm long and needs buffers, which ``repair_design`` adds.
     - Sign-off ``slack`` on ``signoff/mtc_top-eco1.toml`` and ``scripts/flat_timing`` on the ECO's top, at 28bda3e. In the next layout, sign-off ``slack`` on ``signoff/mtc_top.toml`` and ``scripts/flat_timing``
   * - An endpoint called unchanged after random simulation. An endpoint whose new cone differs from the old one only on patterns that the 65,536 do not reach is left as it was, and a new net that matches an old one on every pattern is replaced by it.
     - None
     - No change. The simulation only chooses what to copy, and sign-off's equivalence check compares the routed ECO netlist with the ECO's synthesized netlist. It concerns only the ECO's method and does not apply to the current build.
     - Sign-off ``equiv`` on ``signoff/mtc_top-eco1.toml`` at 28bda3e
