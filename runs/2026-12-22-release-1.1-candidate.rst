Release 1.1 candidate: make signoff in a clone, scan wiring rebuilt
===================================================================

The scan-wiring change of release 1.1 was built and judged by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clone of the repository, with an empty ``build/`` at the start. The clone was made at commit b7190f2 and brought forward to commit 27d3e81 by two fixes found on the way (below). Every stage whose inputs changed was rebuilt by content, so the databases are those that a clean clone of 27d3e81 builds at 8 threads. The RTL is dfcbcb5, frozen. Both levels give SIGNOFF PASS, and every project check passes except ``check_scan_wire``, the listed miss of ``signoff/pending``: the scan-only wiring of the block is 8.10% of its routed wire against 8%, down from 9.28% in release 1.0. The figures were written to ``runs/signoff.csv``. ``make handoff NUM_CORES=8`` then passed on the clone's outputs. The confirming run with ``--release`` from a clean clone of the commit that holds the figures has not been run.

Runs
----

The first run of the clone, at commit b7190f2, gave SIGNOFF PASS at the partition. Its top was stopped after the work tree's top, on the same flow, had shown a recovery miss of 0.015 ns on the core reset at the slow corner. The ECO's ``repair_design`` had split an antenna-laden reset net with two ``sg13g2_buf_1``, and ``repair_timing`` does not repair recovery. Commit 2276d5b gives every buffer that the top's ECO adds at least the drive of ``sg13g2_buf_4``, and the second run, at that commit, redid the partition's ECO (with the same result) and the top's. Its top failed ``scripts/check_scan`` on chain length, 774 to 902 flip-flops (14.2% apart against 5%), because the chains of ``u_partition0`` found too few flip-flops west of that partition's new scan pins (``runs/2026-12-21-scan-wire-attempts.rst``, section Chain balance at the west end). Commit 27d3e81 stretches those chains east, and the third run, at that commit, placed the partition again (the corridor script is an input of both levels' placement, and the partition came out as before) and rebuilt the top from placement.

==============================================  ===========  =========
Step (third run, commit 27d3e81)                Start (UTC)  Wall time
==============================================  ===========  =========
Partition placement to GDS and views            00:33        30 min
Partition sign-off, ``-j 4``                    01:03        beside the top's flow
Top flow, placement to GDS                      01:03        20 min
Top sign-off ``-j 10``, database checks         01:23        50 min (DRC 2,949 s)
Flat checks                                     02:02        21 min
==============================================  ===========  =========

The flat checks were started by hand with ``make signoff-checks-flat NUM_CORES=8`` while the top's DRC was still running, after the make that ran them was stopped. They read only the sign-off outputs that were complete by then (netlists and extractions), and no check was left out.

Sign-off
--------

=================  ============  ==========================================================================================
Level              Verdict       Checks
=================  ============  ==========================================================================================
``mtc_partition``  SIGNOFF PASS  28 pass. Not applicable: lock, frozen, rebuilt, levels, faults, record (written, not compared)
``mtc_top``        SIGNOFF PASS  29 pass, DRC included (2,949 s). Not applicable: lock, frozen, rebuilt, faults, record (written, not compared)
=================  ============  ==========================================================================================

The lock check had no locked copy beside the clone to compare with. Worst slack in ns. The ``capture`` and ``bist`` modes, and ``tap`` at the top, give the figures of ``func``. Every worst slack is positive, so every TNS is 0.

=========  ======  ===============  ===============  ===============  ===============
Mode       Corner  Partition setup  Partition hold   Top setup        Top hold
=========  ======  ===============  ===============  ===============  ===============
func       slow    0.189            0.264            0.283            0.345
func       typ     0.345            0.145            1.581            0.197
func       fast    0.505            0.075            2.163            0.099
shift      slow    4.582            0.264            3.756            0.345
shift      fast    4.918            0.075            4.398            0.099
=========  ======  ===============  ===============  ===============  ===============

=========================================  ===================  ========================
Figure                                     ``mtc_partition``    ``mtc_top``
=========================================  ===================  ========================
DRC violations, router violations          0, 0                 0, 0
LVS                                        clean                clean
Static IR drop (BIST power)                0.088% (1.05 mV)     0.359% (4.31 mV)
Power, BIST run, typical (estimate)        44.04 mW             204.58 mW
Clock latency, slow (ns)                   1.468                3.890 (cfg_clk 1.121, tck 2.883)
Register skew, port-register skew (ns)     0.280, 0.165         0.547, 0.429
Clock-pin slew, typical                    52.4 ps              76.0 ps
Cells, synthesis and placed                16,774, 20,706       15,578, 21,158 (77,940 all levels)
Utilization                                54.51%               81.57% (macros included)
Routed wire                                1,013.8 mm           1,881.1 mm
Mutants (all, control)                     93.3%, 85.0%         86.7%, 95.0%
Coverage (lines, branches)                 100%, 100%           100%, 99.6%
=========================================  ===================  ========================

Project checks
--------------

========================  ==============================================================================================================================================
Script                    Result
========================  ==============================================================================================================================================
``check_floorplan``       Pass, every item (51.4% placed, band 47 to 54%)
``check_scan``            Pass at both levels: 4 segments of 654, 16 chains of 869 to 885 (1.8% apart), 45 lockup latches at the top
``scan_shift``            Pass at both levels
``check_reset_x``         Pass
``tests/latency/run.sh``  Pass: 14 cycles (limit 14), 15 with all four updates in one bank
``bist_gatesim``          Pass: 10,506 core cycles in each run (limit 50,000). The fault run reports exactly the two macros with stuck cells and their addresses
``check_utilization``     Pass: 54.51% (band 52 to 56%)
``check_hold_buffers``    Pass: partition 384, 1.81%. Top 720, 2.82% (limit 10%)
``check_scan_wire``       Fails: flat 480.9 of 5,936.4 mm, 8.10% (limit 8%). Parts, not judged: partition 71.0 of 1,013.8 mm (7.01%), top 196.7 of 1,881.1 mm (10.46%)
``flat_timing``           Pass, 10 of 10 sessions: setup 0.219 ns (slow), hold 0.052 ns (fast), TNS 0
``clock_tree``            Pass at slow: insertion 4.445 ns (limit 5.1), register skew 0.506 ns (limit 0.6). Fast: latest 2.029 ns, registers 0.306 ns
``ir_drop_workloads``     Pass: BIST 219.0 mW, workload 139.6 mW (typical corner, estimate), both configurations name ``test=bist``
========================  ==============================================================================================================================================

Shift-mode hold into and out of each partition, from ``clock_tree``, is met with at least 0.505 ns at slow and 0.214 ns at fast. The slow clocks' register arrivals at slow are 1.161 to 1.243 ns (``cfg_clk``) and 2.930 to 3.500 ns (``tck``), reported and not judged.

Scan wiring
-----------

Routed, from ``scripts/check_scan_wire`` on the final databases, in mm:

=======================  ====================  ====================
Part                     Release 1.0           Release 1.1 candidate
=======================  ====================  ====================
Partition chains         39.3                  31.1
Partition enable tree    43.1                  39.9
Partition total wire     1,003.1               1,013.8
Top chains               154.6                 136.1
Top enable tree          61.1                  56.0
Top ``scan_mode`` tree   4.6                   4.7
Top total wire           1,914.7               1,881.1
Flat scan / total        550.2 / 5,927.3       480.9 / 5,936.4
Flat share               9.28%                 8.10%
=======================  ====================  ====================

The block misses 8% by 6.0 mm of scan wire. The estimate at placement read 8.37% for the same levels. The attempts behind the figure, each judged at placement, are in ``runs/2026-12-21-scan-wire-attempts.rst``.

Hand-off
--------

``make handoff NUM_CORES=8`` passed in the clone, in 4 min. It wrote every view of both levels and checked them. The stand-alone SDC check reads the kit's standard-cell Liberty, revision 0.1.4, where the flow and sign-off read the platform's 0.1.3:

=========  ======  ===================  ===================
Level      Corner  Setup (sign-off)     Hold (sign-off)
=========  ======  ===================  ===================
partition  slow    0.141 (0.189)        0.218 (0.264)
partition  fast    0.478 (0.505)        0.052 (0.075)
top        slow    0.264 (0.283)        0.294 (0.345)
top        fast    2.144 (2.163)        0.049 (0.099)
=========  ======  ===================  ===================

Every mode passes with no unmatched object and no unconstrained endpoint. ``scripts/scan_chain_definition`` traced every chain, with its return segment, through the hand-off netlists, and ``scripts/check_lef_pins`` found none of the 339 and 341 pin shapes covered by a blockage.

Not run
-------

The confirming run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the commit that holds these figures, and ``make handoff`` after it, were not run. ``make bist-sdf`` was not run on these netlists.

