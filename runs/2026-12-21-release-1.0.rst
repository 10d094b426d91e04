Release 1.0: make signoff and make handoff from a clean clone of 1c16ff9
========================================================================

Release 1.0 is commit 1c16ff9 (RTL dfcbcb5). A fresh clone of that commit, with an empty ``build/``, was built and judged by ``make signoff NUM_CORES=8`` and then ``make handoff NUM_CORES=8``. Every stage of both levels was built in the clone, from synthesis to GDS, ECOs included. Both levels give SIGNOFF PASS with ``--release``, and every project check passes except ``check_scan_wire``, the listed miss of ``signoff/pending``. ``make handoff`` passed and wrote every view of both levels.

Every figure of both sign-off runs equals the one recorded in ``runs/signoff.csv`` by the closure runs in the work tree (``runs/2026-12-21-partition-clock.rst`` and ``runs/2026-12-21-top-closure.rst``), to the last digit of the reports, so the committed flow rebuilds those databases exactly at 8 threads. The layout pictures that the release drew are byte for byte ``runs/2026-12-21-partition-final.png`` and ``runs/2026-12-21-top-final.png``.

Runs
----

The first ``make signoff`` took ``SIGNOFF_FLAGS="--release --record"``. Both sign-off runs stopped at once::

   signoff run signoff/mtc_partition.toml -j 4 --release --record --out build/signoff/mtc_partition
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` refuses the two options together, because ``--release`` holds the figures to ``runs/signoff.csv`` and ``--record`` would rewrite it. The flow of both levels had finished, and the database checks were stopped at their last script. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` then ran in the same clone on the same commit. No flow stage was redone, since no input had changed, and it ran both sign-off runs and every project check. The Makefile's note on ``SIGNOFF_FLAGS`` was corrected in commit 9177871.

=======================================  ===========  =========
Step                                     Start (UTC)  Wall time
=======================================  ===========  =========
Partition flow, synthesis to GDS         14:15        39 min
Top flow, from the partition's views     14:54        30 min
First database checks (stopped)          15:25        11 min
Partition sign-off, ``-j 4``             15:36        12 min
Top sign-off ``-j 10``, database checks  15:48        14 min
Flat checks                              16:02        27 min
``make handoff``                         16:29        4 min
=======================================  ===========  =========

The whole release took 2 h 17 min of wall time on the 15-core machine, of which 69 min built the two levels.

Sign-off
--------

=================  ============  ======================================================================================================================
Level              Verdict       Checks
=================  ============  ======================================================================================================================
``mtc_partition``  SIGNOFF PASS  29 pass. Not applicable: lock, frozen, rebuilt, levels, faults. ``record``: 21 of 21 figures as recorded
``mtc_top``        SIGNOFF PASS  30 pass, DRC included (623 s). Not applicable: lock, frozen, rebuilt, faults. ``record``: 22 of 22 figures as recorded
=================  ============  ======================================================================================================================

The lock check had no locked copy beside the clone to compare with. ``signoff lock`` in the work tree passes at the same files.

Worst slack in ns. The ``capture`` and ``bist`` modes, and ``tap`` at the top, give the figures of ``func``. Every worst slack is positive, so every TNS is 0.

=========  ======  ===============  ===============  ===============  ===============
Mode       Corner  Partition setup  Partition hold   Top setup        Top hold
=========  ======  ===============  ===============  ===============  ===============
func       slow    0.203            0.273            0.485            0.226
func       typ     0.348            0.151            1.682            0.128
func       fast    0.463            0.087            2.349            0.065
shift      slow    4.081            0.273            3.614            0.226
shift      fast    4.795            0.087            4.337            0.065
=========  ======  ===============  ===============  ===============  ===============

=========================================  ===================  ========================
Figure                                     ``mtc_partition``    ``mtc_top``
=========================================  ===================  ========================
DRC violations, router violations          0, 0                 0, 0
LVS                                        clean                clean
Static IR drop (BIST power)                0.080% (0.96 mV)     0.355% (4.26 mV)
Power, BIST run, typical (estimate)        43.46 mW             202.16 mW
Clock latency, slow, typ, fast (ns)        1.498, 0.954, 0.648  4.023, 2.556, 1.747
Register skew, port-register skew (ns)     0.324, 0.196         0.850, 0.636
Clock-pin slew, typical                    97.4 ps              78.3 ps
``cfg_clk`` latency, slow, typ, fast (ns)  none                 1.135, 0.718, 0.478
``tck`` latency, slow, typ, fast (ns)      none                 2.924, 1.921, 1.355
Cells, synthesis and placed                16,774, 20,650       15,578, 21,421
Cells, all levels                                               77,940
Utilization                                54.40%               81.62% (macros included)
Die (um)                                   1,423.20 x 948.80    5,881.92 x 1,262.52
Routed wire                                1,003.1 mm           1,914.7 mm
Mutants (all, control)                     93.3%, 85.0%         86.7%, 95.0%
Coverage (lines, branches)                 100%, 100%           100%, 99.6%
=========================================  ===================  ========================

The top's latency and skew are those of its own registers with the partitions as Liberty views, and its register skew is judged only at the ports. The flat figures below give the block's.

Project checks
--------------

========================  ==============================================================================================================================================
Script                    Result
========================  ==============================================================================================================================================
``check_floorplan``       Pass, 11 of 11 (51.4% placed, band 47 to 54%)
``check_scan``            Pass at both levels: 4 segments of 654, 16 chains of 877 or 878 (0.1% apart), 22 lockup latches at the top
``scan_shift``            Pass at both levels
``check_reset_x``         Pass
``tests/latency/run.sh``  Pass: 14 cycles (limit 14), 15 with all four updates in one bank
``bist_gatesim``          Pass, 13 of 13: 10,506 core cycles in each run (limit 50,000). The fault run reports exactly macro 9 at address 77 and macro 17 at address 200
``check_utilization``     Pass: 54.40% (band 52 to 56%)
``check_hold_buffers``    Pass: partition 410, 1.94%. Top 1,041, 4.04% (limit 10%)
``check_scan_wire``       Fails: partition 8.22%, top 11.51%, flat 9.28% (limit 8%)
``flat_timing``           Pass, 10 of 10 sessions: setup 0.289 ns (slow), hold 0.054 ns (fast)
``clock_tree``            Pass at slow: insertion 4.586 ns (limit 5.1), register skew 0.482 ns (limit 0.6). Fast: latest 2.079 ns, register skew 0.295 ns
``ir_drop_workloads``     Pass: BIST 216.7 mW, workload 136.9 mW (typical corner, estimate)
========================  ==============================================================================================================================================

``clock_tree`` gives these register arrivals in ns, at the slow corner, with the memories of each partition leading its registers by 0.613 to 0.614 ns on average and those of the top by 0.564 ns. Shift-mode hold into and out of each partition is met with at least 0.429 ns at slow and 0.172 ns at fast.

============  =========  =====  =====  =====
Level         Registers  Min    Mean   Max
============  =========  =====  =====  =====
top           3,157      4.104  4.246  4.367
u_partition0  2,620      4.253  4.386  4.586
u_partition1  2,620      4.220  4.353  4.554
u_partition2  2,620      4.243  4.376  4.576
u_partition3  2,620      4.215  4.347  4.548
============  =========  =====  =====  =====

``ir_drop_workloads`` gives the power of each window in mW at the typical corner, on the SRAMs' typical views (estimate):

==================  ======  =====  ============  ============  ============  ============
Window              Block   Top    u_partition0  u_partition1  u_partition2  u_partition3
==================  ======  =====  ============  ============  ============  ============
Sustained workload  136.88  21.99  28.90         28.90         28.83         28.27
BIST run            216.71  30.02  46.67         46.67         46.67         46.67
==================  ======  =====  ============  ============  ============  ============

::

   check_scan_wire: mtc_top chain wiring       154.6 mm ( 8.08%): 514 test-only nets 105.6 mm, branches of 3593 shared nets 49.0 mm
   check_scan_wire: mtc_top scan-enable tree    61.1 mm ( 3.19%): 586 test-only nets 61.1 mm, branches of 0 shared nets 0.0 mm
   check_scan_wire: mtc_top scan_mode tree       4.6 mm ( 0.24%): 7 test-only nets 4.6 mm, branches of 0 shared nets 0.0 mm
   FAIL mtc_top: scan-only wiring 220.3 of 1914.7 mm routed, 11.51% (limit 8.0%)
   FAIL mtc_top flat: scan-only wiring 550.2 of 5927.3 mm routed, 9.28% (limit 8.0%)

``make signoff`` therefore ends with ``signoff: FAIL`` and exit status 2, on that check alone. Its cause and three trials stand in ``signoff/pending`` and in ``runs/2026-12-21-top-closure.rst``.

Hand-off
--------

``make handoff`` passed in 220 s. The scan chain definition followed all 16 chains (14,035 flip-flops) through the hand-off netlists, and ``scripts/check_handoff_sdc`` read every mode's hand-off SDC on the hand-off netlist, SPEF and Liberty alone, with no unmatched object and no unconstrained endpoint. It reads the kit's standard-cell Liberty 0.1.4, where sign-off reads the platform's 0.1.3, so its slack is lower by the library revision:

=========  ======  ==============  ==============  ==============  ==============
Level      Corner  Setup           Sign-off        Hold            Sign-off
=========  ======  ==============  ==============  ==============  ==============
partition  slow    0.151           0.203           0.217           0.273
partition  fast    0.428           0.463           0.054           0.087
top        slow    0.386           0.485           0.207           0.226
top        fast    2.282           2.349           0.054           0.065
=========  ======  ==============  ==============  ==============  ==============

``make handoff-cases``, run afterwards in the same clone, showed the checks fail on the broken SDC, on a chain stated one flip-flop short and on two swapped flip-flops.

=============================  =============================  ================================
View                           ``mtc_partition`` (bytes)      ``mtc_top`` (bytes)
=============================  =============================  ================================
GDS                            28,429,214                     59,981,916
LEF                            36,329                         52,242
Routed netlist (``.v``)        3,960,081                      3,484,567
Liberty, slow, typ and fast    162,317 to 162,325 each        228,765 to 228,771 each
SPEF, slow, typ and fast       20,753,531 to 20,753,534 each  21,453,572 to 21,453,575 each
SDC, each mode at each corner  12 files, 89,284 to 94,463     15 files, 140,144 to 358,147
Scan chain definition          229,690                        296,504, and 1,348,836 flattened
``SHA256SUMS``                 2,017                          2,240
=============================  =============================  ================================

Not run
-------

The gate-level BIST of the release ran at zero delay, as in every earlier run (``runs/2026-12-21-bist-gatesim.rst``). A run with the slow corner's delays followed on the release's sign-off outputs (``runs/2026-12-21-bist-sdf.rst``). No CI run was made on 1c16ff9 itself. A clean clone of commit b62087d, which differs from it in the bench's stall report and in documents, passed ``.ci/run`` with 14 of 14 steps in 875 s beside the release.

After the release
-----------------

The commits after 1c16ff9 up to 65cbf27 add the bench's stall report (``runs/2026-12-21-readout-stall.rst``), the report of the slow clocks below and the gate-level BIST with SDF delays (``make bist-sdf``), and change comments and documents. They change no input of a flow stage. The release 1.1 work that follows rebuilds both levels. Where tags are kept, the tag ``v1.0`` names 1c16ff9.

``scripts/clock_tree`` gained a report of the ``cfg_clk`` and ``tck`` register arrivals in commit bcbba4b, and it ran once at that commit on the release's two sign-off output folders, with sign-off's extraction. The ``core_clk`` figures equal the release's, and the new lines are reported, not judged::

   clock_tree: slow  cfg_clk        rise edge    442    1.149    1.211    1.289 (reported, not judged)
   clock_tree: slow  tck            rise edge    198    2.874    3.095    3.488 (reported, not judged)
   clock_tree: slow  tck            fall edge      1    3.763    3.763    3.763 (reported, not judged)
   clock_tree: fast  cfg_clk        rise edge    442    0.487    0.513    0.549 (reported, not judged)
   clock_tree: fast  tck            rise edge    198    1.346    1.440    1.672 (reported, not judged)
   clock_tree: fast  tck            fall edge      1    1.669    1.669    1.669 (reported, not judged)
   PASS insertion/slow: latest arrival 4.586 ns (limit 5.1 ns)
   PASS skew/slow: 0.482 ns over the register clock pins of the top and the partitions (limit 0.6 ns)

Its new failure path was seen to fail once, on a copy of ``constraints/mtc_top/func.sdc`` that defines ``tck`` on ``trst_n``, in one slow session of ``scripts/clock_tree.tcl`` run by hand on the same inputs. It ends with exit status 1 and no ``RESULT`` line, so the script fails the corner::

   CLOCK cfg_clk rise 442 1.149 1.211 1.289
   ERROR tck reaches no register on its rising edge

A clean clone of commit 6c8f0f8, which holds this record, ran ``.ci/run`` with an empty home folder and passed 14 of 14 steps in 480 s::

   ci: all checks took 480 s
   ci: 14 passed, 0 failed

