# Placed timing report

set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]

# Report the worst setup paths of each group at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $report

# Tabulate the worst path to each of the worst endpoints
# Stages count the cells after the launching register or port.
set table [open [file join $::env(REPORTS_DIR) 3_place_worst.rpt] w]
puts $table [format "%8s %8s %6s  %-9s %s" slack arrival stages check "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
                    -sort_by_slack -scenes slow] {
  set pins [lreverse [[$path_end path] pins]]
  foreach pin [lrange $pins 0 3] {
    if { [get_property $pin is_register_clock] } {
      set pins [lrange $pins [lsearch -exact $pins $pin] end]
      break
    }
  }
  set stages 0
  foreach pin $pins {
    if { ![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output" } {
      incr stages
    }
  }
  if { ![sta::Pin_is_top_level_port [lindex $pins 0]] } {
    incr stages -1
  }
  puts $table [format "%8.3f %8.3f %6d  %-9s %s -> %s" [expr { [$path_end slack] * 1e9 }] \
    [expr { [$path_end data_arrival_time] * 1e9 }] $stages [$path_end check_role] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $table

# Print the figures that the run record takes
# Setup is worst at the slow corner, so the figures over all corners are the slow corner's.
utl::info FLW 920 [format "Placed setup worst slack %.3f ns, TNS %.3f ns" \
  [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
report_design_area

# Connect the cells that repair added and check every supply
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the placed design for its picture
write_def [file join $::env(RESULTS_DIR) 3_place.def]
