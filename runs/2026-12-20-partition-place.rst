Partition placement, first full RTL
===================================

The first complete partition RTL (commit 0830d91) was taken through synthesis, floorplan and placement on the outline sized from the plan's estimate, at the slow corner with 5% derates and 0.22 ns of setup uncertainty, with ideal clocks. Timing met at placement, but the synthesized area was larger than the estimate that the outline rested on.

Cause
-----

The floorplan step counts the synthesized cells once the ABC buffers are removed:

.. code-block:: text

   Cell type report:                       Count       Area
     Macro                                     4  378894.32
     Inverter                               1479    8426.07
     Clock gate cell                          33    1017.88
     Sequential cell                        2682  131387.96
     Multi-Input combinational cell        13288  117219.31
     Total                                 17486  636945.54

That is 258,051 um2 of cells, against the 234,800 um2 that the planned 270,000 um2 of final cells implies. At 1.15 times the synthesized area the final database would fill 56.4% of the 1.199 mm2 core, over the 54% of the plan, and the placed database already stood at 54.5%, at the top of the band that the floorplan check allows.

Fix
---

The core was resized to hold 1.15 x 258,051 + 378,894 um2 at 54%, which needs 1,251,209 um2. It is now 2,862 sites by 241 rows (1,373.76 x 910.98 um) in a die of 1,383.36 x 922.24 um, still 1.5:1. The macro bands keep their heights, and the south band grows from 117.18 to 136.08 um. The derivation is in the Floorplan document.

Results
-------

=============================  ========================  ========================
Figure                         Planned outline           Resized outline
=============================  ========================  ========================
Die (um)                       1,353.60 x 902.40         1,383.36 x 922.24
Core (um2)                     1,198,956                 1,251,468
Synthesized cells, no buffers  17,482 (258,051 um2)      17,482 (258,051 um2)
Placed instances               19,642                    19,726
Placed cell area (um2)         274,419                   275,570
Utilization placed             54.5%                     52.3%
Utilization at 1.15 x synth    56.4%                     54.0%
Worst setup slack, slow        +0.514 ns                 +0.417 ns
TNS                            0                         0
=============================  ========================  ========================

Both runs passed the placement checks. The picture ``2026-12-20-partition-place.png`` shows the resized run, drawn by ``flow/common/layout_image.py`` from the placed DEF. After the resize the worst paths all start at the input buffer's entry count and end at its slots, 22 cells deep. They pass through the history pipeline's same-pixel compare, which decides whether the head entry leaves the buffer:

.. code-block:: text

      slack  arrival stages  check     startpoint -> endpoint
      0.417    6.457     22  setup     u_input_buffer/count[2]$_DFF_PN0_/CLK -> u_input_buffer/slot[124]$_DFFE_PN0P_/D

After the partition's clock tree was built (``make partition-cts``) the same family stays worst, at +0.246 ns (``u_input_buffer/slot[117]``), and hold repair left a worst hold slack of 0.000 ns at the fast corner with 191 buffers.

Not checked
-----------

No global route or scan insertion was run in this pass, so the placed slack has neither routed parasitics nor the 0.18 ns that scan flops add. The figures rest on the SRAMs' slow Liberty views and the flow's placement parasitics.
