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
     - Staging registers and a commit register. The committed set is written into every partition while all four wait in the readout, and the merge takes the new period at the same marker.
     - ``+test=registers``
   * - The first period after a core reset not using the programmed set. The working copies return to their reset values while the staging registers keep the programmed ones, so the first period classifies with the wrong ring map and period.
     - Medium
     - The input stays closed after a reset or BIST run until the first commit, which loads every working copy and then opens the input.
     - ``+test=registers``, ``+test=resets``, ``+test=bist`` (a commit during the run)
