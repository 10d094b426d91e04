# Clock tree procedures

source /opt/signoff/sdc.tcl

# Return the clock arrival at a pin in ns, rising edge, midway between early and late
# The slack query brings the timing graph up to date after an edit.
proc clock_arrival { pin_name clock corner } {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $arrivals $clock $corner] } {
    utl::error FLW 950 "No arrival of $clock at $pin_name in corner $corner."
  }
  return [expr { [dict get $arrivals $clock $corner] * 1e9 }]
}

# Return the clock arrival at every register of a clock: a dict of pin and ns
proc register_arrivals { clock corner } {
  set found {}
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if { [dict exists $corners $corner] } {
      dict set found [get_full_name $pin] [expr { [dict get $corners $corner] * 1e9 }]
    }
  }
  return $found
}

# Return the output pin that drives a net, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Return min, mean and max of a list of numbers
proc spread { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

# Return the center of an iterm or bterm in microns
proc term_center { term } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [string match *dbBTerm* $term] } {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  lassign [$term getAvgXY] found x y
  if { !$found } {
    set box [[$term getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Add a buffer at x y (microns) that drives a new net
# The input is left open. Returns the instance.
proc add_clock_buffer { name master x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { round($x * $dbu - $width / 2) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# Split every clock tree net with more loads than limit
# The tree builder can leave a gated tree's root driving more sinks than
# Liberty's fanout limit. The loads are taken west to east in groups of
# limit, each behind a new sg13g2_buf_8, so that every group gets the
# same added delay. Returns the number of buffers added.
proc split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf|clock_)} [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list $iterm {*}[term_center $iterm]]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -real -index 1 $loads]
    for { set first 0 } { $first < [llength $loads] } { incr first $limit } {
      set group [lrange $loads $first [expr { $first + $limit - 1 }]]
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set buffer [add_clock_buffer clock_split_[incr added] sg13g2_buf_8 \
        [lindex [spread $xs] 1] [lindex [spread $ys] 1]]
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect [[$buffer findITerm X] getNet]
      }
      [$buffer findITerm A] connect $net
    }
  }
  return $added
}
