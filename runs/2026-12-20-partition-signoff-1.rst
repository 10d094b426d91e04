Partition sign-off, first routed database
=========================================

The partition (RTL at dfcbcb5) was routed to GDS on the resized core and judged in full by ``signoff run signoff/mtc_partition.toml -j 4``. Detailed routing took 36 min 47 s on four threads and ended after eight iterations with no violation (5,664, 1,582, 1,356 and 74 after the first four) and no antenna violation. The verdict:

.. code-block:: text

   SIGNOFF FAIL mtc_partition (not signed off): 20 passed; failed: gatesim, structure, routing, drc, lvs, slack, clocks, electrical, record

Failures by class
-----------------

==============  =====  ====================================================================================
Check           Count  Cause
==============  =====  ====================================================================================
routing, lvs    1      VDD to VSS on Metal4 where ``u_history1`` and ``u_accum0`` abut (y = 574.56 um)
slack           19     Setup at the slow corner, -0.915 ns, ``u_bist/port_b_returned`` to the BIST comparators
electrical      38     Slew at macro inputs (``A_BIST_EN`` 1.413 ns against 1.0, ``A_BIST_ADDR`` 0.74 against
                       0.6), and 11 flip-flop outputs over 300 fF (``u_scatter_add`` bank ``read_data``)
clocks          1      Clock slew of 194.85 ps at typical on ``u_bist/history_men``, against 150 ps
drc             1      ``NW.b1`` at (706.61, 610.73), inside the ``u_history1`` outline
structure       6      Unread inputs ``ev_data[31:27]`` and one more, not listed as allowed
gatesim         2      The ``bist_fault`` run fails on the synthesized netlist as on the final one
record          1      ``runs/signoff.csv`` has no row for the partition yet
==============  =====  ====================================================================================

The short and the LVS short are one fault. The plan puts ``u_history1`` and ``u_accum0`` back to back, and the macro step placed them touching. Both macros' upright Metal4 supply pins reach their edges, and where a VDD pin of one met a VSS pin of the other they shorted. ``flow/mtc_partition/macros.tcl`` now keeps the pair one row (3.78 um) apart.

The setup, slew and capacitance misses share a cause. The flow estimated nominal wire capacitance and repaired to zero margin, while sign-off extracts the slow corner with 1.12 times the capacitance and checks every corner. The flow's worst setup slack went from +0.086 ns at global route to -0.425 ns on its own extraction and -0.915 ns at sign-off. The worst path starts at a flip-flop whose output drove 244 fF with a 1.5 ns slew. The flow now estimates with sign-off's factors at each corner (``flow/common/parasitics.tcl``), and repairs with margins of 0.15 ns on setup, 30% on slew and 20% on capacitance. Read again with the scaled capacitances, the same global route database shows -0.305 ns and the macro slew misses, so the repair can see them.

The structure and gatesim failures are not in the layout. Bits 31:27 of the event bus and ``scan_mode`` are now listed under ``[[allow]]`` with their reason. The gatesim failure came from the bench's memory model, which matched no fault to the partition's macros because the flattened netlists name them ``\u_u_history1.u_macro``. The model now matches the parts of a fault's name in order, and ``signoff run signoff/mtc_partition.toml --only gatesim`` then passed 22 of 22 items on the same netlists (commit 5d7375b). The NW.b1 marker lies inside a memory's outline and is being looked into.

Figures
-------

======================================  =========================
Figure                                  Value
======================================  =========================
Setup WNS, func, slow / fast            -0.915 ns / +0.503 ns
Hold WNS, func, slow / fast             +0.151 ns / +0.034 ns
Hold WNS, shift, fast                   +0.034 ns
Setup WNS, shift, slow                  +4.353 ns
Clock latency, skew (slow)              1.281 ns, 0.530 ns
Port skew                               0.364 ns
Router violations, DRC, LVS             0, 1, 1 short
Static IR drop                          0.126% (1.512 mV), limit 0.6%
Power                                   27.6 mW (clock 9.4 mW)
Utilization                             53.2%
Placed cells, wire                      19,612, 986 mm
======================================  =========================

Not checked
-----------

The same database was then judged again with ``signoff run signoff/mtc_partition.toml --record`` (26 min at 4 jobs), after the gatesim and structure fixes and with each remaining miss in ``signoff/pending``. The verdict was SIGNOFF OPEN: 22 checks passed, and routing, drc, lvs, slack, clocks and electrical are open with the figures above. That run wrote ``runs/signoff.csv``. Its power and IR drop come from the sustained workload, which the later power comparison found to be the lighter run. The scan, floorplan and utilization scripts of the project were not run on this database.
