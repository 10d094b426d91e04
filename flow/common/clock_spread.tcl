# Register clock arrivals by branch

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_procs.tcl]

# Walk from a clock pin up to the root
# Returns the leaf buffer, the clock gates passed, the buffers passed and the
# root buffer below the port.
proc clock_path { iterm } {
  set leaf ""
  set gates {}
  set buffers 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { $leaf eq "" } {
      set leaf [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if { [regexp {lgcp} $master] } {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } else {
      incr buffers
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return [list $leaf $gates $buffers]
}

# Measure every register
set block [ord::get_db_block]
lassign [term_center [$block findBTerm core_clk]] root_x root_y
set table [open [file join $::env(REPORTS_DIR) clock_spread_$stage.csv] w]
puts $table "pin,arrival_ns,gate_level,gate,buffers,leaf,distance_um,x_um,y_um,leaf_x_um,leaf_y_um"
set count 0
dict for { pin arrival } [register_arrivals core_clk slow] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [clock_path $iterm] leaf gates buffers
  lassign [term_center $iterm] x y
  set leaf_center [term_center [[[ord::get_db_block] findInst $leaf] findITerm X]]
  set gate [expr { [llength $gates] ? [lindex $gates 0] : "-" }]
  set distance [expr { abs($x - $root_x) + abs($y - $root_y) }]
  puts $table [format "%s,%.4f,%d,%s,%d,%s,%.1f,%.1f,%.1f,%.1f,%.1f" $pin $arrival [llength $gates] $gate \
    $buffers $leaf $distance $x $y {*}$leaf_center]
  incr count
}
close $table
utl::info FLW 960 "Wrote the clock arrivals of $count registers at the slow corner from $stage."
