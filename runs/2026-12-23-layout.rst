Layout of 2026-12-23: both levels from the RTL with the packet header, the reset crossings and the bank bypass
==============================================================================================================

Three RTL changes reach both levels, so both were laid out again from ``rtl/`` in one run, on a machine whose ``build/`` was empty:

- 57eb987 takes ECO 1's header beat (265-beat packets) and ``IDCODE`` version 2 into the RTL, model and bench. ECO 1's scripts and make files stay in the tree and run at 28bda3e.
- 5611042 lets an empty accumulator bank queue issue the first lane push in the cycle it arrives (latency, partition).
- 815bcbc mends the crossings from ``cfg_clk`` and ``tck`` into the core across a core reset (top).

The layout is not signed off. The partition misses one capacitance limit by 0.41 fF, and the scan-only wiring is 8.08% against 8%. Both are rows of ``signoff/pending``. The second layout of the same day (``runs/2026-12-23-layout-2.rst``) buffers that memory output and takes both levels to SIGNOFF PASS.

Runs
----

=================================================================  ===========  ==============================================
Step                                                               Start (UTC)  Result
=================================================================  ===========  ==============================================
``make -j2 all NUM_CORES=8`` at 815bcbc                            06:51        both levels to GDS, partition in 69 min
``signoff run signoff/mtc_partition.toml --record`` (first)        08:00        SIGNOFF FAIL: slack, electrical
``make -j2 all NUM_CORES=7`` at f67f857 (partition ECO, 2 rounds)  09:00        partition ECO again, top again from its clock
                                                                                tree, 126 min
``signoff run signoff/mtc_partition.toml --record`` (second)       10:29        SIGNOFF FAIL: electrical (one pin)
``signoff run signoff/mtc_top.toml --record`` (first)              11:07        stopped after crossings failed
``signoff run signoff/mtc_top.toml --record`` at 0f2492d           11:18        27 checks pass, DRC still running when this record was written
Layout checks, run by hand on the final databases                  11:07        all pass but ``check_scan_wire``
Flat checks, run by hand on the sign-off outputs                   11:25        4 of 4 pass
=================================================================  ===========  ==============================================

The project checks were run as the commands that ``make signoff-checks-layout`` and ``make signoff-checks-flat`` list, and not through ``make``, because the ECO fix of c873009 changes an input of the partition's ECO stage, and ``make`` would have rebuilt both levels first.

Partition
---------

After placement the worst internal path is the new bank bypass, from the scatter-add's record queue to an accumulator memory's ``A_MEN``, 23 cells deep at +0.745 ns. Global route gave +0.175 ns.

The first sign-off failed on three small misses that the flow's ECO had left after routing. Its own check reported them (``after, at sign-off's factor: 1 slew``, ``worst slack min -0.029``):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_history1/u_macro/A_ADDR[1] 0.5976 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history0/u_macro/A_DOUT[35] 64.41 fF (at most 64)
   fail hold/func/fast_1p32V_m40C: -0.003461 ns (at least 0), u_bist/g_history[1].u_compare/addr_issued[1]$_DFF_PN0_/Q
        to u_bist/g_history[1].u_compare/addr_returned[1]$_DFF_PN0_/SCD; 2 of 5841 endpoints miss

The hold path is a scan link whose capture flip-flop hangs on a clock branch 0.21 ns later than the launch. The ECO's one round repairs hold with 0.05 ns in hand and then routes 2,380 nets again, which moved these three. Commit f67f857 gives the partition a second ECO round that starts from the first one's result, and a buffer beside any memory output still over its capacitance limit. The second round changed 15 cells and routed 386 nets again, and its check read no slew or capacitance miss, setup +0.152 ns and hold +0.068 ns.

The second sign-off passed slack and the slew limit, and still failed the capacitance of ``A_DOUT[35]`` at 64.41 fF. The new buffer was inserted with no load (``-load_pins`` empty in ``5_4_eco2_repair.log``), because ``get_pins`` read the brackets of the load's name, ``u_history_pipeline/read_data[35]$_DFF_PN0_/D``, as a pattern. Commit c873009 takes the loads as timer objects, which a session on this database found (one load). It came after this layout, so the miss stands in ``signoff/pending``.

The ECO's second round changed the partition's register latency, so ``make`` built the top again from its clock tree.

Top
---

The first sign-off of the top failed ``crossings``: the two flags that tell the register port and the TAP that the core's handshake is armed after a core reset are new crossings, and the configuration did not list them. Commit 0f2492d lists them with the handshake synchronizers.

The second sign-off at 0f2492d passed crossings and, by the time this record was written, 27 checks in all: lock, design, size, structure, placement, antenna, grid, equiv, bench, crossings, macros, parasitics, electrical (46 of 46), corners, slack (99 of 99), coverage, gatesim, constrained, clocks, exceptions, power, sdc, routing, ir, rtl, mutants and lvs. Frozen and rebuilt do not apply. Its DRC with 862 rules had run for over 50 minutes and had not ended, so the run has no verdict here. ``runs/signoff.csv`` keeps release 1.1's figures at both levels, since neither level passed.

Figures
-------

=========================================  ===================  =================================
Figure                                     ``mtc_partition``    ``mtc_top``
=========================================  ===================  =================================
Setup, hold (slow, fast; every mode)       +0.118, +0.070 ns    slack 99 of 99 pass
Flat setup, hold (both levels)             +0.295, +0.043 ns    (same flat figures)
DRC, LVS                                   0 of 862, clean      DRC running, clean
Static IR drop (BIST power)                0.116% (1.39 mV)     check passes
Power, BIST run, typical (estimate)        43.43 mW             BIST 216.5 mW flat
Clock latency, skew, port skew (ns)        1.434, 0.272, 0.167  flat insertion 4.404, skew 0.456
Cells, synthesis and placed                16,904, 20,729       not read
Cell area                                  345,333 um2          428,253 um2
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
``tests/latency/run.sh``   Pass: 392 lone events at the four partitions, worst 14 cycles, 14 with all four updates in one bank (limit 14)
``bist_gatesim``           Pass: ``IDCODE`` 0x24D54001, 10,506 core cycles in the four-state and two-state runs (limit 50,000). The fault run
                           reports exactly macros 9 (address 77) and 17 (address 200)
``check_utilization``      Pass: 54.43% (band 52 to 56%)
``check_hold_buffers``     Pass: partition 290, 1.37%. Top 975, 3.72% (limit 10%)
``check_scan_wire``        Fails: flat 483.7 of 5,987.5 mm, 8.08% (limit 8%). Partition 71.4 of 1,022.6 mm, top 198.0 of 1,897.0 mm
``antenna_deck``           Pass: no item over its limit on the merged top GDS (10,006,716 gate polygons, 4,880 diode markers)
``flat_timing``            Pass, 10 of 10 sessions: setup 0.295 ns (slow), hold 0.043 ns (fast), TNS 0
``clock_tree``             Pass at slow: insertion 4.404 ns (limit 5.1), register skew 0.456 ns (limit 0.6)
``scan_enable_timing``     Pass, 4 of 4: setup slack 15.732 ns (slow), hold slack 1.314 ns (slow) and 0.318 ns (fast) over 14,228 pins
``ir_drop_workloads``      Pass: BIST 216.5 mW, workload 137.3 mW (typical corner, estimate), both configurations name ``test=bist``
=========================  ==============================================================================================================

Not run
-------

- No clean-clone ``make signoff``: the stages ran through ``make all``, and the sign-off runs and project checks were started by hand as the commands that ``make signoff`` lists.
- ``make handoff`` and ``make handoff-cases`` were not run on this layout. The top's abstract views were written (``make -o`` on the stage records, at 11:35), but the hand-off waits for the top's sign-off run.
- ``make bist-sdf`` (gate-level BIST with the slow corner's delays) was not run on this layout.
- Density, which sign-off's DRC leaves out.
