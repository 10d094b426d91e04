Second layout of 2026-12-23: the partition's ECO with the memory output buffer, and the top after it
======================================================================================================

The first layout of 2026-12-23 (``runs/2026-12-23-layout.rst``) left one partition miss: ``u_history0/u_macro/A_DOUT[35]`` drove 64.41 fF against its 64 fF limit, because the ECO's buffer for memory outputs found no load. Commit c873009 takes the loads as timer objects. This run is ``make -j2 all NUM_CORES=8`` at 1b107a1, on the same machine, with the first layout's stages in ``build/``. The RTL is 815bcbc's, as before: only the flow changed.

``make`` redid what that change reaches, by the content of each stage's inputs: the partition's two ECO rounds, its final stage and its views. The ECO changed the partition's register latency in its views, so the top was built again from its clock tree.

Runs
----

=================================================================  ===========  ==============================================
Step                                                               Start (UTC)  Result
=================================================================  ===========  ==============================================
``make -j2 all NUM_CORES=8`` at 1b107a1                            12:48        partition ECO, final and views by 13:35, top
                                                                                from its clock tree to GDS by 14:22
``signoff run signoff/mtc_partition.toml --record`` (first)        13:43        stopped at 613 s: electrical failed on the four
                                                                                pending rows, under which nothing failed
``signoff run signoff/mtc_partition.toml --record`` at 5c2eb5b     13:53        SIGNOFF PASS, 29 checks
``signoff run signoff/mtc_top.toml --record -j 10``                14:32        SIGNOFF PASS, 30 checks, DRC in 6,214 s
``make top-abstract``, then ``make signoff-checks-layout``         14:32        views written; all pass but ``check_scan_wire``
``make bist-sdf`` commands, by hand                                14:44        pass: 10,506 core cycles with the slow corner's
                                                                                delays, every timed instance annotated
Flat checks, run by hand on the sign-off outputs                   15:02        4 of 4 pass
``make top-abstract`` at 6a6867c                                   15:27        partition views byte for byte as before, top
                                                                                views without the input driver
``make handoff``, then ``make handoff-cases``                      16:27        handoff: PASS; every case fails as it must
=================================================================  ===========  ==============================================

The flat checks read only the sign-off outputs' netlists and parasitics, which the top's run had written by then, so they were run as the commands that ``make signoff-checks-flat`` lists while the top's DRC was still running. The gate-level BIST with delays was run the same way, as the commands of ``make bist-sdf``.

Partition
---------

The ECO's first round inserted ``eco_memory_output_buffer_1``, a ``sg13g2_buf_4``, between ``u_history0/u_macro/A_DOUT[35]`` and its one load, and changed 373 cells in all, routing 2,386 wires again. Its own check then read setup +0.145 ns and hold -0.029 ns. The second round changed 14 cells, routed 88 wires again and read no slew or capacitance miss, setup +0.151 ns and hold +0.069 ns (``eco_round1.rpt``, ``eco_round2.rpt``).

The first sign-off failed its electrical check only on ``signoff/pending``, since sign-off fails a pending row under which nothing fails; every other check finished by then had passed. It was stopped at 613 s, the four capacitance rows were removed (5c2eb5b), and the run started again. The second run gave SIGNOFF PASS with 29 checks and renewed the partition's rows of ``runs/signoff.csv`` (150c427).

Top
---

The top was built again from its clock tree against the partition's new views. Its ECO changed 83 cells and routed 258 wires again; its check read no slew or capacitance miss, setup +0.393 ns and hold +0.096 ns (``eco.rpt``).

The top's sign-off, started at 150c427 with the configuration of 0f2492d, gave SIGNOFF PASS with 30 checks: lock, design, size, structure, placement, antenna, equiv, grid, bench, parasitics, electrical (46 of 46), slack (99 of 99), corners, crossings, coverage, macros, gatesim, exceptions, clocks, constrained, sdc, power, routing, rtl, ir, mutants, lvs, drc (862 rules, 6,214 s), levels and goals. Frozen, rebuilt, faults and record do not apply. It renewed the top's rows of ``runs/signoff.csv`` (dd8e34d).

Top views
---------

The guidance on closing (``signoff help closing``, section ihp-sg13g2, at size, Partitions, and section asap7, at 20,000 cells and more) says to write each view in a session of one corner, which the flow did, and to write the views from constraints without ``set_driving_cell``, since ``write_timing_model`` counts the driver into every arc. The partition's constraints leave the driver out for the views; the top's did not, so its views counted a ``sg13g2_buf_4`` at every input, the clock ports included. Commit 6a6867c makes ``set_driving_cell`` do nothing while the views' session reads the constraints, at both levels, and prints how many it left out (0 at the partition, 1 at the top).

``make top-abstract`` then rewrote the views. The partition's three Liberty files came out byte for byte as before, and ``make handoff`` found its LEF and Liberty equal to those that the top's sign-off had read, so the top's stages and the sign-off runs still hold. In the top's views 2,310 values changed at each corner: at slow, every clock-to-output arc fell by 0.035 to 0.168 ns, and the setup and hold arcs at the inputs moved by up to 0.228 ns either way, the most at ``res_tready``; at fast the arcs moved by at most 0.070 ns. The clock tree paths of the top's views are replaced by the flat arrivals either way and came out as before. Release 1.1's top views have the same error; ``doc/integration.rst`` lists it among the changes since release 1.1.

Hand-off
--------

``make handoff`` at 6a6867c wrote both levels' folders from these databases and sign-off runs and passed every check: the 16 chain definitions (871 to 888 flip-flops), each mode's stand-alone constraints read back on the views alone with no unmatched object and no unconstrained endpoint, the LEF pins and antenna areas, and the top views' ``core_clk`` tree paths within 0.030 ns of the flat arrivals. The constraints check reads the kit's cell Liberty (revision 0.1.4), where sign-off reads the platform's 0.1.3:

.. code-block:: text

   mode     corner     setup  sign-off      hold  sign-off
   func     slow       0.065    0.1056    0.2074     0.253      (mtc_partition)
   func     fast      0.4472    0.4741    0.0426    0.0699
   func     slow       0.367    0.3928    0.3006    0.3373      (mtc_top)
   func     fast      2.1255    2.1451    0.0749    0.0967

``make handoff-cases`` then saw each hand-off check fail on its broken input: a broken constraints file, the scan chain edits of ``tests/cases/handoff/``, pins under a blockage, a dropped gate area and a top view without the partitions' clock tree.

Figures
-------

=========================================  ===================  =================================
Figure                                     ``mtc_partition``    ``mtc_top``
=========================================  ===================  =================================
Setup, hold (slow, fast; every mode)       +0.106, +0.070 ns    +0.393, +0.097 ns
Flat setup, hold (both levels)             +0.302, +0.043 ns    (same flat figures)
DRC, LVS                                   0 of 862, clean      0 of 862, clean
Static IR drop (BIST power)                0.116% (1.40 mV)     0.354% (4.25 mV)
Power, BIST run, typical (estimate)        43.43 mW             202.16 mW; BIST 216.5 mW flat
Clock latency, skew, port skew (ns)        1.434, 0.271, 0.164  flat insertion 4.399, skew 0.454
Cells, synthesis and placed                16,904, 20,728       15,808, 21,765
Cell area                                  345,327 um2          428,231 um2
Mutants (all, control)                     93.3%, 85.0%         90.0%, 95.0%
Coverage (lines, branches)                 100%, 100%           100%, 99.6%
=========================================  ===================  =================================

Project checks
--------------

=========================  ==============================================================================================================
Script                     Result
=========================  ==============================================================================================================
``check_floorplan``        Pass, 11 of 11 items
``check_scan``             Pass at both levels: 16 chains of 871 to 888 flip-flops (1.9% apart), 44 lockup latches, 3,608 of 3,608 top
                           flip-flops of ``core_clk`` and ``cfg_clk`` on chains
``scan_shift``             Pass at both levels (4 and 16 chains)
``check_reset_x``          Pass
``tests/latency/run.sh``   Pass: worst 14 cycles, 14 with all four updates in one bank (limit 14)
``bist_gatesim``           Pass: ``IDCODE`` 0x24D54001, 10,506 core cycles in the four-state and two-state runs (limit 50,000). The fault run
                           reports exactly macros 9 (address 77) and 17 (address 200)
``check_utilization``      Pass: 54.43% (band 52 to 56%)
``check_hold_buffers``     Pass: partition 290, 1.37%. Top 974, 3.71% (limit 10%)
``check_scan_wire``        Fails: flat 483.5 of 5,987.4 mm, 8.08% (limit 8%). Partition 71.4 of 1,022.6 mm, top 197.9 of 1,896.9 mm
``antenna_deck``           Pass: no item over its limit on the merged top GDS (10,006,722 gate polygons, 4,860 diode markers)
``flat_timing``            Pass, 10 of 10 sessions: setup 0.302 ns (slow), hold 0.043 ns (fast), TNS 0
``clock_tree``             Pass at slow: insertion 4.399 ns (limit 5.1), register skew 0.454 ns (limit 0.6)
``scan_enable_timing``     Pass, 4 of 4: setup slack 15.731 ns (slow), hold slack 1.322 ns (slow) and 0.323 ns (fast) over 14,228 pins
``ir_drop_workloads``      Pass: BIST 216.5 mW, workload 137.3 mW (typical corner, estimate), both configurations name ``test=bist``
=========================  ==============================================================================================================

Not run
-------

- No clean-clone ``make signoff``: the stages ran through ``make all`` on the first layout's ``build/``, the layout checks through ``make signoff-checks-layout``, and the sign-off runs and flat checks by hand as the commands that ``make signoff`` lists.
- Density, which sign-off's DRC leaves out.
