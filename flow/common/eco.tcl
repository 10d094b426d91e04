# ECO on the routed database: electrical and setup repair on extracted
# parasitics
#
# The ECO runs in four sessions, chosen by ECO_STEP, because extraction
# drops the router's patch wires from the database that it reads (M2.d,
# M3.d and M4.d minimum-area errors by the thousand at sign-off), so no
# database is written from a session that has extracted:
# - extract: reads 5_3_fillcell.odb (routed and filled), or the database
#   that ECO_START names for a further round, and writes its
#   extraction with the kit's rules, scaled by ::eco_cap_factor (1.12,
#   sign-off's slow-corner factor) and by that factor times
#   (1 + ::eco_margin / 100) for repair;
# - repair: reads the same database with the scaled extraction. Every memory
#   input over its slew limit gets a buffer beside its pins that drives
#   only the memory's pins on that net, since the resizer takes the wire
#   behind a buffer that it adds as none and left the long wire in front
#   of the memory on the third routed partition. The resizer then repairs
#   slew and capacitance everywhere else, and setup with
#   ::eco_setup_margin (ns); where the level asks, a buffer or flip-flop
#   still over its capacitance limit is replaced by a stronger one, and a
#   register clock pin over a slew limit gets a buffer of its own, with
#   hold repaired after it. Only new and resized cells move: every other
#   cell is locked through the detailed placement. The global route is
#   brought up to date incrementally, the nets that changed are routed
#   again, antennas are checked and repaired as in the flow's detailed
#   route, the rows are filled again, and the result is written as
#   5_4_eco.odb with its SDC. A probe step before it makes the same
#   changes and lists the wires that the router cannot read back;
# - check: extracts 5_4_eco.odb at sign-off's factor and adds the
#   violations and worst slacks to eco.rpt.
# The settings are in the file that ECO_SETTINGS names; the Makefile then
# takes 5_4_eco.odb as 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set start [expr { [info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_3_fillcell.odb" }]
load_design [expr { $step eq "check" ? "5_4_eco.odb" : $start }] 5_route.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(ECO_SETTINGS)
set signoff_factor $::eco_cap_factor
set repair_factor [expr { $::eco_cap_factor * (1.0 + $::eco_margin / 100.0) }]
set spef_before $::env(OBJECTS_DIR)/eco_before.spef
set spef_repair $::env(OBJECTS_DIR)/eco_repair.spef
set spef_after $::env(OBJECTS_DIR)/eco_after.spef

# Write the extraction, scaled by a factor
proc extract { spef factor } {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd adjust_rc -cc_factor $factor -gndc_factor $factor
  log_cmd write_spef $spef
}

if { $step eq "extract" } {
  extract $spef_before $signoff_factor
  extract $spef_repair $repair_factor
  exit
}

set report [open $::env(REPORTS_DIR)/eco.rpt [expr { $step eq "check" ? "a" : "w" }]]
if { $step eq "probe" } {
  close $report
  set report [open /dev/null w]
}

proc report_violations { label } {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts $::report "$label: $slew slew and $cap capacitance violations"
  puts "ECO $label: $slew slew and $cap capacitance violations"
}

if { $step eq "check" } {
  extract $spef_after $signoff_factor
  log_cmd read_spef $spef_after
  report_violations "after, at sign-off's factor"
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set text [sta::redirect_string_end]
  puts $report "after, at sign-off's factor in every corner:\n[string trim $text]"
  puts $text
  close $report
  exit
}

puts $report "ECO on $start: repair on the extraction times $repair_factor, judged at $signoff_factor"

# Take a record of every cell: master, place and nets
proc cell_record { block } {
  set record [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    dict set record [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [lsort -unique $nets]]
  }
  return $record
}

# Pins over their slew limit, as the timer reports them
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The routed database as it stands, at sign-off's factor, then repair on
# the repair factor's extraction
log_cmd read_spef $spef_before
report_violations "before, at sign-off's factor"
report_check_types -max_slew -max_capacitance -violators
log_cmd read_spef $spef_repair
report_violations "before, at the repair factor"
set before [cell_record $block]
remove_fillers
log_cmd global_route -start_incremental

# Where the level gives a window (::eco_clock_window, ns), every register
# branch of core_clk that arrives earlier than the latest register less
# the window gets delay cells ahead of its leaf buffer. The routed tree
# reaches the bands between the partition's memories over the memories,
# and those branches arrive up to 0.3 ns after the rest, which the tree
# builder's placement estimate does not show. Registers that a non-leaf
# buffer or a clock gate drives directly get a leaf buffer of their own
# first. The level can name the latest arrival to aim at
# (eco_clock_latest, a proc); else it is the level's own latest register.
if { [info exists ::eco_clock_window] } {
  source [file join [file dirname [info script]] clock_procs.tcl]
  set pad_cells { sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 }

  # Return the rising core_clk arrival at a timer pin in ns, slow corner
  proc pin_arrival { pin } {
    sta::worst_slack_cmd max
    return [expr { [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow] * 1e9 }]
  }

  # Return the input and output pins of a buffer, as timer pins
  proc buffer_pins { cell } {
    return [list [get_pins -of_objects $cell -filter "direction == input"] \
      [get_pins -of_objects $cell -filter "direction == output"]]
  }

  # Group the register clock pins by the cell that drives them
  # Pins are kept as timer objects, since the netlist's escaped names do
  # not survive a round trip through get_pins.
  proc clock_branches { } {
    set branches {}
    dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
      if { ![dict exists $corners slow] } {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { [llength $driver] != 1 } {
        continue
      }
      dict lappend branches [get_cells -of_objects $driver] [list $pin [expr { [dict get $corners slow] * 1e9 }]]
    }
    return $branches
  }

  # Tell whether a buffer drives register clock pins alone
  proc is_leaf { cell registers } {
    set inst [sta::sta_to_db_inst $cell]
    if { ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
      return 0
    }
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    return [expr { $loads == [llength $registers] }]
  }

  set branches [clock_branches]
  set arrivals {}
  dict for { driver registers } $branches {
    lappend arrivals {*}[lmap entry $registers { lindex $entry 1 }]
  }
  lassign [spread $arrivals] earliest - latest
  set own_latest $latest
  if { [llength [info procs eco_clock_latest]] } {
    set latest [eco_clock_latest]
  }
  set low [expr { $latest - $::eco_clock_window }]
  puts $report [format "clock: %d registers at %.3f to %.3f ns (slow), aiming at %.3f to %.3f ns" \
    [llength $arrivals] $earliest $own_latest $low $latest]
  set pads 0
  set leaves 0
  dict for { driver registers } $branches {
    set times [lmap entry $registers { lindex $entry 1 }]
    lassign [spread $times] branch_min - branch_max
    if { $branch_min >= $low } {
      continue
    }

    # Give early registers of a shared net a leaf buffer of their own
    set leaf $driver
    if { ![is_leaf $driver $registers] } {
      set early {}
      set xs {}
      set ys {}
      set times {}
      foreach entry $registers {
        lassign $entry pin arrival
        if { $arrival < $low } {
          lappend early $pin
          lappend times $arrival
          lassign [term_center [sta::sta_to_db_pin $pin]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set name eco_clock_leaf_[incr leaves]
      set leaf [log_cmd insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $early 0]] \
        -load_pins $early -location [list [lindex [spread $xs] 1] [lindex [spread $ys] 1]] -buffer_name $name \
        -net_name ${name}_net]
      set times [lmap pin $early { pin_arrival $pin }]
      lassign [spread $times] branch_min - branch_max
    }

    # Put delay cells ahead of the leaf until its registers reach the window
    set head $leaf
    set leaf_output [lindex [buffer_pins $leaf] 1]
    set base [pin_arrival $leaf_output]
    for { set stage 0 } { $stage < 3 && $branch_min < $low } { incr stage } {
      set head_input [lindex [buffer_pins $head] 0]
      lassign [term_center [sta::sta_to_db_pin $head_input]] x y
      set name eco_clock_pad_[incr pads]
      set pad [log_cmd insert_buffer -buffer_cell [lindex $pad_cells 0] -net [get_nets -of_objects $head_input] \
        -load_pins $head_input -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      set chosen ""
      foreach cell $pad_cells {
        replace_cell $pad $cell
        set shift [expr { [pin_arrival $leaf_output] - $base }]
        if { $chosen ne "" && $branch_max + $shift > $latest } {
          replace_cell $pad $chosen
          break
        }
        set chosen $cell
        if { $branch_min + $shift >= $low } {
          break
        }
      }
      set shift [expr { [pin_arrival $leaf_output] - $base }]
      puts $report [format "clock: %s ahead of %s, %s, branch %.3f to %.3f ns now %.3f to %.3f ns" \
        [get_full_name $pad] [get_full_name $leaf] $chosen $branch_min $branch_max [expr { $branch_min + $shift }] [expr { $branch_max + $shift }]]
      set branch_min [expr { $branch_min + $shift }]
      set branch_max [expr { $branch_max + $shift }]
      set base [expr { $base + $shift }]
      set head $pad
    }
  }
  set arrivals [dict values [register_arrivals core_clk slow]]
  lassign [spread $arrivals] earliest - latest_now
  puts $report [format "clock: %d delay cells and %d leaf buffers added; registers now at %.3f to %.3f ns (slow)" \
    $pads $leaves $earliest $latest_now]
}

# Buffer each memory input over its slew limit beside the memory's pins
set buffered 0
set memory_loads [dict create]
proc find_iterm { block name } {
  if { ![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] } {
    return NULL
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    return NULL
  }
  return [$inst findITerm $pin_name]
}
foreach name [slew_violators] {
  set iterm [find_iterm $block $name]
  if { $iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal] } {
    continue
  }
  dict lappend memory_loads [[$iterm getNet] getName] $name
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
dict for { net_name pins } $memory_loads {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    set full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] && [lsearch -exact $pins $full] < 0 } {
      lappend pins $full
    }
  }
  set x 0.0
  set y 0.0
  foreach name $pins {
    set box [[find_iterm $block $name] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set x [expr { $x / [llength $pins] / $units }]
  set y [expr { $y / [llength $pins] / $units }]
  incr buffered
  log_cmd insert_buffer -buffer_cell $::eco_memory_buffer -net [get_nets $net_name] -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name eco_memory_buffer_$buffered -net_name eco_memory_net_$buffered
  puts $report "memory input buffer eco_memory_buffer_$buffered on $net_name for [join $pins {, }]"
}

# Repair the rest, then setup on the same wires
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
log_cmd repair_design -verbose

# Where the level gives a size (::eco_buffer_drive), a buffer that
# repair_design added above with less drive is given that size. The new
# buffers' wires have no extraction yet (EST-0027), so repair_design picks
# sg13g2_buf_1 for them. It counts antenna diodes as fanout, which
# sign-off does not, and split such a net on the top's core reset with two
# sg13g2_buf_1 that slowed it by 1.9 ns. repair_timing does not repair
# recovery, so that reset path then missed it by 0.015 ns.
if { [info exists ::eco_buffer_drive] } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $cells_before $name] || ![regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] } {
      continue
    }
    set cell [get_cells -quiet $name]
    if { $drive < $::eco_buffer_drive && $cell ne "" } {
      log_cmd replace_cell $cell sg13g2_buf_$::eco_buffer_drive
      puts $report "$name from $master to sg13g2_buf_$::eco_buffer_drive, as a buffer that repair added"
    }
  }
}
log_cmd repair_timing -setup -setup_margin $::eco_setup_margin -verbose

# Where the level asks for it (::eco_upsize_buffers), a buffer or
# flip-flop whose unchanged output net is still over its capacitance limit
# is replaced by the same cell with at least twice its drive where the
# library has one, else the strongest there is, which has the larger
# limit. The resizer left such nets at the top, each ending on a
# partition pin: a sg13g2_buf_1 driving 324 fF at sign-off (limit 300 fF),
# and a scan flip-flop's output.
proc capacitance_violators { } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
if { [info exists ::eco_upsize_buffers] && $::eco_upsize_buffers } {
  foreach name [capacitance_violators] {
    set iterm [find_iterm $block $name]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(sg13g2_(?:buf|dfrbpq|sdfrbpq))_([0-9]+)$} $master -> base drive] } {
      puts $report "capacitance over its limit at $name ($master), left to the resizer"
      continue
    }
    set stronger ""
    foreach size { 2 4 8 16 } {
      if { $size > $drive && [[ord::get_db] findMaster ${base}_$size] ne "NULL" } {
        set stronger ${base}_$size
        if { $size >= 2 * $drive } {
          break
        }
      }
    }
    if { $stronger eq "" } {
      puts $report "capacitance over its limit at $name ($master), no stronger cell"
      continue
    }
    log_cmd replace_cell [get_cells [$inst getName]] $stronger
    puts $report "[$inst getName] from $master to $stronger, for its capacitance"
  }
}

# Every memory output still over its capacitance limit gets a buffer beside
# the pin that takes over the whole net, since the resizer leaves the net
# of a macro's output as it is (64.4 fF against 64 fF on a history
# memory's read data at sign-off).
set output_buffers 0
foreach name [capacitance_violators] {
  set iterm [find_iterm $block $name]
  if { $iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal] } {
    continue
  }
  # Take the loads as timer objects, since get_pins reads the brackets of a
  # name as a pattern and matched no load of the first round
  set net [get_nets -of_objects [sta::find_pin $name]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] == 0 } {
    error "eco: no load found on the net of $name"
  }
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  incr output_buffers
  log_cmd insert_buffer -buffer_cell $::eco_memory_buffer -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name eco_memory_output_buffer_$output_buffers -net_name eco_memory_output_net_$output_buffers
  puts $report "memory output buffer eco_memory_output_buffer_$output_buffers on [get_full_name $net] for $name, [llength $loads] loads"
}

# Where the level gives a limit (::eco_clock_pin_slew, ns), a register
# clock pin whose slew is over it on the repair factor's extraction gets
# a buffer beside it, on its own branch of the clock net. The tree builder
# left the top's TAP data register, spread along 1.5 mm of the strip, on
# leaf nets whose far pins reached 272 ps at the typical corner (limit 150).
# The extra buffer delays those pins, so hold is then repaired with
# ::eco_hold_margin (ns).
if { [info exists ::eco_clock_pin_slew] } {
  set clock_buffers 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] } {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if { $pin eq "" || [get_property $pin slew_max] <= $::eco_clock_pin_slew } {
        continue
      }
      set box [$iterm getBBox]
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
      incr clock_buffers
      puts $report "clock pin $name at [format %.3f [get_property $pin slew_max]] ns: buffer eco_clock_buffer_$clock_buffers"
      lappend clock_pins [list [$net getName] $pin $x $y]
    }
  }
  set index 0
  foreach entry [expr { [info exists clock_pins] ? $clock_pins : {} }] {
    lassign $entry net_name pin x y
    incr index
    log_cmd insert_buffer -buffer_cell $::eco_clock_buffer -net [get_nets $net_name] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  }
}

# Repair hold after any change to the clock tree
if { [info exists ::eco_clock_pin_slew] || [info exists ::eco_clock_window] } {
  set hold_margin [expr { [info exists ::eco_hold_margin] ? $::eco_hold_margin : 0.0 }]
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize only what repair added or resized
set after_repair [cell_record $block]
set changed {}
dict for { name entry } $after_repair {
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $entry 0] } {
    lappend changed $name
  }
}
set is_changed [dict create]
foreach name $changed {
  dict set is_changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route again every net whose pins changed or moved
set after [cell_record $block]
set touched {}
dict for { name entry } $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $entry } {
    lappend touched {*}[lindex $entry 3]
  }
}
dict for { name entry } $before {
  if { ![dict exists $after $name] } {
    lappend touched {*}[lindex $entry 3]
  }
}
set touched [lsort -unique $touched]

# The detailed router cannot read back some of its own wires: where a
# path that ends in an extended point is followed by another path, it
# joins the two into a diagonal wire and stops (DRT-1010, 36 nets of the
# third routed partition, on off-grid memory and port pins). The probe
# step makes the same changes and starts the router, which names every
# such net before it stops; the Makefile lists them in eco_reroute.txt,
# and the repair step destroys their wires together with those of the
# nets that changed. Every other wire stays as routed, patches included.
set reroute {}
set reroute_file $::env(OBJECTS_DIR)/eco_reroute.txt
if { $step eq "repair" && [file exists $reroute_file] } {
  set stream [open $reroute_file]
  set reroute [split [string trim [read $stream]] "\n"]
  close $stream
}
set destroyed 0
foreach name [lsort -unique [concat $touched $reroute]] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added [expr { [dict size $after] - [dict size $before] }]
puts $report "cells changed or added: [llength $changed] (net change in cell count $added); nets changed: [llength $touched]; nets that the router cannot read back: [llength $reroute]; wires destroyed and routed again: $destroyed"
foreach name $changed {
  puts $report "  [lindex [dict get $after $name] 0] $name"
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route with the flow's settings, then antennas as the flow does
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if { $step eq "probe" } {
  # Start the router only to learn which wires it cannot read back
  catch { detailed_route {*}$route_args -droute_end_iter 1 }
  exit
}
if { $destroyed > 0 } {
  log_cmd detailed_route {*}$route_args
}
set iterations 0
while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "The ECO left unrouted nets."
}

# Fill the rows again and join the supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
