# Wire parasitics of the flow's estimates

# Scale the platform's capacitances to sign-off's extraction corners
# Sign-off extracts the slow corner with 1.12 times the nominal
# capacitance and the fast corner with 0.88 times. The flow's estimates
# take the same factors, so that repair sees the loads and slews that
# sign-off will time. Vias and resistances are taken as they stand. The
# work is done in a procedure so that the caller's variables stay as
# they were.
proc scale_platform_parasitics { } {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command before capacitance after] } {
      foreach { corner factor } { slow 1.12 fast 0.88 typ 1.0 } {
        if { $corner in $::env(CORNERS) } {
          $command {*}$before -capacitance [expr { $capacitance * $factor }] {*}$after -corner $corner
        }
      }
    } elseif { [regexp {^\s*set_layer_rc\s} $line] } {
      uplevel #0 $line
    }
  }
}
scale_platform_parasitics
