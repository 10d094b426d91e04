Release 1.1: make signoff and make handoff from a clean clone
==============================================================

Release 1.1 is commit 6214846. A clean clone of that commit, with an empty ``build/`` and the locked limits beside it, ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` and then ``make handoff NUM_CORES=8``. Both levels give SIGNOFF PASS with the release bars, the lock check and the record check passing: every figure that ``runs/signoff.csv`` holds was measured again within its tolerance. Every project check passes except ``check_scan_wire``, the listed miss of ``signoff/pending`` (flat 8.10% against 8%), so ``make signoff`` ends with ``signoff: FAIL`` as it must. ``make handoff`` passed. The RTL is dfcbcb5, frozen.

The run confirms the release 1.1 candidate (``runs/2026-12-22-release-1.1-candidate.rst``). Both final databases, both flow netlists, both sign-off netlists, the scan chain files and the partition's LEF and Liberty are byte for byte those of the candidate's clone, and each of the 121 figures of the partition's ``report.json`` and the 163 of the top's equals the candidate's. The SPEF files differ only in their date lines.

Runs
----

=====================================================  ===========  =========
Step                                                   Start (UTC)  Wall time
=====================================================  ===========  =========
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``   02:42        83.5 min (5,010 s), exit 2
``make handoff NUM_CORES=8``                           04:06        166 s, exit 0
=====================================================  ===========  =========

``make signoff`` exits 2 because ``check_scan_wire`` fails. With ``--release`` sign-off leaves out the kit's extra DRC rules for a design of over 10,000 cells and says so in each level's DRC notes: it ran 590 KLayout rules at each level, and the top's DRC took 432 s. The candidate's ``--record`` run, on the same databases, ran 862 rules at each level with no violation, and the top's DRC took 2,949 s there. Neither run checked density.

Sign-off
--------

=================  ============  ==================================================================================
Level              Verdict       Checks
=================  ============  ==================================================================================
``mtc_partition``  SIGNOFF PASS  30 pass, lock and record included (21 of 21 figures as recorded). Not applicable:
                                 frozen, rebuilt, levels, faults
``mtc_top``        SIGNOFF PASS  31 pass, lock and record included (22 of 22 figures within tolerance). Not
                                 applicable: frozen, rebuilt, faults
=================  ============  ==================================================================================

Of the top's recorded figures, two differ in the last digit that ``runs/signoff.csv`` holds: the power, 204.58 against 204.59 mW recorded, and the routed wire, 1,881,149 against 1,881,200 um recorded (1.8811e+06 against 1.8812e+06 in the record check). The report of the candidate run gives the same 204.58 mW and 1,881,149 um as this run.

Worst slack in ns. ``capture`` and ``bist``, and ``tap`` at the top, give the figures of ``func``. Every worst slack is positive, so every TNS is 0.

=========  ======  ===============  ===============  ===============  ===============
Mode       Corner  Partition setup  Partition hold   Top setup        Top hold
=========  ======  ===============  ===============  ===============  ===============
func       slow    0.189            0.264            0.283            0.345
func       typ     0.345            0.145            1.581            0.197
func       fast    0.505            0.075            2.163            0.099
shift      slow    4.582            0.264            3.756            0.345
shift      typ     4.787            0.145            4.150            0.197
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
Cells, synthesis and placed                16,774, 20,706       15,578, 21,158
Utilization                                54.51%               81.57% (macros included)
Routed wire                                1,013.8 mm           1,881.1 mm
Mutants (all, control)                     93.3%, 85.0%         86.7%, 95.0%
Coverage (lines, branches)                 100%, 100%           100%, 99.6%
=========================================  ===================  ========================

Project checks
--------------

These are the checks that ``make signoff`` ran at commit 6214846.

========================  ==============================================================================================================================================
Script                    Result
========================  ==============================================================================================================================================
``check_floorplan``       Pass, 11 of 11 items (51.4% placed, band 47 to 54%)
``check_scan``            Pass at both levels: 4 segments of 654, 16 chains of 869 to 885 (1.8% apart), 45 lockup latches, 3,571 of 3,571 top flip-flops on chains
``scan_shift``            Pass at both levels (1,316 and 1,778 shift cycles at 40 ns)
``check_reset_x``         Pass
``tests/latency/run.sh``  Pass: 14 cycles (limit 14), 15 with all four updates in one bank
``bist_gatesim``          Pass: 10,506 core cycles in the four-state and two-state runs (limit 50,000). The fault run reports exactly macros 9 (address 77) and 17 (address 200)
``check_utilization``     Pass: 54.51% (band 52 to 56%)
``check_hold_buffers``    Pass: partition 384, 1.81%. Top 720, 2.82% (limit 10%)
``check_scan_wire``       Fails: flat 480.9 of 5,936.4 mm, 8.10% (limit 8%)
``flat_timing``           Pass, 10 of 10 sessions: setup 0.219 ns (slow), hold 0.052 ns (fast), TNS 0
``clock_tree``            Pass at slow: insertion 4.445 ns (limit 5.1), register skew 0.506 ns (limit 0.6)
``ir_drop_workloads``     Pass: BIST 219.0 mW, workload 139.6 mW (typical corner, estimate), both configurations name ``test=bist``
========================  ==============================================================================================================================================

Checks added after the release commit
-------------------------------------

Three checks were added after commit 6214846 and were run by hand, from the work tree's scripts at commit 1f6bf6c, on this run's outputs. They change no input of a flow stage.

========================================  ================================================================================================================
Check                                     Result on the release's outputs
========================================  ================================================================================================================
``scripts/scan_enable_timing``            Pass, 4 of 4: ``scan_en`` reaches all 14,191 scan-enable pins 12.438 ns after the port at slow (4.774 ns at
                                          fast), setup slack 16.490 ns (slow), hold slack 0.808 ns (slow) and 0.262 ns (fast). The TAP's clock gate has
                                          no hold check, because the constraints drop hold from ``core_clk`` to ``tck``
``scripts/antenna_deck``                  See below
``make handoff`` with ``lef_antenna``     Pass: 85 of 198 partition pins and 185 of 329 top pins carry gate area, 192 and 124 diffusion area, and the
                                          LEF reader accepts both LEFs. ``make handoff-cases`` failed every broken input, the dropped gate area included
========================================  ================================================================================================================

``scripts/antenna_deck`` on the release's merged top GDS (9,997,850 gate poly shapes, 4,816 diode markers) passed in 736 s: one gate, two fingers inside ``u_collector/u_buffer1/u_macro`` behind its pin ``B_DIN[21]``, stands at a cumulative ratio of 205.2 from Metal4 up against the limit of 200 (1.026 times), within the 1.1 times that the guidance lets stand for this stricter copy of the deck:

.. code-block:: text

   antenna_deck: gate at polygon: (5690.17,128.64;5690.17,129.2;5690.3,129.2;5690.3,128.64): ratio 205.2, 1.026 times the limit of Ant.b_Metal4 (200), Ant.b_Metal5 (200), Ant.b_TopMetal1 (200), Ant.b_TopMetal2 (200)
   PASS mtc_top: 8 items on 2 gate shapes over their limit, at most 1.026 times it, none over 1.1 times

The net, ``u_collector/u_buffer1/net9995``, joins the macro pin to one ``sg13g2_buf_8`` and has no diode. Its ratios are 22.2 on Metal2 (the macro's own Metal2 included), 168.0 on Metal3 and 14.1 on Metal4, and 0 on Metal5, where the copy finds the driver joined. OpenROAD's check passes the net. The kit's deck itself, run unchanged by hand on the candidate's GDS (the same database), reported no item in 12 minutes. The gate is over the kit's limit only in the stricter copy, and a diode beside the pin would clear it; no ECO was made for it.

Gate-level BIST with delays
---------------------------

``make bist-sdf`` ran on the candidate's clone, whose sign-off netlists are byte for byte this run's and whose slow-corner SPEF files differ from this run's only in their date lines. It passed 6 of 6 items: every one of the 99,931 timed instances has an SDF entry, 194,265 IOPATH and 241,516 INTERCONNECT entries were taken without an error, and the BIST run took 10,506 core cycles with the pass bit set and all 18 fail flags clear, as at zero delay. It took 23.5 minutes on one thread, of which the annotation took 10.5.

Hand-off
--------

``make handoff`` at commit 6214846 wrote every view of both levels and passed its checks. The stand-alone SDC check reads the kit's standard-cell Liberty, revision 0.1.4, where the flow and sign-off read the platform's 0.1.3. Worst slack in ns, sign-off's in brackets; ``capture``, ``bist`` and ``tap`` give the figures of ``func``:

=========  ======  ======  ===================  ===================
Level      Mode    Corner  Setup (sign-off)     Hold (sign-off)
=========  ======  ======  ===================  ===================
partition  func    slow    0.141 (0.189)        0.218 (0.264)
partition  func    fast    0.478 (0.505)        0.052 (0.075)
partition  shift   slow    4.595 (4.582)        0.218 (0.264)
top        func    slow    0.264 (0.283)        0.294 (0.345)
top        func    fast    2.144 (2.163)        0.049 (0.099)
top        shift   slow    3.759 (3.756)        0.294 (0.345)
=========  ======  ======  ===================  ===================

Every mode passes with no unmatched object and no unconstrained endpoint. ``scripts/scan_chain_definition`` traced every chain through the hand-off netlists, and ``scripts/check_lef_pins`` found none of the 339 and 341 pin shapes covered by a blockage.

Continuous integration
----------------------

No CI run was made on 6214846 itself. Before the release, clean clones of commit cfcf348 and of 27d3e81, the candidate's flow, passed ``.ci/run`` with 14 of 14 steps in 436 s and 474 s. After it, a clean clone of commit 715ee3a, which adds the three checks above, passed with an empty home folder, 14 of 14 steps in 385 s.

Not run
-------

The typical-corner flat insertion delay and a gate-level BIST with fast-corner delays were not run. The typical corner was measured later on this run's sign-off outputs (``runs/2026-12-22-top-view-clock-paths.rst``). The release is named by its commit, 6214846; a tag ``v1.1`` marks it in the work repository.
