# Clock tree paths from clock arrivals

# Return the earliest and latest arrival of every clock at its sinks
# The sinks are the clock pins of the registers and of the memories. The
# result is a dict of clock, sense, side (min or max) and the sink's
# transition, in ns from the clock's edge, in the terms of a Liberty
# clock tree path: positive_unate where the sink sees the edge that left
# the clock pin, negative_unate where it sees the opposite one. The
# slack query brings the timing graph up to date.
proc clock_tree_paths { } {
  sta::worst_slack_cmd max
  set sinks [all_registers -clock_pins]
  foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $macro] {
      if { [get_property $pin is_clock] } {
        lappend sinks $pin
      }
    }
  }

  set paths {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach transition { rise fall } {
      foreach side { min max } {
        dict for { key time } [::clock_arrival::edges $vertex $transition $side] {
          lassign $key clock corner edge
          set sense [expr { $edge eq $transition ? "positive_unate" : "negative_unate" }]
          set time [expr { $time * 1e9 }]
          if { [dict exists $paths $clock $sense $side $transition] } {
            set time [tcl::mathfunc::$side $time [dict get $paths $clock $sense $side $transition]]
          }
          dict set paths $clock $sense $side $transition $time
        }
      }
    }
  }
  return $paths
}
