# Flat timing of one mode at one corner

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)

  # Count drivers with loads that the parasitics left out
  set missing 0
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    foreach line [split $listing "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        set net [get_nets -quiet $name]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
        puts "flat_timing: no parasitics on the net of $name"
      }
    }
  }

  # Report the worst paths of each check
  sta::redirect_file_begin $::env(FLAT_REPORT)
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
  sta::redirect_file_end

  # Name the worst path of each check
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
      puts [format "WORST %s %s %s %.3f" $check [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      break
    }
  }

  # Take the slack and its sum over the failing endpoints
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "RESULT %s %s %.3f %.3f %.3f %.3f %d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $missing]
} message]} {
  puts "ERROR $message"
  exit 1
}
