Partition ECO on the third routed database
==========================================

The third routed partition (RTL at dfcbcb5, ``runs/2026-12-20-partition-signoff-3.rst``) missed sign-off only on the slew of two memory inputs on one net, ``u_accum1/u_macro/A_BIST_ADDR[4]`` and ``B_BIST_ADDR[4]`` (0.72 ns against 0.60 ns at the slow corner). The flow gained an ECO stage on the routed database (``flow/common/eco.tcl``, ``make partition-eco``), described in the floorplan document, section Running the flow. It took four attempts, each judged by a ``signoff run`` of its own on 8 threads for the flow.

Cause of the miss
-----------------

The net runs about 450 um from a ``sg13g2_buf_4`` beside the BIST controller at (152, 66) um to the memory's pins at (351 to 362, 303) um. Sign-off's extraction gives it 234 fF. Global route had kept 30% of the slew limit in hand, which the routed wire exceeded.

Attempts
--------

=====  ==========================================================================  ===============================================================
Run    What the ECO did                                                            Sign-off (``signoff run signoff/mtc_partition.toml``)
=====  ==========================================================================  ===============================================================
1      ``repair_design`` with 25% margins on the flow's extraction, every signal   FAIL: setup -0.046 ns (2 BIST comparator endpoints), 16,864
       and clock wire routed again, extraction before the database was written     M2.d, 2,574 M3.d and 961 M4.d minimum-area errors, routing
                                                                                   fails the same; electrical, hold, LVS, IR pass
2      As run 1, plus a buffer beside the memory pins of every memory input        not judged: stopped when run 1's DRC showed the patch loss
       over its slew limit and ``repair_timing -setup`` with 0.1 ns in hand, on
       the extraction times 1.4
3      As run 2, in three sessions so that no database is written after an         FAIL only in ``record`` (setup moved by more than its
       extraction, clock wires kept, every other signal wire routed again          tolerance from the recorded -0.046 ns): 28 checks pass,
                                                                                   setup +0.156 ns, hold +0.087 ns, DRC and LVS clean
4      As run 3, but only the nets that the ECO changed are routed again (337 of   see ``runs/2026-12-21-partition-signoff-4.rst``
       20,277), after a probe session that finds no wire that the router cannot
       read back
=====  ==========================================================================  ===============================================================

Findings
--------

- The resizer's ``repair_design`` on read-in parasitics put its buffer beside the driver and left the 450 um wire in front of the memory (run 1), because it takes the wire behind a buffer that it adds as having no load (EST-0027). The ECO now places one ``sg13g2_buf_4`` beside the memory's pins for each memory input over its limit: on ``net6861`` (``A_BIST_ADDR[4]``, ``B_BIST_ADDR[4]``), ``net7885`` (``A_BIST_ADDR[5]``, ``B_BIST_ADDR[5]``) and ``bist_read`` (``A_BIST_REN``, ``B_BIST_REN``) of ``u_accum1``.
- ``extract_parasitics`` drops the router's patch wires from the database that it reads. Run 1 wrote the database after extracting it, and sign-off's routing and DRC checks found the minimum-area errors above. Its routing check noted that no wire had a patch. The ECO now extracts in sessions of its own.
- In a session that had extracted, the detailed router stopped on 36 nets with DRT-1010 (a diagonal wire, on off-grid memory and port pins). Run 1 therefore routed every wire again, which moved the BIST comparator path from +0.073 ns to -0.046 ns: the routed wires loaded ``u_bist/port_b_returned`` with 231 fF and a NAND2 of the comparator with 264 fF. Without extraction in the session, the probe of run 4 found no such wire, and only the changed nets were routed again.

Figures of run 3 (full signal reroute, not kept)
------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL mtc_partition (not signed off): 28 passed; failed: record
   fail setup_slack_ns: 0.15571, recorded as -0.045566 (within 0.146)
   figures: cell_area_um2=3.3966e+05 wire_length_um=9.9512e+05 power_mw=42.583 setup_slack_ns=0.15571 hold_slack_ns=0.087209
   PASS  drc          3 of 3 items passed, 1547 s

Run 3's database was replaced by run 4's, whose ECO script is the one committed at 57dc99e.
