# Stage figures for the run records

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [string match {[4-6]_*} $stage]
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Take the best parasitics that the stage has
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics extracted
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Count cells by kind, without fill
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  if { [string match hold* $name] } {
    set kind hold
  } elseif { [regexp {^(clkbuf|clkload|delaybuf|clock_|macro_clock)} $name] } {
    set kind clock
  } elseif { [string match sg13g2_antenna* [$master getName]] } {
    set kind diode
  } else {
    continue
  }
  dict incr kinds "$kind count"
  dict set kinds "$kind area" [expr { ([dict exists $kinds "$kind area"] ? [dict get $kinds "$kind area"] : 0) + $area }]
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / 1e6 }]

# Print the figures, one line each
puts "REPORT stage $stage, parasitics $parasitics"
puts [format "REPORT cells %d, cell area %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $cells $cell_area $macro_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
foreach kind { clock hold diode } {
  if { [dict exists $kinds "$kind count"] } {
    puts [format "REPORT %s cells %d, %.0f um2 (%.2f%% of cell area)" $kind [dict get $kinds "$kind count"] \
      [dict get $kinds "$kind area"] [expr { 100 * [dict get $kinds "$kind area"] / $cell_area }]]
  }
}
foreach corner $::env(CORNERS) {
  puts [format "REPORT %s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -format end -scenes [lindex $::env(CORNERS) 0]
report_checks -path_delay min -group_path_count 5 -format end -scenes [lindex $::env(CORNERS) end]
