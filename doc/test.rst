Test
====

The block is tested by scan and by memory BIST. Scan covers the flip-flops of ``core_clk`` and ``cfg_clk`` in 16 chains of muxed-D flip-flops, and BIST runs a March test on the 18 SRAM macros through the TAP. The TAP's own registers run on ``tck`` and are not scanned, so that the TAP works while scan is in use.

Scan chains
-----------

Every chain starts at a ``scan_in`` pin on the top's west edge, runs through the top's strip to one partition, passes through a segment of that partition, and comes back through the strip from the partition's ``scan_out`` pin to the top's ``scan_out`` pin of the same number. Both runs through the strip carry top flip-flops.

===========  ================  ========  ====================================  ========  ================
Chain        Input             Way out   Partition segment                     Way back  Output
===========  ================  ========  ====================================  ========  ================
i, 0 to 15   ``scan_in[i]``    i         Segment i mod 4 of partition i / 4    16 + i    ``scan_out[i]``
===========  ================  ========  ====================================  ========  ================

A partition holds four segments. Each runs from the partition's ``scan_in[j]`` to its ``scan_out[j]`` and ends in a lockup latch. At the top, segment i runs from ``scan_in[i]`` to the partition's ``scan_in`` pin, and return segment 16 + i from the partition's ``scan_out`` pin to ``scan_out[i]``. Each top flip-flop is given to one of these 32 runs that passes it, so the runs to the eastern partitions take the flip-flops at the east end and the runs of the western chains take most of the strip's western flip-flops. A chain's top flip-flops may differ from an even share by up to 8, which keeps the chains within 2% of each other.

The counts below come from the final routed databases of release 1.1 (``runs/2026-12-22-release-1.1.rst``), which equal the candidate's, read by ``scripts/check_scan``. They change with the RTL and the placement, and the chain definition of each build gives the final ones.

=================  ================  ===================================  =========================================
Level              Scan flip-flops   Segments                             Flip-flops left out
=================  ================  ===================================  =========================================
``mtc_partition``  2,616             4 of 654                             None
``mtc_top``        3,571             16 outbound of 1 to 154 and 16       199 on ``tck`` (one on its falling edge)
                                     return of 61 to 215, 215 to 231      and 6 synchronizer first stages
                                     per chain
=================  ================  ===================================  =========================================

The chains hold 869 to 885 flip-flops, 1.8% apart against the 5% allowed, with 45 lockup latches at the top: one at the end of each of the 32 top segments and one at each of the 13 changes of clock.

A synchronizer's first stage (``stage1`` of ``mtc_sync``) is never scanned, because the crossing checks require it to feed the second stage and nothing else. The second stage is scanned like any other flip-flop. The reset synchronizers of ``core_rst_n`` and ``cfg_rst_n`` are treated the same way.

Lockup latches
--------------

A lockup latch is an ``sg13g2_dllrq_1`` with ``RESET_B`` tied high by its own ``sg13g2_tiehi``. Its ``GATE_N`` takes the clock net of the flip-flop ahead of it, so it is open while that clock is low and passes the data half a shift cycle after it was launched. The next flip-flop then has half a period of hold margin against clock skew, whichever tree clocks it. A latch stands at these places:

- at the end of every segment, in the partitions and at the top, which also covers each partition crossing in both directions, because the partition's closing latch launches into the first flip-flop of the return segment;
- wherever two neighbouring flip-flops in a segment are on different clocks (``core_clk`` and ``cfg_clk``), in either direction.

The flow orders the flip-flops of a top segment one clock after the other, so a segment changes clock at most once. The ``cfg_clk`` flip-flops all go to outbound segments, ahead of their ``core_clk`` flip-flops, so every outbound segment ends on ``core_clk`` before its partition pin and every return segment holds ``core_clk`` alone. The placed top of the corridor run has 41 lockup latches (32 segment ends and 9 changes of clock), and each partition 4. Lockup latches are named ``scan_lockup_S_K`` for the K-th change of clock in segment S, and ``scan_lockup_S_end`` for the segment's end. Their tie cells add ``_tie``, and the nets that the stitching adds end in ``_q`` and ``_reset``.

Scan insertion in the flow
--------------------------

Scan is inserted by two scripts on the database, because OpenROAD's own scan insertion adds no lockup latches.

``flow/common/scan_replace.tcl`` runs at the end of the floorplan step, ahead of the power grid. It replaces every ``sg13g2_dfrbp_N`` and ``sg13g2_dfrbpq_N`` of ``core_clk`` or ``cfg_clk`` by ``sg13g2_sdfrbp_N`` or ``sg13g2_sdfrbpq_N`` under the same name, and connects ``SCE`` to ``scan_en``. The clock of a flip-flop is found by walking back from its clock pin through clock gates, buffers and inverters to a port. Flip-flops of other clocks and synchronizer first stages keep their plain cells. The clock gates already take ``scan_en`` on ``SCE`` in the RTL.

``flow/common/scan_stitch.tcl`` runs after global placement. In a partition the pin plan keeps the eight scan ports within 120 um of the south-west corner. The scan flip-flops are split into as many groups as there are ``scan_in`` ports, as sectors of the partition seen from those ports, and each segment is ordered by nearest neighbour, improved by reversing stretches of the order where that shortens it (2-opt), from its ``scan_in`` port out through its sector and back to its ``scan_out`` port. The top's chains therefore end at each partition's west end rather than up to 1.1 mm further east.

At the top, where every ``scan_in`` reaches a partition pin, the script first removes the buffers that placement repair put on the empty runs between the ports and the partition pins, and disconnects each partition's ``scan_out`` pin from its port. ``flow/common/scan_corridors.tcl`` then shares the flip-flops between the 32 runs. It cuts the strip into slices 50 um wide, and a run may take flip-flops from every slice between the west edge and its pin. Where the flip-flops east of a point outnumber what the chains that reach it can take, the run whose pin lies nearest to the west is stretched east to that point. One weight per chain is scaled until every chain gets its share, and in each slice the flip-flops are handed out from south to north, the run that reaches furthest first, so that each run keeps to a band of the strip. Each run is then ordered along the strip and shortened by 2-opt, and single flip-flops are moved to the place in any run where they add the least wire, within the 8 flip-flops of slack per chain. A return segment never ends on a flip-flop that registers the output of a macro or partition. Such a flip-flop holds X in simulation until the macro is first read, and the latch behind it drives a ``scan_out`` port, which ``scripts/check_reset_x`` requires to be known after reset. The script then connects ``SCD`` pins and lockup latches, places the pins again so that each scan port lies beside its segment's end, and writes the chain definition to ``scan_chains.txt`` in the flow's results. At the top, ``SCAN_PARTITION_CHAINS`` names the partition's chain definition, from which the chain lengths are added up.

At both levels, ``flow/common/place_scan.tcl`` runs the stitching, then a second, timing-driven global placement from the stitched positions, and then builds the scan-enable and ``scan_mode`` trees (``flow/common/scan_enable_tree.tcl``) at the places where that pass left their loads. The first placement saw no link between the flip-flops, and the second pulls each chain's neighbours together without changing the order. At the top it cut the estimated scan wiring at placement from 195.1 to 188.6 mm, mostly in the links between flip-flops (``runs/2026-12-21-scan-wire-top-placement.rst``). In the partition it cut the chain wiring from 30.1 to 26.0 mm, estimated, with the trees still built before the pass (``runs/2026-12-21-scan-wire-attempts.rst``).

``flow/common/scan_enable_tree.tcl`` replaces the buffer tree that placement built on ``scan_en``, and at the top on ``scan_mode``. It splits the loads into regions, grows a Prim-Dijkstra tree over each region from its median point, and cuts that tree from the leaves into nets of at most eight loads, each driven by a buffer at the corner of its loads' box nearest to its parent. The region roots are joined from the port buffer by a second tree, with a repeater at least every 500 um. Of five region sizes the script keeps the shortest tree within 24 levels, and it sizes each buffer until the worst slew on its net at the slow corner is at most 0.5 ns. The tree's nets are held (``dont_touch``) so that the placement repairs leave them, and each level's ``antennas.tcl`` frees them before global routing, so that antenna repair and the routed repairs can reach them. At placement the partition's tree took 26.6 mm against 30.9 mm for the repair's tree, and the top's 40.0 mm against 44.4 mm, estimated (``runs/2026-12-21-scan-wire-enable-trees.rst``). The deeper tree brings ``scan_en`` to its last pin later, 6.80 ns against 5.61 ns in the partition at placement, within the two periods that the flow gives it. No sign-off mode times ``scan_en``, because each holds it by case analysis, so ``scripts/scan_enable_timing`` times the whole tree, top and partitions flat, from the sign-off netlists and extractions (Project checks, section Scan enable timing). On the release 1.1 candidate's outputs it reached all 14,191 scan-enable pins 12.44 ns after the port at the slow corner, with 16.49 ns of setup slack against the next shift edge and hold met by 0.262 ns at the fast corner.

Stitching after global placement was chosen over stitching after the first placement without pins, because chains stitched that early pull the final placement out of shape. Both were run from the same synthesized netlist and floorplan, and the column without scan is the flow's own placement of that netlist. The figures are taken after repair and detailed placement at the slow corner, with placement parasitics, so they are estimates.

==============================  ============  =====================  ====================
Partition, placed               Without scan  Stitched before        Stitched after
                                              global placement       global placement
==============================  ============  =====================  ====================
Setup worst slack, ``func``     +0.417 ns     -0.250 ns              +0.145 ns
Cell and macro area             654,464 um2   693,771 um2            692,896 um2
Half-perimeter wirelength       657 mm        796 mm                 722 mm
Scan share of the wirelength    none          5.4%                   3.2%
==============================  ============  =====================  ====================

The scan share is the growth in half-perimeter wirelength of every net that carries scan data, plus the nets that carry nothing else, over the total. The target is 8% of routed wirelength, which only a routed run can measure.

At the top the chains must run from the west edge to their partitions and back, and these runs dominate. On the placed top the scan share is 120 mm of 1,584 mm, or 7.6%: 39 mm added to functional nets, 55 mm of runs from ``scan_in`` to the segments and from the segments to the partition pins, and 26 mm from the partitions' ``scan_out`` to the west edge. Over the top and four partitions together it is 214 mm of 4,472 mm, or 4.8%. Scan moved the top's placed setup worst slack from +0.678 ns to +0.283 ns, with the partitions as abstracts taken from a partition without scan, and added 52,242 um2. A scan flip-flop is 14.5 um2 larger than its plain twin, and the placed partition grew by 38,432 um2, which raises its placed utilization from 52.3% to about 55%.

Chain definition
----------------

The stitching writes a chain file for each level, ``scan_chains.txt`` in the flow's results. It lists every segment element by element in shift order, from the ``scan_in`` side. The top's file also lists each chain with its total length and the three segments that it runs through.

==========================================================================  ==========================================================
Line                                                                        Meaning
==========================================================================  ==========================================================
``design mtc_top``                                                          Level of the file
``scan_enable scan_en``, ``test_mode scan_mode``                            Shift enable and test mode ports
``segments 32``, ``flops 3571``, ``lockups 41``                             Totals of the level
``chain 5 from scan_in[5] to scan_out[5] length 876 through segment 5,``    A top chain, its length in flip-flops and its three segments
``u_partition1 segment 1 and segment 21``
``segment 5 from scan_in[5] to u_partition1/scan_in[1] flops 109``          Start of a segment, with its ends and counts
``lockups 2``
``flop 1 NAME CLOCK``                                                       Scan flip-flop, its place in the segment and its clock
``lockup NAME CLOCK``                                                       Lockup latch and the clock on its ``GATE_N``
``end``                                                                     End of the segment
==========================================================================  ==========================================================

The chain and segment lines are folded in the table and stand on one line in the file, and the ``flop`` and ``lockup`` lines are indented by two spaces. A return segment starts at a partition pin, for example ``segment 21 from u_partition1/scan_out[1] to scan_out[5] flops 113 lockups 1``. Flip-flop 1 is the one nearest ``scan_in``, so it receives the first bit shifted in and holds the last bit of a load. The example lines come from the corridor run.

The hand-off does not carry these files. ``make handoff`` (``mk/handoff.mk``) runs ``scripts/scan_chain_definition`` on the chain files of both levels, which follows every segment through the hand-off netlists and checks its order, each element's clock and edge, the scan enable and the lengths. Only when all of them hold does it write the chain definition that the hand-off carries: ``mtc_partition_scan_chains.txt``, ``mtc_top_scan_chains.txt`` and ``mtc_top_scan_chains_flat.txt``, which gives each of the 16 chains whole through the partitions for the tester. Hand-off views (``doc/handoff.rst``), section Scan chain definition, gives their format, with the clock, edge and cell of every element, and ``make handoff-cases`` shows the script failing on three broken chain files.

Shift and capture
-----------------

Set the test pins as below before you shift. While ``scan_mode`` is high the reset synchronizers pass ``core_rst_n`` and ``cfg_rst_n`` straight through, so hold them high to keep the flip-flops out of reset. The top's constraints hold ``core_rst_n`` at 1 by case analysis in ``shift`` and ``capture`` (Constraints, section Exceptions), so a reset pulse in capture is not timed.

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

Change ``scan_in`` after the falling edge of the shift clock, because the first flip-flop of each chain samples it on the rising edge. Each ``scan_out`` comes from the closing lockup latch of a return segment, which opens on the falling edge, so sample ``scan_out`` before the next rising edge. A chain of L flip-flops is loaded in L shift cycles. The bit that you drive in cycle c appears at ``scan_out`` in cycle c + L. A full load of the longest chain (885 flip-flops in the corridor run) takes 35.4 us at 25 MHz, and you unload one pattern while you load the next. ``tck`` does not take part in shift.

Scan checks
-----------

Three scripts check scan and reset. Each prints its progress, ends with a verdict, exits non-zero on any failure, and fails when a tool, file or report line is missing.

==============================================================  ===============================================================
Command                                                         Checks
==============================================================  ===============================================================
``scripts/check_scan DB.odb --chains CHAINS.txt``               Traces every chain in the database from its ``scan_in``
``[--partition-chains PARTITION_CHAINS.txt]``                   port, through buffers, partitions and return segments, to
                                                                its ``scan_out`` port, and checks
                                                                the count (16 chains, 4 segments in a partition), the lengths
                                                                within 5%, a lockup latch at every segment end, change of
                                                                clock and partition crossing, each latch on its launching
                                                                flip-flop's clock with a tied-high reset, no ``tck``
                                                                flip-flop and no synchronizer first stage on a chain, every
                                                                other flip-flop of ``core_clk`` and ``cfg_clk`` on a chain,
                                                                ``scan_en`` on every ``SCE``, and the traced order against
                                                                the chain definition. It prints ``N passed, N failed``.
``scripts/scan_shift --chains CHAINS.txt NETLIST.v``            Shifts a random pattern through every chain of a gate-level
``[--partition-chains ... --partition-netlist ...]``            netlist in Icarus with ``scan_mode`` and ``scan_en`` high and
                                                                a 40 ns clock, for twice the longest chain, and compares each
                                                                ``scan_out`` bit with the bit driven one chain length earlier.
``scripts/check_reset_x [--netlist TOP.v``                      Runs ``mtc_top`` four-state in Icarus, as RTL or as netlists,
``--partition-netlist PARTITION.v] [--plusargs FILE]``          with every input driven, all three resets held for 400 ns and
                                                                the clocks running, and checks that ``evN_ready``,
                                                                ``res_tvalid``, ``res_tlast``, ``reg_ack``, ``tdo`` and every
                                                                ``scan_out`` are 0 or 1 from 200 ns to 5.4 us.
``scripts/check_reset_x --design DESIGN.json``                  Runs the RTL that ``DESIGN.json`` lists instead of
                                                                ``designs/mtc_top.json``.
==============================================================  ===============================================================

The simulations take the kit's cell models, with the timing checks left out and 0.1 ns on every flip-flop and latch output. The kit's models change ``Q`` in the same time step as their clock, so without that delay a flip-flop whose clock passes through tree buffers takes its neighbour's new value. The SRAMs take the kit's models with ``FUNCTIONAL`` defined.

Each check has a bad input in ``tests/cases/scan/`` that it must fail.

==============================  ==================================================================  ==========================
Case                            Fault                                                               Fails
==============================  ==================================================================  ==========================
``missing_lockup.tcl``          Drives a partition's ``scan_out[1]`` from its last flip-flop,       ``check_scan``, lockups
                                without the closing lockup latch
``skipped_flop.tcl``            Connects the 101st flip-flop of partition segment 2 to the net      ``scan_shift``, chain 2,
                                ahead of the 100th, so the segment is one flip-flop short           and ``check_scan``
``missing_return_lockup.tcl``   Drives the top's ``scan_out[5]`` from the last flip-flop of         ``check_scan``, lockups
                                return segment 21, without its closing lockup latch                 and definition
``reset_x_core_undriven.args``  Leaves ``core_rst_n`` floating                                      ``check_reset_x``
==============================  ==================================================================  ==========================

The ``.tcl`` cases are OpenROAD scripts that read a stitched database (``SOURCE_DB``, and ``SOURCE_CHAINS`` for ``skipped_flop.tcl``) and write the faulty copy (``BAD_DB``, and ``BAD_NETLIST`` for ``skipped_flop.tcl``). ``missing_return_lockup.tcl`` reads a stitched top, and the others a stitched partition. The ``.args`` case is given to ``check_reset_x`` with ``--plusargs``.

The first runs of the checks were on the placed databases that the flow wrote with scan inserted, before the clock tree and routing:

======================================  ======================================================================
Run                                     Result
======================================  ======================================================================
``check_scan``, partition               13 passed, 0 failed
``check_scan``, top                     25 passed, 0 failed
``scan_shift``, partition               4 chains pass, 2,718 bits compared, 41 s
``scan_shift``, top with partitions     16 chains pass, 14,440 bits compared, 4 min 52 s
``check_reset_x``, RTL                  Pass, 712 samples of 24 outputs
``check_reset_x``, placed netlists      Pass, 712 samples of 24 outputs
Each case in ``tests/cases/scan/``      Fails as listed above
======================================  ======================================================================

``make signoff-checks`` then ran all three on the final routed databases and netlists of both levels, and each passed (Project checks, section Latest results). The bit counts and times of those runs are not recorded. Shift-mode hold between the partitions' clock branches is left to sign-off timing and ``scripts/flat_timing``, because the simulations have no delays but the 0.1 ns on each output.

Memory BIST
-----------

The BIST controller in the strip tests all 18 macros at once with March C-, solid and checkerboard, through port A and then port B of each two-port macro. You run it and read it through the TAP with ``tck`` at 50 ns, with ``scan_mode`` and ``scan_en`` low:

1. Release ``trst_n``. The TAP is in Test-Logic-Reset with ``IDCODE`` selected.
2. Load ``BIST_CTRL`` and shift a 1 through Update-DR to start the run.
3. Load ``BIST_STATUS`` and read its 164 bits until bit 0 (done) is set.
4. Read bit 1 (pass), and for each macro its fail flag and first failing address.
5. Write 1 to ``CONTROL`` to restart the data path, which BIST leaves as after a core reset.

The instruction codes, the ``BIST_STATUS`` fields and the macro numbering are given in Interface, section Test access port, and the run's steps in the Integration notes, section Memory BIST through the TAP. A run takes about 10,500 core cycles, against the 50,000 allowed: 10,506 from start to done on the routed netlists of both levels (``runs/2026-12-21-bist-gatesim.rst``), and 10,835 in the RTL bench, whose count includes the start handshake and the polling (Specification, section Test).

Unit testbenches
----------------

Two partition units and the collector have testbenches of their own in ``tests/unit/``, each with the unit's memories as the kit's models (``+define+FUNCTIONAL``) and a model of its own.

======================  =====================  ==========================================================
Testbench               Unit                   Checks
======================  =====================  ==========================================================
``mtc_history_tb``      ``mtc_history``        Replays every issued event and scrub into a model of the
                                               history words, and compares every record, every write-back,
                                               the memory reads and the pending scrubs. Eight seeds
``mtc_scatter_add_tb``  ``mtc_scatter_add``    Random records over three rings at a time. Once
                                               ``drained`` is set, reads every accumulator out as the
                                               readout does and compares it with the model. Six seeds
``mtc_collector_tb``    ``mtc_collector``      Stands in for the partitions and the configuration, and
                                               checks every beat of the result stream, headers included,
                                               under back-pressure, core resets and BIST runs, up to the
                                               wrap of both header numbers. Two seeds
======================  =====================  ==========================================================

``make unit`` (``mk/unit.mk``, ``tests/unit/run.sh``) runs all three on the RTL, where every seed must pass, and on copies of the RTL mutated by the patches in ``tests/unit/``, where every seed must fail: three in ``mtc_history`` (the forwarding source, a frame end lost under a finishing scrub, and reads in idle cycles), one in ``mtc_accum_bank`` (the forwarding from the older write) and three in ``mtc_collector`` (a period number that stops at 65,535, a set number kept through a flush, and the set flag taken when the header lands instead of when the readout starts). It prints its progress. The same three testbenches and mutated copies took 176 s on ECO 1's patched copy at commit fbb22bf (``runs/2026-12-22-eco1-bench.rst``). CI runs it as ``ci-unit`` (Constraints, section Checks in CI). Design review, section Review of the implementation changes, gives the figures of the history and scatter-add runs and of their first mutated copies.

Bench mutants
-------------

The sign-off's mutant check judges how well the top-level bench (``tb/``) finds faults in the RTL. It draws 30 mutants over all modules and 20 in control logic, and a mutant counts as caught when a bench run fails or hangs. The partition's mutants, drawn in ``u_partition0``, run through the same bench. The scores below are those of the bench at commit 400af8c, from ``signoff run signoff/mtc_top.toml --only mutants -j 4`` (467 s) and ``signoff run signoff/mtc_partition.toml --only mutants -j 4`` (262 s):

=================  ===========  =====  ===========
Level              Draw         Bar    Caught
=================  ===========  =====  ===========
``mtc_top``        all, 30      85%    26 (86.7%)
``mtc_top``        control, 20  70%    19 (95.0%)
``mtc_partition``  all, 30      85%    28 (93.3%)
``mtc_partition``  control, 20  70%    17 (85.0%)
=================  ===========  =====  ===========

The mutant checks of both sign-off runs of release 1.0, on the bench and RTL of commit 1c16ff9, gave the same four scores (``runs/2026-12-21-release-1.0.rst``).

``make bench-mutants`` (``tests/bench/run.sh``) builds the top-level bench on copies of the RTL mutated by the patches that ``tests/bench/mutants.txt`` lists, and each copy must fail its run with an ``ERROR`` line that holds the message given there. The one patch inverts ``readout_done`` where it ends the merge's wait after a marker (``rtl/mtc_merge.sv``, line 181). The input hold check of the bench (``tb/README.rst``, section Runs) fails it in ``workload``. The script took 92 s (``runs/2026-12-24-input-hold.rst``). CI runs it as ``ci-bench-mutants`` (Constraints, section Checks in CI).

The testbench's README (``tb/README.rst``, section Mutants) names every survivor, with the reason that no port of its level shows it or the test that now catches it. ``make unit`` adds the unit testbenches, and the history loop's also fails on two of the partition's survivors.
