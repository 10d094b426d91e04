# Ports held by case analysis and their nets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/$stage.spef
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# Return the ports that the constraints read last hold at a constant
proc held_ports { } {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if { $value in {0 1} } {
      lappend held [list [get_full_name $port] $value]
    }
  }
  return $held
}

# Add up the routed wire of a net and of every buffer net below it
proc tree_of { net } {
  set nets [list $net]
  set buffers 0
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $nets NULL]
  }
  return [list $nets $buffers]
}

# Report a held port's tree: buffers, span, loads and their worst slew
proc report_tree { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [tree_of $net] nets buffers
  set loads 0
  set worst 0.0
  set worst_pin ""
  set xs {}
  set ys {}
  foreach tree_net $nets {
    foreach iterm [$tree_net getITerms] {
      if { ![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      incr loads
      lassign [term_center $iterm] x y
      lappend xs $x
      lappend ys $y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [sta::find_pin $name] slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  if { $loads == 0 } {
    puts [format "%-12s no loads" $port]
    return
  }
  puts [format "%-12s %3d buffers  %5d loads over %.0f x %.0f um  worst slew %.3f ns at %s" $port $buffers $loads \
    [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
    [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }] $worst $worst_pin]
}

# List the ports held in the flow's own constraints
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set flow_held [held_ports]
puts "Ports held by case analysis in the flow's constraints: [expr { [llength $flow_held] ? $flow_held : {none} }]"

# List the ports that the functional mode holds, and their nets
read_sdc $::env(FUNC_SDC_FILE)
set func_held [held_ports]
puts "Ports held by case analysis in the functional mode: [llength $func_held]"
foreach entry $func_held {
  report_tree [lindex $entry 0]
}
