Partition, first whole sign-off run
===================================

The routed partition (RTL dfcbcb5, flow at commit de9398d, database ``6_final.odb`` and ``6_final.gds`` of 20:33) was given to ``signoff run signoff/mtc_partition.toml`` in full, at 4 jobs, in 21 minutes. The verdict was SIGNOFF FAIL: 20 checks passed and 9 failed. The run is the first at any level with extracted parasitics, DRC and LVS.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": ev_data[27], ...
   FAIL  lvs          10 of 11 items passed
           fail shorts: 1 shorts: VDD [u_accum0/u_macro_77/VDD (16.32, 425.25)] with VSS [...]
   FAIL  slack        81 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.91544 ns, u_bist/port_b_returned$_DFF_PN0_/Q to
                u_bist/g_accum[0].u_compare/fail_addr[3]$_DFFE_PN0P_/D; 19 of 5841 endpoints miss, by 14.78 ns in all
   FAIL  routing      5 of 6 items passed
           fail shorts: 1 shorts: VDD to VSS on Metal4 at 15.023 574.560 um
   FAIL  clocks       16 of 20 items passed
           fail slew/func/typ_1p20V_25C: 194.85 ps (at most 150), u_bist/history_men$_DFF_PN0_/CLK; 1 of 2620 pins over
   FAIL  electrical   12 of 37 items passed
           fail slew/func/slow_1p08V_125C: 38 pins over; worst u_history0/u_macro/A_BIST_EN 1.413 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_scatter_add/g_bank[0].u_bank/read_data[2]$_DFF_PN0_/Q 393 fF
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=bist_fault,...: BENCH FAIL: 9 errors
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (706.61, 610.73)
   ERROR record       runs/signoff.csv has no row for mtc_partition

Diagnosis and fixes
-------------------

- gatesim: the flattened netlists name the macros ``\u_u_history1.u_macro``, so the bench's memory model matched no fault to the partition macros and BIST reported them clean. The model now matches the parts of a fault's name in order. ``signoff run signoff/mtc_partition.toml --only gatesim`` then passed 22 of 22 items (commit 5d7375b).
- structure: bits 31:27 of the event bus are zero by the interface, and the partition needs no ``scan_mode``. They are listed under ``[[allow]]`` with that reason (commit 5d7375b).
- slack: every failing endpoint lies in the partition's BIST comparators, where the port-B select fans out to the 32-bit compare of each two-port macro in the cycle of the registered read data. The functional paths meet timing (setup slack in shift +4.35 ns, hold +0.034 ns at the fast corner). The compare needs a register stage after the port select, an RTL change for the next pass.
- routing and lvs: one VDD to VSS short on Metal4 at the west edge of ``u_accum0``'s macro, from the macro grid. Open for the power grid script.
- electrical and clocks: the macros' BIST inputs and the accumulator read-data registers drive more than the flow's final repair left within limits. Open for the flow's repair settings.
- drc: one NW.b1 at (706.6, 610.7) um. Open.

Each open item stands in ``signoff/pending`` with its figure.

Figures
-------

================================  ========================  ====================
Figure                            Result                    Limit
================================  ========================  ====================
Setup slack, slow, func           -0.915 ns                 0
Setup slack, fast and typical     +0.503 and +0.433 ns      0
Hold slack, fast                  +0.034 ns                 0
Clock latency and skew            1.281 and 0.530 ns
Port skew                         0.364 ns
Power (bench workload)            27.6 mW
Static IR drop                    0.126%                    0.6%
Utilization                       53.2%                     54%
Placed cells                      19,612
Cell area                         329,232 um2
Router violations                 0                         0
DRC violations                    1                         0
Mutants                           27 of 30, 17 of 20        26 of 30, 14 of 20
Coverage                          pass                      90%
================================  ========================  ====================

Not checked: flat timing with the top, the top level itself, density in DRC, and the inside of the SRAM macros (black boxes in DRC and LVS). The power figure comes from the bench's workload run; the power comparison in ``doc/checks.rst`` estimates that the BIST run draws more, so the IR drop must be judged again on that run.
