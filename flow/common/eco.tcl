# ECO on the routed database: electrical repair on extracted parasitics
#
# Reads 5_3_fillcell.odb (routed and filled), extracts its parasitics with
# the kit's extraction rules, and repairs slew, capacitance and fanout on
# them (slew and capacitance; fanout is left to the flow, whose count
# of it crashes here) with the level's margins (percent, in the file that ECO_SETTINGS
# names: ::eco_slew_margin and ::eco_cap_margin), which
# stand for sign-off's slow-corner capacitance factor of 1.12 and the
# difference between this extraction and sign-off's. Only new and resized
# cells may move: every other cell is locked through the detailed
# placement. The global route is brought up to date incrementally, every
# signal wire is routed again along its guides, antennas are checked and
# repaired as in the flow's detailed route, and the rows are filled again.
# The result is 5_4_eco.odb with its SDC; the Makefile then takes it as
# 5_route.odb. A summary of what changed goes to eco.rpt in the reports.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(ECO_SETTINGS)
set slew_margin $::eco_slew_margin
set cap_margin $::eco_cap_margin
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "ECO on 5_3_fillcell.odb: slew margin $slew_margin%, capacitance margin $cap_margin%"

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

proc report_violations { label } {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts $::report "$label: $slew slew and $cap capacitance violations"
  puts "ECO $label: $slew slew and $cap capacitance violations"
}

# The timer sees an extraction only once it is written and read back
proc extract { tag } {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$tag.spef
  log_cmd write_spef $spef
  log_cmd read_spef $spef
}

# Extract the routed database as it stands
extract before
report_violations "before, extracted, no margin"
report_check_types -max_slew -max_capacitance -violators
set before [cell_record $block]

# Repair on the extracted parasitics
remove_fillers
log_cmd global_route -start_incremental
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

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
# third routed partition, on off-grid macro and port pins). So every
# signal wire is destroyed and routed again along the global route's
# guides, which the incremental global route has brought up to date for
# the nets that changed.
# With nothing changed, the wires stand as they are.
set destroyed 0
foreach net [$block getNets] {
  if { [llength $touched] == 0 || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added [expr { [dict size $after] - [dict size $before] }]
puts $report "cells changed or added: [llength $changed] (net change in cell count $added); nets changed: [llength $touched]; signal wires destroyed and routed again: $destroyed"
foreach name $changed {
  puts $report "  [lindex [dict get $after $name] 0] $name"
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route with the flow's settings, then antennas as the flow does
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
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

# Judge the result on a fresh extraction, without margin
extract after
report_violations "after, extracted, no margin"
report_check_types -max_slew -max_capacitance -violators
puts $report "setup WNS [format %.3f [sta::worst_slack_cmd max]] ns, hold WNS [format %.3f [sta::worst_slack_cmd min]] ns (all corners, flow extraction, before margins)"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
