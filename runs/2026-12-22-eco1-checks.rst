ECO 1 checks on release 1.1's outputs
=====================================

ECO 1 changes the top's RTL (header beat, ``IDCODE`` version 2), so the project checks that read ``designs/mtc_top.json`` or expect ``0x14D54001`` could not judge it. The latency simulation, ``check_reset_x``, ``bist_gatesim`` and ``ir_drop_workloads`` now take the design description as an option, and ``bist_gatesim`` also takes the expected ``IDCODE``. The defaults are release 1.1's values. ``mk/eco_checks.mk`` adds ``make eco1-signoff-checks-layout`` and ``make eco1-signoff-checks-flat`` with the ECO's values (Project checks, section Checks of ECO 1).

Every run below was made on the outputs of release 1.1's clean build (``runs/2026-12-22-release-1.1.rst``), linked read-only into ``build/``, with the scripts of commit ccb63d0 and the targets of commit 4699169. ``make eco1-source`` wrote the patched copy from ``eco/eco1/rtl.patch``, the only patch at that commit, so the copy's bench and latency bench are release 1.1's. Verilator had 3 threads (``JOBS=3``).

Release 1.1 with the defaults
-----------------------------

Each touched check gives release 1.1's figures again:

=====================================================  ==================================================================  =======
Check                                                  Result                                                              Time
=====================================================  ==================================================================  =======
``tests/latency/run.sh``                               Pass, 14 cycles (limit 14)                                          8 s
``check_reset_x`` on the final netlists                Pass, 712 samples of 24 outputs                                     not timed
``check_reset_x`` on the RTL                           Pass, 712 samples of 24 outputs                                     not timed
``bist_gatesim`` on the final netlists                 13 passed: ``idcode`` 0x14d54001, 10,506 core cycles in each run,   267 s
                                                       fault run reports exactly macros 9 (address 77) and 17 (200)
``bist_gatesim --rtl``                                 13 passed, the same figures                                         37 s
``ir_drop_workloads`` on both sign-off outputs         2 passed: BIST 219.03 mW, workload 139.55 mW (typical, estimate),   861 s
                                                       both configurations name ``test=bist``
=====================================================  ==================================================================  =======

The ECO's values
----------------

With the ECO's description each script reads the patched copy. It says which description and bench it uses, and the Verilator dependency files list the files of ``build/eco1/src``. The description is ``build/eco1/mtc_top-eco1.json`` (``ECO`` below).

=====================  ========================================================================================
Check                  Command and result
=====================  ========================================================================================
Latency                ``DESIGN=ECO BENCH=build/eco1/src/tests/latency tests/latency/run.sh``: pass, 14 cycles,
                       and 15 with all four updates in one bank, as in release 1.1
``check_reset_x``      ``scripts/check_reset_x --design ECO``: pass, 712 samples of 24 outputs
``bist_gatesim``       ``scripts/bist_gatesim --rtl --design ECO --idcode 0x24d54001``: 13 passed, ``idcode``
                       0x24d54001 in each of the three runs, 10,506 cycles, 40 s
``ir_drop_workloads``  ``scripts/ir_drop_workloads --design ECO`` on release 1.1's sign-off outputs: 2 passed
                       with release 1.1's figures, because the copy's bench is release 1.1's, with the bench
                       and the fault package from ``build/eco1/src/tb``, 938 s
=====================  ========================================================================================

The latency figure does not move, because the simulation counts from the input handshake to the last accumulator write and holds the accumulation period at 1,000 frames, so no readout and no header beat falls into it.

Bad inputs
----------

Each option fails when it selects the wrong design:

==============================  ======================================================================================
Run                             Result
==============================  ======================================================================================
Release 1.1, ECO's ``IDCODE``   ``bist_gatesim --idcode 0x24d54001 --only two-state`` on release 1.1's netlists:
                                ``FAIL two-state idcode: 0x14d54001 read, 0x24d54001 expected``, 3 passed, 1 failed
ECO, release 1.1's ``IDCODE``   ``bist_gatesim --rtl --design ECO --only two-state``:
                                ``FAIL two-state idcode: 0x24d54001 read, 0x14d54001 expected``, 3 passed, 1 failed
Malformed ``IDCODE``            ``bist_gatesim --idcode 0x24d5``: usage, exit 2
Missing description             Each of the four scripts: ``FAIL`` on the missing file, exit 1
==============================  ======================================================================================

The ECO's targets on release 1.1's top
--------------------------------------

The ECO's layout was not yet written, so both targets ran with release 1.1's top in its place (``ECO1_RESULTS``, ``ECO1_LOGS`` and ``ECO1_SIGNOFF`` set to release 1.1's top, ``ECO1_CHECKS=build/eco1/checks_release_top``), and with ``-o`` on the two stamps so that make rebuilt nothing. The ECO's design description and ``IDCODE`` stay in the lists, so ``bist_gatesim`` must fail there.

``make eco1-signoff-checks-layout`` took 1,173 s and ended with 2 of 8 failed:

=========================  =====================================================================================
Check                      Result
=========================  =====================================================================================
``check_scan``             Pass, 25 of 25: 16 chains of 869 to 885 flip-flops (1.8% apart), 45 lockup latches
``scan_shift``             Pass, 16 chains, 1,778 shift cycles
``check_reset_x``          Pass
Latency, patched RTL       Pass, 14 cycles
``bist_gatesim``           Fails as it must: 10 passed, the ``idcode`` item of each of the three runs failed
                           (0x14d54001 read, 0x24d54001 expected)
``check_hold_buffers``     Pass: partition 384, 1.81%; top 720, 2.82%
``check_scan_wire``        Fails, flat 8.10%, the listed miss of ``signoff/pending``
``antenna_deck``           Pass, one gate at 1.026 times its limit, as in release 1.1
=========================  =====================================================================================

``make eco1-signoff-checks-flat`` took 407 s and ended with 1 of 4 failed:

========================  ===================================================================================
Check                     Result
========================  ===================================================================================
``flat_timing``           Pass, 10 of 10: setup 0.219 ns (slow), hold 0.052 ns (fast)
``clock_tree``            Pass: insertion 4.445 ns, register skew 0.506 ns
``scan_enable_timing``    Pass, 4 of 4: setup slack 16.490 ns, hold 0.808 ns (slow) and 0.262 ns (fast)
``ir_drop_workloads``     Fails: ``FAIL inputs: missing signoff/mtc_top-eco1.toml``
========================  ===================================================================================

Not run
-------

The ECO's own layout (``build/eco1/flow/results/ihp-sg13g2/mtc_top/base/6_final.*``) and its sign-off output (``build/signoff/mtc_top-eco1``) did not exist yet, so no check has judged the patched top. ``signoff/mtc_top-eco1.toml`` is not in the tree, and the workload power check of the ECO fails until it is. The bench patch of the ECO is not in the tree either, so the runs with the ECO's description used release 1.1's bench. ``make signoff`` does not run the ECO's targets.
