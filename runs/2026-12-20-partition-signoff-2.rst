Partition sign-off, second routed database
==========================================

The partition (RTL at dfcbcb5) was routed again with the fixes of the first sign-off run: the back-to-back memories one row apart, estimates at sign-off's extraction corners, and repair margins of 0.15 ns on setup, 30% on slew and 20% on capacitance. Detailed routing took 31 min 50 s on four threads, with no violation and no antenna violation. The verdict, against the pending list of the first run:

.. code-block:: text

   SIGNOFF FAIL mtc_partition (not signed off): 22 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical

Routing, DRC, LVS and clocks fail only because nothing fails under their pending rows any more: the abutment short is gone, and with it the NW.b1 marker and the LVS short, and the clock-pin slew at the typical corner is within 150 ps.

Remaining misses
----------------

==========  =======  ===============================================================================
Check       Count    Miss
==========  =======  ===============================================================================
slack       6        Setup -0.147 ns at the slow corner, ``u_bist/port_b_returned`` to
                     ``u_bist/g_accum[1].u_compare/fail_addr[6]``, 0.763 ns in all
slack       5        Hold -0.013 ns at the fast corner in func, shift, capture and bist, short
                     shift and data paths inside the history comparators
electrical  8        Flip-flop outputs over 300 fF at the slow corner, worst 349 fF
                     (``u_bist/g_history[1].u_compare/expected_returned[61]``)
electrical  7        Scan ports joined straight to flip-flops and latches, without a buffer
==========  =======  ===============================================================================

The flow's own extraction, which is nominal, showed +0.304 ns setup and -0.023 ns hold. Against sign-off, global route therefore reads the slow-corner setup of these paths about 0.36 ns too well even with the scaled capacitance, and routing takes about 0.07 ns of hold from the fast corner. The partition is now routed again with repair at global route holding 0.45 ns of setup, 0.15 ns of hold and 50% of capacitance in hand (``flow/common/grt_layers.tcl``), and with a buffer at every scan port after stitching (``flow/common/scan_stitch.tcl``).

Figures
-------

======================================  ==================================
Figure                                  Value
======================================  ==================================
Setup WNS, slow / fast                  -0.147 ns / positive
Hold WNS, fast                          -0.013 ns
Clock latency, skew (slow)              1.298 ns, 0.536 ns
Port skew                               0.336 ns
Router violations, DRC, LVS             0, 0, clean
Static IR drop                          0.089%, limit 0.6%
Power                                   43.0 mW (from the BIST run)
Utilization                             53.5%
Placed cells, cell area, wire           19,773, 333,274 um2, 992 mm
======================================  ==================================

Not checked
-----------

The run was not recorded with ``--record``. The figures of ``runs/signoff.csv`` are those of the first run, so the record check fails on the power, which now comes from the BIST run, and on the setup slack.
