# Placed timing report

set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]

# Report the worst setup paths of each group at the slow corner
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -scenes slow \
  -format end -digits 3 >> $report

# Print the figures that the run record takes
# Setup is worst at the slow corner, so the figures over all corners are the slow corner's.
utl::info FLW 920 [format "Placed setup WNS %.3f ns, TNS %.3f ns" \
  [expr { min(0.0, [sta::worst_slack_cmd max]) * 1e9 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
report_design_area

# Connect the cells that repair added and check every supply
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the placed design for its picture
write_def [file join $::env(RESULTS_DIR) 3_place.def]
