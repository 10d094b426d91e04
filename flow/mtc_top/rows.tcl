# Top rows

# Keep cells clear of the macros
cut_rows -halo_width_x 20 -halo_width_y 10

# Remove the sliver of rows beside the east partition
# Nothing in the plan sits there, and the regular strap pitch need not
# reach it. This takes every row that lies wholly east of the partition
# row, down to the strip's full-width rows. The west margin keeps its rows
# for the clock trunk's buffers.
set block [ord::get_db_block]
set east_edge 0
set strip_top [[$block getCoreArea] yMax]
foreach inst [all_macros] {
  if { [[$inst getMaster] getName] eq "mtc_partition" } {
    set east_edge [expr { max($east_edge, [[$inst getBBox] xMax]) }]
    set strip_top [expr { min($strip_top, [[$inst getBBox] yMin]) }]
  }
}
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] xMin] >= $east_edge } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 909 "Removed $removed rows beside the east partition."
