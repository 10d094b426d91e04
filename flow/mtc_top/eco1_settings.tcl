# ECO 1 repair settings, read by flow/common/eco.tcl

source [file join [file dirname [info script]] eco_settings.tcl]

# Keep release 1.1's cells
# The sign-off configuration holds the ECO's placement to release 1.1's.
# Setup repair may size and buffer only the cells of the patch, so release
# 1.1's cells are dont_touch through it. Electrical repair runs
# without that, because the resizer inserts no buffer ahead of a pin of a
# dont_touch cell and the new loads on release 1.1's nets need buffers.
# Every cell of release 1.1 whose master is unchanged stays locked through
# each legalization; one that electrical repair resized may move, and the
# sign-off check of the placement lists it.
set ::eco_upsize_buffers 0
set stream [open $::env(ECO_NEW_CELLS)]
set patch_cells [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set patch_cells $name 1
}
close $stream
set start_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![dict exists $patch_cells [$inst getName]] && ![[$inst getMaster] isFiller] } {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco1_settings: [dict size $start_cells] cells of release 1.1, [dict size $patch_cells] cells of the patch"

# Set or clear dont_touch on release 1.1's standard cells
proc eco1_hold_start_cells { value } {
  set block [ord::get_db_block]
  dict for { name master } $::start_cells {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
      $inst setDoNotTouch $value
    }
  }
}

# Hold repair only inserts buffers, and those go ahead of release 1.1's
# scan inputs, so it runs without dont_touch too.
rename repair_timing eco1_repair_timing
proc repair_timing { args } {
  set setup [expr { [lsearch -exact $args -hold] < 0 }]
  eco1_hold_start_cells $setup
  set status [catch { eco1_repair_timing {*}$args -skip_pin_swap -skip_gate_cloning -skip_buffer_removal } result]
  eco1_hold_start_cells 0
  if { $status } {
    error $result
  }
  return $result
}

rename detailed_placement eco1_detailed_placement
proc detailed_placement { args } {
  set block [ord::get_db_block]
  set locked 0
  set resized {}
  dict for { name master } $::start_cells {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    if { [[$inst getMaster] getName] ne $master } {
      lappend resized $name
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "eco1_settings: $locked more cells of release 1.1 locked for the legalization; resized: [llength $resized] ([join $resized {, }])"
  eco1_detailed_placement {*}$args
}
