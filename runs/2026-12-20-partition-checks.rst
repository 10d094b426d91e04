Partition placement checks, deliberate faults
=============================================

The placement checks (``flow/common/check_place.tcl``) were run on a globally placed stand-in of the partition, which had the real ports and the four memories but little logic, once on a clean database and once for each of four deliberate faults. Each fault was made in a scratch copy and never committed. The check must stop the flow with a non-zero exit on each.

First attempt
-------------

The checks first ran inside the global placement session, as a hook after placement. That run failed on every port buffer:

.. code-block:: text

   FAIL supply pin input657/VDD is not connected
   [ERROR FLW-0910] 1722 placement checks failed

The stock flow connects supplies only at its final report, so the cells that ``buffer_ports`` adds are unconnected until then. The check now runs ``global_connect`` first and fails only on a pin that no rule reaches.

A second fault showed that the hook could not see a constraint problem. An output without ``set_output_delay`` passed, because the session had already read the rewritten SDC of the previous stage and a second ``read_sdc`` only adds to it. The checks therefore run in a session of their own (``make ... run RUN_SCRIPT=flow/common/check_place.tcl``), which reads the globally placed database and the committed SDC and nothing else.

Faults and results
------------------

=====================================================  =====  ==========================================================
Fault                                                  Exit   Tool lines
=====================================================  =====  ==========================================================
None                                                   0      ``[INFO FLW-0911] Placement checks passed``
``set_input_delay`` on ``ev_dta*``, which matches      2      ``FAIL constraints: [WARNING STA-0366] port 'ev_dta*' not found.``
nothing
No output delay on ``res_data``                        2      ``FAIL check_setup: Warning: There are 64 unconstrained endpoints.``
``u_accum1`` moved 179 um north, onto ``u_accum0``     2      ``FAIL row ROW_78 runs under macro u_accum1/u_macro``
                                                              ``FAIL macros u_accum0/u_macro and u_accum1/u_macro overlap``
Clock gate marked dont_touch with ``VDD`` removed      2      ``[WARNING ODB-0383] u_gate/u_cell is marked do not touch``
                                                              ``FAIL supply pin u_gate/u_cell/VDD is not connected``
=====================================================  =====  ==========================================================

Not covered
-----------

``check_power_grid -floorplanning`` passed the unconnected clock gate, because it ignores cells that are not fixed, so the per-pin check is the one that catches it. A rotated macro was not tried here. The floorplan check of the project covers orientation against the plan.
