# Clock arrival at every core_clk sink, flat

if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]
  source [file join [file dirname [info script]] .. flow common clock_tree_paths.tcl]
  set corner $::env(FLAT_CORNER)

  # Collect the sinks: register clock pins, and every clock pin of the macros
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_clock] && [get_property $pin arrival_max_rise] ne ""} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  # Take each sink's late arrival of the rising clock
  # Every arrival carries the constraints' 5% late derate, so the spread is
  # measured with the same derate at both ends.
  set groups {}
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set level top
    regexp {^(u_partition[0-3])/} $name -> level
    set kind [expr {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
    dict lappend groups "$level $kind" $arrival
  }
  if {![dict size $groups]} {
    error "core_clk reaches no sink"
  }

  # Report each group and the whole
  set all {}
  set registers {}
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "GROUP %s %s %d %.3f %.3f %.3f" {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    lappend all {*}$values
    if {[lindex $key 1] eq "register"} {
      lappend registers {*}$values
    }
  }
  set latest [tcl::mathfunc::max {*}$all]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$all]}]
  set register_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]

  # Report the register arrivals of the slow clocks
  # A register on the falling edge sees the clock half a period later, and no
  # insertion delay comes near half of these periods, so the later arrivals
  # are taken as falling-edge ones and counted from that edge.
  foreach clock {cfg_clk tck} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set edges {rise {} fall {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      if {$arrival >= $half} {
        dict lappend edges fall [expr {$arrival - $half}]
      } else {
        dict lappend edges rise $arrival
      }
    }
    if {![llength [dict get $edges rise]]} {
      error "$clock reaches no register on its rising edge"
    }
    dict for {edge values} $edges {
      if {![llength $values]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "CLOCK %s %s %d %.3f %.3f %.3f" $clock $edge [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }

  puts [format "RESULT %s %d %.3f %.3f %.3f" $corner [llength $all] $latest $skew $register_skew]

  # Report every clock's tree paths without the derate
  # A timing view carries its clock tree paths without on-chip variation,
  # so these are the figures that the top's views must give.
  unset_timing_derate
  dict for {clock senses} [clock_tree_paths] {
    dict for {sense sides} $senses {
      dict for {side transitions} $sides {
        dict for {transition time} $transitions {
          puts [format "PATH %s %s %s %s %.4f" $clock $sense $side $transition $time]
        }
      }
    }
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
