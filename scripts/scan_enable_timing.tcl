# Timing of scan_en at every scan-enable pin, flat, at one corner

# The sign-off modes hold scan_en by case analysis, so no mode times its tree.
# Here the shift constraints are read and scan_en is then freed and given the
# tester's budget, like scan_in: it changes up to SCAN_EN_BUDGET ns after the
# mean clock arrival and must settle before the next rising edge of the shift
# clock. Only paths from scan_en are judged.
if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]
  set corner $::env(FLAT_CORNER)
  set budget $::env(SCAN_EN_BUDGET)
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] -max $budget [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

  # Every scan-enable pin: the scan flip-flops' and the clock gates' SCE
  set targets [dict create]
  foreach pin [get_pins -hierarchical */SCE] {
    dict set targets [get_full_name $pin] 1
  }
  if {[dict size $targets] == 0} {
    error "no SCE pin in the netlists"
  }

  # One path to each endpoint, for setup and for hold
  sta::redirect_file_begin $::env(FLAT_REPORT)
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  set count [expr {[dict size $targets] + 1000}]
  set capture_clocks [dict create]
  foreach {check delay} {setup max hold min} {
    set worst ""
    set latest ""
    set reached [dict create]
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                    -group_path_count $count -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set points [get_property $path points]
      set arrival [get_property [lindex $points end] arrival]
      set delay_from_port [expr {$arrival - [get_property [lindex $points 0] arrival]}]
      dict set reached $endpoint 1
      if {$delay eq "max"} {
        dict set capture_clocks $endpoint [get_name [get_property $path endpoint_clock]]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_endpoint $endpoint
      }
      if {$delay eq "max" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
        set latest_from_port $delay_from_port
      }
    }
    # Name the scan-enable pins that no path reached
    # The constraints drop hold from core_clk to tck, so a tck gate's pin has
    # a setup path and no hold path.
    set unreached 0
    set excepted 0
    foreach pin [dict keys $targets] {
      if {[dict exists $reached $pin]} {
        continue
      }
      if {$delay eq "min" && [dict exists $capture_clocks $pin] && [dict get $capture_clocks $pin] eq "tck"} {
        puts "EXCEPTED $check $pin captured by tck"
        incr excepted
        continue
      }
      if {$unreached < 5} {
        puts "UNREACHED $check $pin"
      }
      incr unreached
    }
    if {$worst eq ""} {
      error "no $check path from scan_en"
    }
    set other [expr {[dict size $reached] - ([dict size $targets] - $unreached - $excepted)}]
    puts [format "WORST %s %.3f %s" $check $worst $worst_endpoint]
    if {$delay eq "max"} {
      puts [format "LATEST %.3f %.3f" $latest $latest_from_port]
    }
    puts [format "RESULT %s %s %.3f %d %d %d %d" $check $corner $worst [dict size $targets] $unreached $excepted $other]
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
