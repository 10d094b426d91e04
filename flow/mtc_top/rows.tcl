# Top rows

# Keep cells clear of the macros
cut_rows -halo_width_x 20 -halo_width_y 10

# Keep every cell in the strip
# The margins beside the partition row would otherwise keep slivers of
# rows that no TopMetal1 strap reaches. The clock trunk runs down the west
# margin as wire and is buffered in the strip.
set block [ord::get_db_block]
set strip_top [[$block getCoreArea] yMax]
foreach inst [all_macros] {
  if { [[$inst getMaster] getName] eq "mtc_partition" } {
    set strip_top [expr { min($strip_top, [[$inst getBBox] yMin]) }]
  }
}
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $strip_top } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 909 "Removed $removed rows beside the partition row."
