Pin access in the abstract LEF
==============================

Release 1.0's LEF of either level could not be routed to from outside. ``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer with one blockage over the whole block, and the pins lie under it on their own layer. At the top that is Metal2 (event ports), Metal3 (west and east edges) and TopMetal2 (the 12 supply taps). In the partition it is Metal2 (every port on the south edge) and TopMetal1 (the supply stripes). A chip router that honours the blockage reaches none of these pins.

Change
------

``flow/common/write_views.tcl`` now rewrites the blockage section after ``write_abstract_lef``. On every layer it subtracts each pin shape of that layer, grown on all sides by the layer's spacing, from the blockage, and writes the rest as rectangles. Metal1 to Metal5 use the spacing table at a wide shape, with the pin's length as the parallel run (0.21 um for the 0.72 um signal pins). TopMetal1 uses 1.64 um and TopMetal2 2.0 um. The pins and everything else in the LEF are left as written.

``scripts/check_lef_pins`` reads a LEF back with OpenROAD's LEF reader after the kit's technology LEF. It fails when a pin shape overlaps a blockage on its own layer, when a blockage comes closer to a pin than that spacing, when the LEF has no pin or no blockage, and when the reader stops or warns. ``make handoff`` runs it on both hand-off LEFs. ``make handoff-cases`` and ``make lef-pins`` show it failing on ``tests/cases/handoff/lef_blockage_over_pins.awk``, which lays a whole-block rectangle over every layer again, as release 1.0 wrote it. ``make lef-pins`` also checks the flow's own LEFs without a sign-off output.

Runs
----

The check on release 1.0's LEFs (``make lef-pins``):

.. code-block:: text

   check_lef_pins: mtc_top cfg_clk on Metal3 at (0.000 254.000 0.720 254.200) is covered by the blockage (0.000 0.000 5881.920 1262.520)
   FAIL mtc_partition.lef: 339 of 339 pin shapes covered by a blockage on their own layer, 0 more with a blockage closer than the layer's spacing
   FAIL mtc_top.lef: 341 of 341 pin shapes covered by a blockage on their own layer, 0 more with a blockage closer than the layer's spacing

The views were then rewritten from release 1.0's final databases with the new script, the partition's with ``make partition-abstract NUM_CORES=1`` and the top's with the flow's views command for each corner. The same ``make lef-pins`` then gave:

.. code-block:: text

   check_lef_pins: mtc_top blocks TopMetal2 in 21 rectangles, 99.79% of its area
   PASS mtc_partition.lef: none of 339 pin shapes is covered by a blockage on its own layer or closer to one than the layer's spacing
   PASS mtc_top.lef: none of 341 pin shapes is covered by a blockage on its own layer or closer to one than the layer's spacing
   FAIL mtc_top_blockage_over_pins.lef: 341 of 341 pin shapes covered by a blockage on their own layer, 0 more with a blockage closer than the layer's spacing
   lef-pins: the check fails build/constraints/ci/mtc_top_blockage_over_pins.lef, as it must

A blockage edge moved by hand to 0.10 um from one Metal2 pin of the new top LEF also failed, as ``ev0_data[28]`` nearer than 0.210 um to the blockage. The pin sections of both LEFs are byte for byte those of release 1.0.

=================  =================  ===========  ===========  ==========================================
Level              Pin shapes         Covered      Covered      Blocked share of the block after,
                                      before       after        on the pins' layers
=================  =================  ===========  ===========  ==========================================
``mtc_partition``  198 Metal2,        339          0            Metal2 99.53%, TopMetal1 75.50%
                   141 TopMetal1
``mtc_top``        136 Metal2,        341          0            Metal2 and Metal3 100.00% (rounded),
                   193 Metal3,                                  TopMetal2 99.79%
                   12 TopMetal2
=================  =================  ===========  ===========  ==========================================

The partition's TopMetal1 opens by a quarter because its supply pins are the full-height grid stripes, and every stripe gets its spacing on both sides.

Effect on the top's build
-------------------------

The partition's LEF is an input of the top's floorplan by content, so the first ``make top-abstract`` redid the top's floorplan. It was stopped in global placement, and the top's views were written from release 1.0's final top database instead. The redone floorplan's power grid equals release 1.0's shape for shape (every special wire and via of ``VDD`` and ``VSS`` counted per layer and via type, for example 2,511 TopMetal2 to TopMetal1 vias on ``VDD``), so the cut at the partition's TopMetal1 stripes does not change how the top's grid joins them. In this work tree the top now starts again from global placement at the next ``make top-place``.

Picture of the top
------------------

The README's picture of release 1.0's routed top showed the partitions and the memories, but the strip's cells merged with their fill into one grey area at the die's scale. ``flow/common/layout_image.py --density 20`` now draws the die, partition and memory outlines and shades each 20 um square by the share of it that logic cells take, fill and decap left out. ``make top-gds-picture`` draws it from release 1.0's merged GDS in this work tree (``runs/2026-12-21-top-final-density.png``):

.. code-block:: text

   layout_image: cell share of the occupied bins at the 10th, 50th and 90th percentile: 0.12, 0.56, 0.79
   layout_image: 104021 logic cells in 20 um bins

The 104,021 cells are the top's 21,421 placed cells and four times the partition's 20,650.

Not run
-------

No router has connected to the new pins. The top was not placed or routed against the new partition LEF, and no sign-off or ``make handoff`` ran on these views, because this work tree holds no sign-off output. ``make handoff-cases`` was not run for the same reason. The new check ran only through ``make lef-pins`` and by hand.
