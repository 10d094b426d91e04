ECO 1 layout attempts on release 1.1's routed top
=================================================

Status: the ECO's layout is routed, filled and streamed with setup and hold met (tries 7 to 10 below, commits d27ac56, f7235fb and d31a550). Sign-off of ``signoff/mtc_top-eco1.toml`` fails only on the ECO's own goals ``cells_added`` and ``nets_rerouted``, which stand in ``signoff/pending`` (section Sign-off of the ECO). Release 1.2 has not been cut: no clean-clone ``make signoff`` and no ``make handoff`` on the ECO'd top has run.

Rebuild of release 1.1 from committed files
-------------------------------------------

The build folder was empty at the start of this run (new machine). ``make -j2 all NUM_CORES=8`` on commit 86d7d36 rebuilt the partition and release 1.1's top from synthesis to GDS in 72 minutes. ``make signoff-partition SIGNOFF_JOBS=4`` then gave ``SIGNOFF PASS mtc_partition: 30 passed``, setup slack 0.189 ns, hold slack 0.075 ns, 16,774 synthesized cells, the figures of release 1.1's record (``runs/2026-12-22-release-1.1.rst``). The top's sign-off was not run in this session.

Layout patch
------------

``make eco1-repair`` runs the plan (``scripts/eco_cones``: 37 scan flip-flops, 860 gates, 283 endpoint pins rewired, 655 gates of release 1.1 swept, one antenna diode) and the patch (``flow/common/eco_patch.tcl``) on a copy of release 1.1's ``6_final.odb``.

=====  ==========================================================  ===================================================================
Try    Change                                                      Result
=====  ==========================================================  ===================================================================
1      New registers' clock pins on one leaf of their unit         Clock slew on that leaf; setup −6.9 ns (earlier run; its logs were
                                                                   on the previous machine and are lost)
2      ``dont_touch`` on every cell of release 1.1, macros too     RSZ-3006 from repair on the macro pins; then on register pins
3      Resized release cells locked in legalization                DPL-0033; the resized cells are now left free (``eco1_settings.tcl``)
4      Reused buffer roots taken with their trees                  One reused root had collected 128 loads; buffers are now copied with
                                                                   their trees and far inputs tapped from the nearest tree net (46)
5      Star-model placement (mean of drivers and loads),           Routed with 0 DRC; repair left setup −2.729 ns on 16 endpoints at
       branch rule below 8 loads (commit 86d7d36)                  ``u_collector/u_queue/outstanding[2]/D`` (earlier run; logs lost).
                                                                   The path: ``res_tready`` (input delay 3.6 ns) through
                                                                   ``input605`` (buf_1, 0.116 pF) and four new gates of 0.11 pF nets
                                                                   with slews up to 2.2 ns. In this session the same script's patch
                                                                   step routed again on the rebuilt top (11 minutes, 1,565 nets)
6      Each new cell at the mean of its loads only, so that a      ``global_route -end_incremental`` ends in a segmentation fault in
       cone sits at its endpoints and only its source wire is      ``grt::GlobalRouter::updateDirtyRoutes``, twice, at the same point
       long                                                        (1,578 nets dirty). Not committed; the cause inside the global
                                                                   router was not found
7      Repair before routing on placement wires: every net that    Before: −3.038 ns (``u_bist_controller/active`` through release
       the patch did not touch and every release cell with no      1.1's strip repeaters and eight new gates to ``outstanding[2]``);
       pin on such a net held ``dont_touch``; ``repair_design``,   after: +0.111 ns on placement wires, 155 cells added, 13 release
       then ``repair_timing`` with 0.3 ns in hand                  cells resized. Routed and repaired: setup −0.083 ns, hold −1.527 ns
                                                                   at sign-off's factor. The hold miss: ``set_number[2]`` had taken
                                                                   its clock from a leaf of ``clock_tap_0``'s tree whose net reached
                                                                   0.911 pF, 2.2 ns later than its neighbours at the fast corner; the
                                                                   top's ECO stage then added 4 delay cells, 4 leaf buffers and 30
                                                                   clock-pin buffers
8      Each new register on a new leaf buffer (``sg13g2_buf_8``)   6 leaves, 2 to 8 registers each, 20 to 303 um from their parent's
       at the middle of up to 8 new registers within 150 um, hung  nearest load. Before routing: −3.035 to +0.109 ns, 132 cells added
       on the nearest net of the same tree one level above the     (79 buffers for 74 nets over the fanout limit of 8 and 3 slews, 53
       unit's leaves with fewer than 8 loads, all buffers          for setup), 11 release cells resized. After routing the registers'
       (commit d27ac56)                                            arrivals were 3.835 to 4.204 ns at the slow corner and the ECO stage
                                                                   added no clock cell. Repaired: setup −0.217 ns at ``full[0]``
                                                                   (``res_tready`` through release 1.1's ``o21ai_1`` ``_0779_``
                                                                   driving 0.109 pF) and −0.207 ns at ``outstanding[2]`` (a new
                                                                   ``nor3_2`` driving 0.131 pF), hold +0.106 ns
9      Setup repair after routing may also change the release      43 release cells on such paths freed, and the cells on the patch's nets (2,394);
       cells that share a net with the patch and those on paths    setup −0.181 ns at sign-off's factor. The resizer sized 47 cells
       under the 0.1 ns margin                                     and inserted no buffer on the extracted wires
10     After setup repair, an ``sg13g2_buf_8`` beside each output  3 buffers: after ``eco1_cell_852`` (1.500 ns), ``_0779_`` (1.828
       over 0.6 ns of slew on a path under the margin, taking all  ns) and ``eco1_cell_494`` (1.133 ns). Setup +0.397 ns, hold +0.106
       of its loads (commit f7235fb)                               ns, no slew or capacitance violation at sign-off's factor in the
                                                                   ECO's own check (``eco.rpt``)
=====  ==========================================================  ===================================================================

Tries 7 to 10 ran on this machine; their logs are in ``build/eco1`` and are not committed. Try 10's patch is try 8's: only the repair step ran again for tries 9 and 10. ``make eco1-abstract`` then wrote the fill, the GDS and the views of the three corners one session each, in about 7 minutes.

.. image:: 2026-12-22-eco1-final.png

The picture is the ECO'd ``6_final`` (partitions as their abstracts, the collector's memories at the south-east).

The [frozen] table
------------------

``make eco1-frozen`` (``flow/common/eco_frozen_list.tcl``) compares the two final databases: 1,065 cells added (43 of them on the clock tree: the 37 flip-flops and 6 leaf buffers), 655 removed, 15 release cells resized, of which 7 no longer fitted their sites and were moved by legalization. A first sign-off run showed that ``except`` must name only what the keeps compare (a list of every added cell gave 1,022 names that match no change, and the 7 moved cells were missing), so the table lists the 43 cells on the clock tree, the 655 removed cells and the 7 moved cells. ``signoff run signoff/mtc_top-eco1.toml --only frozen`` then passed 6 of 6 items.

Sign-off of the ECO
-------------------

``signoff run signoff/mtc_top-eco1.toml --release -j 8`` on commit f7235fb's layout, with the first table, failed ``frozen`` (above), ``goals`` and ``record``; every other check passed, DRC with the 590 rules of a release run in 516 s. ``signoff run signoff/mtc_top-eco1.toml --record -j 10 --out build/signoff/mtc_top-eco1`` on the same layout with the generated table (commit d31a550, with the two goal rows in ``signoff/pending``) ended ``SIGNOFF OPEN mtc_top-eco1 (not signed off): 30 passed; open: goals`` and wrote its 23 figures to ``runs/signoff.csv``. DRC ran 862 KLayout rules with no marker, LVS found no open and no fault at a macro's edge, IR drop was 0.359% on VDD and 0.260% on VSS, and ``frozen`` passed 6 of 6 (0 changes to pins, pin order, outline, placement and clock tree beyond the list).

=========  ==============================  ==============================
Mode       Slow: setup, hold (ns)          Fast: setup, hold (ns)
=========  ==============================  ==============================
func       +0.466, +0.345                  +2.171, +0.099
shift      +3.766, +0.345                  +4.398, +0.099
capture    +0.466, +0.345                  +2.171, +0.099
bist       +0.466, +0.345                  +2.171, +0.099
tap        +0.466, +0.345                  +2.171, +0.099
=========  ==============================  ==============================

Each figure is the worst of setup, recovery and output setup (or hold, removal and output hold) in the mode at that corner; no endpoint is negative, so every TNS is 0. The worst setup is at the slow corner, 0.466 ns against release 1.1's 0.283 ns; the worst hold, 0.099 ns at the fast corner, is release 1.1's. The bench gives 265 beats a packet (``bench_packet_beats``) and a readout stall of 313 to 319 cycles with ``res_tready`` high, release 1.1's figure, since the header leaves while rings 0 to 7 are collected (``runs/2026-12-22-eco1-bench.rst``); 15,806 synthesized cells, 21,568 placed, 424,620 um2 of cells, 204.8 mW on the workload.

[frozen] figures against their goals: 1,042 cells added (at most 1,000: fails), 655 removed (at most 750), 15 resized, 7 moved, 2,727 nets rerouted (at most 2,000: fails).

Goals, set from the plan before these tries: ``cells_added`` 1,042 as sign-off counts them against at most 1,000, and ``nets_rerouted`` 2,727 against at most 2,000, both in ``signoff/pending``. The plan counted 898 cells and left 102 for repair; it copies the cones from the resynthesized netlist, which has no fanout buffers, so the kit's fanout limit of 8 alone took 79 buffers before routing. The patch destroyed and routed 1,696 nets and the repair after routing 151; the rest of the 2,727 are nets whose wires the detailed router changed without either step destroying them. Neither goal has had an attempt aimed at it.

Project checks on the ECO'd top
-------------------------------

``make eco1-signoff-checks-layout`` on the same layout: 8 of 8 passed.

- ``scripts/check_scan``: 16 chains of 869 to 895 flip-flops, 2.9% apart (5% allowed), 45 lockup latches. The 37 new flip-flops went into chains 12 to 15 (894 or 895 each).
- ``scripts/check_scan_wire``: scan-only wiring 483.4 of 6,074.4 mm flat, 7.96% against 8%. It passes because the ECO added 138.0 mm of routed wire, of which 2.5 mm is scan-only (480.9 mm in release 1.1). Release 1.1's top measured 8.10% (``runs/2026-12-22-release-1.1.rst``; not measured again here), so the row in ``signoff/pending`` stays open.
- ``scripts/antenna_deck`` (the stricter deck): no gate over its limit on the ECO'd GDS; release 1.1's one item, behind ``u_collector/u_buffer1/u_macro`` pin ``B_DIN[21]`` (205.2), has the ECO's diode ``eco1_diode_1``.
- ``scan_shift``, ``check_reset_x``, the latency bench, ``bist_gatesim`` with ``IDCODE`` 0x24d54001, and ``check_hold_buffers`` (721 hold buffers, 2.77% of the top's cell area) passed.

``make eco1-signoff-checks-flat`` after the ECO's sign-off run: 4 of 4 passed.

- ``scripts/flat_timing`` (the ECO'd top with the four partitions, 10 sessions): setup +0.219 ns and hold +0.218 ns at slow, setup +2.157 ns and hold +0.052 ns at fast, in func, capture, bist and tap; shift +3.768 / +4.399 ns setup. Every TNS is 0.
- ``scripts/clock_tree``: latest arrival 4.445 ns (limit 5.1 ns), skew 0.507 ns (limit 0.6 ns) at slow.
- ``scripts/scan_enable_timing``: 14,228 SCE pins, setup +16.338 ns and hold +0.801 ns at slow, hold +0.264 ns at fast.
- ``scripts/ir_drop_workloads``: the BIST window draws 219.2 mW (30.3 mW in the top, 47.2 mW in each partition) against the workload's 140.0 mW, and both configurations' ``[power]`` name the BIST window.

Both make runs had first been started side by side: they raced on ``build/flow/stamps/partition-grt.sha256``, one read the other's half-written copy as changed inputs and began routing the partition again. It was stopped in detailed routing; only ``5_1_grt.odb``, ``route.guide`` and ``updated_clks.sdc`` of the partition had been written again, and the stamps were set back. The checks above were run again one after the other. Two make runs must not share a build folder.

Hand-off of the ECO'd top
-------------------------

``make handoff`` first stopped with "build/signoff/mtc_top-eco1 judged other files than" the ECO's results: it took every ``6_final.odb`` that the sign-off report names, and the ECO's report also names its ``[frozen]`` start, release 1.1's database. ``mk/handoff.mk`` now leaves out a top database of another folder and asks for the GDS of the level's own folder beside it. Paired on purpose with release 1.1's top results, the ECO's sign-off run now fails with "names no final GDS beside the database of" that folder; before that second line it would have passed, since the start database is release 1.1's own. With the ECO's results, ``make handoff`` passed: the LEF's 341 pin shapes free of blockages and with their antenna areas, 16 chains of 869 to 895 flip-flops (14,072 in all) in the chain definition, the SDC of 5 modes read back at slow and fast with no unmatched object and no unconstrained endpoint,  and ``core_clk``'s view paths within 0.031 ns of the flat arrivals at every corner. The read-back, on the kit's cell Liberty revision 0.1.4, gives 0.350 ns of setup at slow against sign-off's 0.466 ns, and 0.053 ns of hold at fast against 0.099 ns. Release 1.1's read-back differed from its sign-off by at most 0.051 ns; the cause of the ECO's larger setup difference (0.116 ns) was not looked into, and is listed as open. After the second change ``make handoff`` passed again with the same figures, and ``make handoff-cases`` passed: each of its broken inputs (SDC, scan chain edits, LEF pins and antenna areas, top view clock paths) failed its check on the ECO'd views.

Release 1.1's top again
-----------------------

``make signoff-partition`` gave SIGNOFF PASS for ``mtc_partition`` (30 checks, setup +0.189 ns, hold +0.075 ns). ``make signoff-top SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS=4`` then gave ``SIGNOFF PASS mtc_top: 31 passed``: setup +0.283 ns and hold +0.099 ns, DRC and LVS clean, IR drop 0.36% on VDD, release 1.1's figures. A first top run, started before the partition's sign-off on this machine, had stopped LVS with "nothing shows that this macro is clean" for ``mtc_partition``, as a top run must follow its partition's.

What is open
------------

The ECO's two goals (``signoff/pending``); release 1.2's commit, with its clean-clone ``make signoff`` and ``make handoff``, its record and the integration notes' figures; the hand-off read-back's setup at slow, 0.116 ns under sign-off's.
