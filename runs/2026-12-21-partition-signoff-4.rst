Partition sign-off, fourth run: SIGNOFF PASS
============================================

The partition (RTL at dfcbcb5) is the third routed database (``runs/2026-12-20-partition-signoff-3.rst``) after the ECO stage of ``flow/common/eco.tcl`` at commit 57dc99e, whose four attempts are in ``runs/2026-12-21-partition-eco.rst``. The ECO placed three ``sg13g2_buf_4`` beside ``u_accum1``'s memory pins (``BIST_ADDR[4]``, ``BIST_ADDR[5]``, ``BIST_REN``), added one buffer for a capacitance miss, resized one gate for setup, and routed 337 of 20,277 nets again. The flow ran on 8 threads.

``signoff run signoff/mtc_partition.toml --record -j 6 --out build/signoff/mtc_partition``:

.. code-block:: text

   SIGNOFF PASS mtc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``record`` is not applicable because the run wrote its 19 figures to ``runs/signoff.csv``.

Figures (from ``report.json`` of the run)
-----------------------------------------

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
Setup WNS, slow corner (func, capture,      +0.158 ns (``scan_in[3]`` to ``u_classifier/write_valid``); TNS 0
bist)
Setup WNS, fast corner                      +0.465 ns
Setup WNS, shift mode, slow                 +4.211 ns (output ``scan_out[0]``)
Hold WNS, fast corner (every mode)          +0.090 ns (``u_bist/address[3]`` to ``addr_issued[3]``)
Hold WNS, slow corner                       +0.237 ns
Router violations, DRC, LVS                 0, 0 (862 KLayout rules), clean (69,761 instances, 20,424 nets)
Slew, capacitance, fanout                   0 pins over (37 of 37 items)
Clock latency, skew (slow)                  1.313 ns, 0.570 ns; port-register skew 0.378 ns (at most 0.5)
Clock-pin slew at typical                   60.2 ps (at most 150)
Power over the BIST run (typical)           42.59 mW (macros 21.18, clock 9.17)
Static IR drop                              VDD 0.080% (0.96 mV), VSS 0.073% (limit 0.6%)
Cells, cell area, utilization               20,168 placed, 339,659 um2, 54.01% with the macros
Die, core                                   1,423.20 x 948.80 um, 1,413.60 x 941.22 um
Wire                                        996,515 um, 142,064 vias
Coverage, mutants                           100% lines, 100% branches; 90% mutants, 85% control
==========================================  ==================================================

The figures of the top that read this partition are in ``runs/2026-12-21-top-signoff.rst``.

Rebuilt after later ECO changes
-------------------------------

The ECO script gained code for the top afterwards (stronger cells for capacitance, buffers at register clock pins with hold repair), all of it gated by settings that only ``flow/mtc_top/eco_settings.tcl`` sets. The partition's ECO, final stage and views were then run again from its routed database with the script as committed, on 8 threads. ``5_4_eco.odb``, ``6_final.odb``, ``6_final.v``, the LEF and the three Liberty views came out byte for byte equal to the signed-off ones. The new ``6_final.gds`` differed only in the date fields of its library and structure headers (2,004 bytes, all at those fields), so the signed-off GDS file was put back, and the top takes the partition whose sign-off run is recorded here.
