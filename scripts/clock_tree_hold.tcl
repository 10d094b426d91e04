# Shift-mode hold between the partitions' clock branches and the top's

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]
  set corner $::env(FLAT_CORNER)

  # Take the worst hold path into and out of each partition
  set lines {}
  sta::redirect_file_begin $::env(FLAT_REPORT)
  foreach instance {u_partition0 u_partition1 u_partition2 u_partition3} {
    set line "HOLD $corner $instance"
    foreach direction {input output} {
      set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
      set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        append line " none"
      } else {
        append line [format " %.3f" $worst]
        report_checks -path_delay min -through $pins -digits 3
      }
    }
    lappend lines $line
  }
  sta::redirect_file_end
  puts [join $lines "\n"]
} message]} {
  puts "ERROR $message"
  exit 1
}
