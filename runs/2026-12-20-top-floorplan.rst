Top floorplan and placement checks
==================================

The top was taken from synthesis to global placement with the first views of the placed partition. Three runs stopped, each for a different cause, before the top placed.

Pin constraints read before the macros
--------------------------------------

.. code-block:: text

   [ERROR ODB-0261] Invalid value for '-region edge:interval'. Set the interval as the wildcard '*' or as a range 'begin-end' in microns.

The stock flow reads the pin constraints at the end of the first floorplan step, before the macro step places the partitions. ``flow/mtc_top/pins.tcl`` took the strip's top from the placed partitions and so found none. It now takes it from the core's north edge and the partition's height, which is where the macro step puts the row.

Rows that no strap reaches
--------------------------

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (5588.6400, 234.1400) - (5598.7200, 1149.3400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The 20 um halo closes the channels between the partitions but leaves columns of rows, about 10 um wide, in the west and east margins beside the partition row. The regular TopMetal1 pitch puts a VSS strap over the west column and nothing over the east one. A pair of narrow straps added in the west margin did not clear the fault, and removing every row above the strip did, but left the clock trunk no place for buffers.

The database after the failed grid showed why the pair had not helped: the regular pitch already puts VSS at x = 12.80 to 16.80 um, so the margin lacked only VDD. The final floorplan adds one VDD strap over the west column (x = 5.30 to 9.30 um) and removes only the east column, which nothing in the plan uses. The grid then built, and both rails got their six taps:

.. code-block:: text

   [INFO FLW-0909] Removed 244 rows beside the east partition.
   [INFO FLW-0908] VDD fed at 6 TopMetal2 taps.
   [INFO FLW-0908] VSS fed at 6 TopMetal2 taps.

Unconstrained scan outputs
--------------------------

The placement checks then stopped the flow:

.. code-block:: text

   FAIL check_setup: Warning: There are 16 unconstrained endpoints.
   FAIL check_setup:   scan_out[0]
   [ERROR FLW-0910] 17 placement checks failed

Each top ``scan_out`` port is driven by a partition's ``scan_out``, which the partition ties low until scan is stitched. The partition's timing model therefore has no arc to these pins, and the top's output delays find no path. This is correct until scan insertion, which gives the arcs. The top was placed past the check by hand for this pass, so that its timing could be read, and ``make top-gpl`` fails until then.

Not checked
-----------

Nothing of the top was routed. The grid's drop from the six taps is not measured.
