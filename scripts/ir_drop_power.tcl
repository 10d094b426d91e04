# Power of one activity window, flat

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # Annotate the window's activity on every cell pin that the simulation saw
  # OpenSTA's SAIF reader takes no / inside a name, which the netlists' flat
  # names hold, so the activity comes as a list of pins instead.
  set stream [open $::env(POWER_ACTIVITY)]
  set annotated 0
  set skipped 0
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] path density duty
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_hierarchical]} {
      incr skipped
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
  close $stream
  puts "ANNOTATED $annotated $skipped"
  report_activity_annotation
  sta::redirect_file_begin $::env(POWER_REPORT)
  report_power -digits 5
  sta::redirect_file_end

  # Split the total by level
  set scene [sta::cmd_scene]
  set total [lindex [sta::design_power $scene] 3]
  set partitions {}
  foreach level {u_partition0 u_partition1 u_partition2 u_partition3} {
    lappend partitions [lindex [sta::instance_power [sta::find_instance $level] $scene] 3]
  }
  set top [expr {$total - [tcl::mathop::+ {*}$partitions]}]
  puts [format "RESULT %s %.4f %.4f %s" $::env(POWER_RUN) [expr {1e3 * $total}] [expr {1e3 * $top}] \
    [join [lmap power $partitions {format %.4f [expr {1e3 * $power}]}]]]
} message]} {
  puts "ERROR $message"
  exit 1
}
