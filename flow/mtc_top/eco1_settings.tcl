# ECO 1 repair settings, read by flow/common/eco.tcl

source [file join [file dirname [info script]] eco_settings.tcl]

# Keep release 1.1's cells
# Repair may buffer any net and size the cells that the patch added, but no
# standard cell of release 1.1 may be resized, swapped, removed or moved,
# since the sign-off configuration holds the ECO's placement to release
# 1.1's. Memories and partitions stay free, because the resizer inserts no
# buffer ahead of a pin of a cell that it must not touch, and it neither
# sizes nor moves them.
set ::eco_upsize_buffers 0
set stream [open $::env(ECO_NEW_CELLS)]
set patch_cells [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set patch_cells $name 1
}
close $stream
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![dict exists $patch_cells [$inst getName]] && ![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco1_settings: $kept cells of release 1.1 kept, [dict size $patch_cells] cells of the patch free to repair"
