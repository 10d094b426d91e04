# ECO 1 repair settings, read by flow/common/eco.tcl

source [file join [file dirname [info script]] eco_settings.tcl]

# Keep release 1.1's cells
# The sign-off configuration holds the ECO's placement to release 1.1's.
# Setup repair may size and buffer the cells of the patch and, as below,
# the release cells next to it or on its failing paths; every other
# release cell is dont_touch through it. Electrical repair runs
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
# Setup repair may also size the release cells that share a net with a
# cell of the patch, and those on a path whose setup slack is under
# ::eco_setup_margin when the repair starts, and buffer ahead of their
# pins: the second routed patch left -0.217 ns at sign-off's factor on
# res_tready through release 1.1's o21ai_1 driving 0.109 pF to the
# collector's full[0], and -0.207 ns where a new nor3_2 drives 0.131 pF
# into release 1.1's u_queue/outstanding[2], which the resizer does not
# buffer while that register is dont_touch. The cells so freed are
# listed; a resized one keeps its place unless legalization must move it.
proc eco1_hold_start_cells { value } {
  set block [ord::get_db_block]
  set free [dict create]
  if { $value } {
    dict for { name - } $::patch_cells {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
          continue
        }
        foreach other [$net getITerms] {
          dict set free [[$other getInst] getName] 1
        }
      }
    }
    set critical 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if { $name ne "" && [dict exists $::start_cells $name] && ![dict exists $free $name] } {
          dict set free $name 1
          incr critical
        }
      }
    }
    puts "eco1_settings: setup repair may change $critical cells of release 1.1 on paths under $::eco_setup_margin ns and [expr { [dict size $free] - $critical }] cells on the patch's nets"
  }
  set held 0
  dict for { name master } $::start_cells {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
      set hold [expr { $value && ![dict exists $free $name] }]
      $inst setDoNotTouch $hold
      incr held $hold
    }
  }
  if { $value } {
    puts "eco1_settings: $held cells of release 1.1 dont_touch through setup repair"
  }
}

# Drive the slow stages that setup repair leaves with a buffer
# On the extracted wires the resizer sizes gates but inserts no buffer,
# and the third routed patch kept -0.461 ns at the repair factor where a
# new sg13g2_nor3_2, the largest of its kind, drives 0.131 pF into
# u_queue/outstanding[2]. On every path still under ::eco_setup_margin,
# each output whose slow-corner slew is over ::eco1_drive_slew (ns) and
# that is not a port or a clock gets an sg13g2_buf_8 beside it that takes
# all of its net's loads, so that the gate drives only the buffer.
set ::eco1_drive_slew 0.6
proc eco1_drive_long_nets { } {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set done [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      set inst_name [get_full_name [$pin instance]]
      if { $inst_name eq "" || [get_property $pin direction] ne "output" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew <= $::eco1_drive_slew } {
        continue
      }
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      if { [dict exists $done $net_name] } {
        continue
      }
      dict set done $net_name 1
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
      incr count
      log_cmd insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name eco1_drive_$count -net_name eco1_drive_net_$count
      puts "eco1_settings: eco1_drive_$count after $inst_name ([get_full_name $pin] at [format %.3f $slew] ns) for [llength $loads] loads"
    }
  }
  puts "eco1_settings: $count buffers added after slow stages"
}

# Hold repair only inserts buffers, and those go ahead of release 1.1's
# scan inputs, so it runs without dont_touch too.
rename repair_timing eco1_repair_timing
proc repair_timing { args } {
  set setup [expr { [lsearch -exact $args -hold] < 0 }]
  eco1_hold_start_cells $setup
  set status [catch { eco1_repair_timing {*}$args -skip_pin_swap -skip_gate_cloning -skip_buffer_removal } result]
  eco1_hold_start_cells 0
  if { !$status && $setup } {
    eco1_drive_long_nets
  }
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
