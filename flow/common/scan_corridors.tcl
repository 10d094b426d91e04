# Scan corridors of the top

# Find how far east each leg must reach
# A leg reaches its pin. The chains that end at some point can take
# flip-flops only west of it, so where fewer partition-clock flip-flops
# lie there than those chains take together, the chain that ends furthest
# east among them is stretched east on its way back, which takes only the
# partition clock. Where the flip-flops east of some point outnumber what
# the chains that pass it can take, the leg whose pin lies nearest to the
# west of that point is stretched to it.
proc scan_corridor_reach { flops legs targets partition_clock } {
  set reach {}
  set chain_reach {}
  foreach leg $legs {
    lassign $leg chain kind start_x start_y end_x end_y
    set pin_x [expr { $kind eq "out" ? $end_x : $start_x }]
    lappend reach $pin_x
    if { ![dict exists $chain_reach $chain] || [dict get $chain_reach $chain] < $pin_x } {
      dict set chain_reach $chain $pin_x
    }
  }

  set own_x [lsort -real [lmap point [lsearch -all -inline -index {0 1} $flops $partition_clock] { lindex $point 1 }]]
  set stretched 1
  while { $stretched } {
    set stretched 0
    set required 0
    foreach { chain chain_x } [lsort -real -stride 2 -index 1 $chain_reach] {
      incr required [dict get $targets $chain]
      if { $required > [llength $own_x] } {
        break
      }
      set needed_x [lindex $own_x [expr { $required - 1 }]]
      if { $needed_x <= $chain_x } {
        continue
      }
      foreach index [lsearch -all -index 0 $legs $chain] {
        if { [lindex $legs $index 1] eq "back" } {
          lset reach $index $needed_x
        }
      }
      dict set chain_reach $chain $needed_x
      set stretched 1
      break
    }
  }

  set demand 0
  foreach x [lsort -real -decreasing [lmap point $flops { lindex $point 1 }]] {
    incr demand
    set capacity 0
    dict for { chain chain_x } $chain_reach {
      if { $chain_x >= $x } {
        incr capacity [dict get $targets $chain]
      }
    }
    if { $demand <= $capacity } {
      continue
    }
    set best ""
    set best_x -Inf
    dict for { chain chain_x } $chain_reach {
      if { $chain_x < $x && $chain_x > $best_x } {
        set best $chain
        set best_x $chain_x
      }
    }
    if { $best eq "" } {
      error "no chain is left to take the flip-flops east of $x um"
    }
    set index [lsearch -exact $reach $best_x]
    foreach candidate [lsearch -all -exact $reach $best_x] {
      if { [lindex $legs $candidate 0] eq $best } {
        set index $candidate
      }
    }
    lset reach $index $x
    dict set chain_reach $best $x
  }
  return $reach
}

# Round one slice's shares to whole flip-flops
# Each share carries what earlier slices rounded away, so that a leg's
# count stays within one of the sum of its shares.
proc scan_corridor_round { ideals count } {
  set counts [lmap ideal $ideals { expr { int(floor(max(0.0, $ideal))) } }]
  set total [tcl::mathop::+ 0 {*}$counts]
  set slots [lsort -real -decreasing -index 1 \
    [lmap ideal $ideals slot [lsearch -all [lrepeat [llength $ideals] x] x] { list $slot [expr { $ideal - floor(max(0.0, $ideal)) }] }]]
  set position 0
  while { $total < $count } {
    set slot [lindex $slots [expr { $position % [llength $slots] }] 0]
    lset counts $slot [expr { [lindex $counts $slot] + 1 }]
    incr total
    incr position
  }
  while { $total > $count } {
    set largest 0
    for { set slot 1 } { $slot < [llength $counts] } { incr slot } {
      if { [lindex $counts $slot] > [lindex $counts $largest] } {
        set largest $slot
      }
    }
    lset counts $largest [expr { [lindex $counts $largest] - 1 }]
    incr total -1
  }
  return $counts
}

# Share flip-flops between the legs that pass them
# The strip is cut into slices. Each point has a class (own for the
# partition clock, other for the rest), and a leg may take points of a
# class from the slices inside its span {west east} for that class. The
# shares come from one weight per chain, scaled until every chain gets its
# target. In a slice the points of a class are handed out from south to
# north, the leg that reaches furthest east first, so that each leg keeps
# to a band of the strip and the bands do not cross.
proc scan_corridor_share { flops legs spans reach targets partition_clock slice_width } {
  set slices {}
  foreach point [lsort -real -index 1 $flops] {
    set class [expr { [lindex $point 0 1] eq $partition_clock ? "own" : "other" }]
    dict lappend slices [list $class [expr { int(floor([lindex $point 1] / $slice_width)) }]] $point
  }
  set open {}
  dict for { key members } $slices {
    lassign $key class slice
    set west [expr { $slice * $slice_width }]
    set east [expr { $west + $slice_width }]
    set legs_here {}
    set index 0
    foreach span [dict get $spans $class] {
      lassign $span low high
      if { $west <= $high && $east >= $low } {
        lappend legs_here $index
      }
      incr index
    }
    if { ![llength $legs_here] } {
      error "no leg passes the flip-flops at $west um"
    }
    dict set open $key $legs_here
  }

  # Scale the chain weights
  set weights [dict map { chain target } $targets { expr { 1.0 } }]
  for { set pass 0 } { $pass < 1000 } { incr pass } {
    set got [dict map { chain target } $targets { expr { 0.0 } }]
    dict for { key members } $slices {
      set legs_here [dict get $open $key]
      set sum [tcl::mathop::+ 0.0 {*}[lmap index $legs_here { dict get $weights [lindex $legs $index 0] }]]
      foreach index $legs_here {
        set chain [lindex $legs $index 0]
        dict set got $chain [expr { [dict get $got $chain] + [llength $members] * [dict get $weights $chain] / $sum }]
      }
    }
    set worst 0.0
    dict for { chain target } $targets {
      set share [dict get $got $chain]
      dict set weights $chain [expr { [dict get $weights $chain] * $target / $share }]
      set worst [expr { max($worst, abs($share - $target)) }]
    }
    if { $worst < 0.05 } {
      break
    }
  }

  # Hand out each slice in bands
  set shares [lrepeat [llength $legs] {}]
  set wanted [lrepeat [llength $legs] 0.0]
  set taken [lrepeat [llength $legs] 0]
  dict for { key members } $slices {
    set legs_here [dict get $open $key]
    set sum [tcl::mathop::+ 0.0 {*}[lmap index $legs_here { dict get $weights [lindex $legs $index 0] }]]
    set ideals {}
    foreach index $legs_here {
      lset wanted $index [expr { [lindex $wanted $index] + [llength $members] * [dict get $weights [lindex $legs $index 0]] / $sum }]
      lappend ideals [expr { [lindex $wanted $index] - [lindex $taken $index] }]
    }
    set counts [scan_corridor_round $ideals [llength $members]]
    set bands [lsort -real -decreasing -index 1 [lmap index $legs_here count $counts { list $index [lindex $reach $index] $count }]]
    set members [lsort -real -index 2 $members]
    set first 0
    foreach band $bands {
      lassign $band index leg_reach count
      if { $count == 0 } {
        continue
      }
      lset shares $index [concat [lindex $shares $index] [lrange $members $first [expr { $first + $count - 1 }]]]
      lset taken $index [expr { [lindex $taken $index] + $count }]
      incr first $count
    }
  }
  return $shares
}

# Order one leg from its start to its end
# Flip-flops off the partition clock come first, so that an outbound leg
# changes clock once and ends on the partition clock. Each run starts in
# order of distance along the strip and is then shortened.
proc scan_corridor_order { points leg partition_clock } {
  lassign $leg chain kind start_x start_y end_x end_y
  set direction [expr { $end_x >= $start_x ? "-increasing" : "-decreasing" }]
  set points [lsort -real $direction -index 1 $points]
  return [scan_corridor_order_runs $points $start_x $start_y $end_x $end_y $partition_clock]
}

# Shorten the runs of an ordered leg
proc scan_corridor_order_runs { points start_x start_y end_x end_y partition_clock } {
  set other {}
  set own {}
  foreach point $points {
    if { [lindex $point 0 1] eq $partition_clock } {
      lappend own $point
    } else {
      lappend other $point
    }
  }
  set order {}
  set x $start_x
  set y $start_y
  if { [llength $other] } {
    set order [scan_untangle $other $x $y 0]
    lassign [lindex $order end] item x y
  }
  if { [llength $own] } {
    lappend own [list {} $end_x $end_y]
    lappend order {*}[lrange [scan_untangle $own $x $y 1] 0 end-1]
  }
  return $order
}

# Give every leg its flip-flops in chain order
# Each chain leaves its scan_in port, runs to its partition's scan_in pin,
# and comes back from the partition's scan_out pin to its scan_out port.
# These two runs are its legs, each {chain kind start_x start_y end_x end_y}
# in microns with kind out or back. Points are {item x y} as in
# scan_stitch.tcl, with the clock as the second element of item. targets
# gives each chain's count of top flip-flops, and slack how far a chain may
# stray from it. Flip-flops off the partition clock go to outbound legs
# only, and an outbound leg takes partition-clock flip-flops only east of
# every other clock's flip-flop. No item of unsettled ends a return leg.
# Returns one ordered point list per leg.
proc scan_corridors { flops legs targets partition_clock slice_width slack unsettled } {
  set reach [scan_corridor_reach $flops $legs $targets $partition_clock]
  set other_east -Inf
  foreach point $flops {
    if { [lindex $point 0 1] ne $partition_clock } {
      set other_east [expr { max($other_east, [lindex $point 1]) }]
    }
  }
  set spans {}
  foreach leg $legs leg_reach $reach {
    if { [lindex $leg 1] eq "out" } {
      dict lappend spans other [list -Inf $leg_reach]
      dict lappend spans own [list [expr { min($other_east, $leg_reach) }] $leg_reach]
    } else {
      dict lappend spans other [list Inf -Inf]
      dict lappend spans own [list -Inf $leg_reach]
    }
  }
  set shares [scan_corridor_share $flops $legs $spans $reach $targets $partition_clock $slice_width]

  # Give every leg a partition-clock flip-flop, the one nearest to its pin
  # An outbound leg must end on the partition clock, and a return leg must
  # hold a flip-flop for its closing latch to follow.
  foreach leg $legs share $shares index [lsearch -all $legs *] {
    if { [llength [lsearch -all -index {0 1} $share $partition_clock]] } {
      continue
    }
    lassign $leg chain kind start_x start_y end_x end_y
    set pin_x [expr { $kind eq "out" ? $end_x : $start_x }]
    set pin_y [expr { $kind eq "out" ? $end_y : $start_y }]
    set best ""
    set best_distance Inf
    foreach other_share $shares other_index [lsearch -all $legs *] {
      set own_points [lsearch -all -index {0 1} $other_share $partition_clock]
      if { [llength $own_points] < 2 } {
        continue
      }
      foreach position $own_points {
        lassign [lindex $other_share $position] item x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best [list $other_index $position]
        }
      }
    }
    lassign $best other_index position
    set point [lindex $shares $other_index $position]
    lset shares $other_index [lreplace [lindex $shares $other_index] $position $position]
    lset shares $index [concat [lindex $shares $index] [list $point]]
  }
  set orders [lmap leg $legs share $shares { scan_corridor_order $share $leg $partition_clock }]
  set orders [scan_corridor_improve $orders $legs $targets $partition_clock $slack]

  # End every return leg on a settled flip-flop
  # The latch behind a return leg's last flip-flop drives a scan_out port,
  # which must be known after reset. A flip-flop that registers a macro's
  # output holds X in simulation until the macro is first read.
  set settled_orders {}
  foreach leg $legs order $orders {
    if { [lindex $leg 1] eq "back" && [lsearch -exact $unsettled [lindex $order end 0]] >= 0 } {
      for { set position [expr { [llength $order] - 2 }] } { $position >= 0 } { incr position -1 } {
        if { [lsearch -exact $unsettled [lindex $order $position 0]] < 0 } {
          break
        }
      }
      if { $position < 0 } {
        error "return leg of chain [lindex $leg 0] holds no settled flip-flop"
      }
      set point [lindex $order $position]
      set order [concat [lreplace $order $position $position] [list $point]]
    }
    lappend settled_orders $order
  }
  return $settled_orders
}

# Move single flip-flops to where they lengthen a leg least
# A flip-flop is taken out of its leg and put beside one of its nearest
# neighbours, in the same leg or another, whenever that shortens the wire.
# An outbound leg keeps its other clocks ahead of the partition clock and
# at least one flip-flop on the partition clock, a return leg takes the
# partition clock only, and every chain stays within slack of its target.
proc scan_corridor_improve { orders legs targets partition_clock slack } {
  set leg_count [llength $legs]
  set sequences {}
  set id 0
  set counts [dict map { chain target } $targets { expr { 0 } }]
  foreach leg $legs order $orders {
    lassign $leg chain kind start_x start_y end_x end_y
    set sequence {}
    foreach point $order {
      set item($id) [lindex $point 0]
      set px($id) [lindex $point 1]
      set py($id) [lindex $point 2]
      set own($id) [expr { [lindex $point 0 1] eq $partition_clock }]
      set home($id) [llength $sequences]
      lappend sequence $id
      incr id
    }
    lappend sequences $sequence
    dict incr counts $chain [llength $order]
  }
  set point_count $id

  # Bucket the points for their nearest neighbours
  set cell 40.0
  for { set i 0 } { $i < $point_count } { incr i } {
    lappend grid([expr { int($px($i) / $cell) }],[expr { int($py($i) / $cell) }]) $i
  }
  for { set i 0 } { $i < $point_count } { incr i } {
    set column [expr { int($px($i) / $cell) }]
    set row [expr { int($py($i) / $cell) }]
    set candidates {}
    for { set dx -1 } { $dx <= 1 } { incr dx } {
      for { set dy -1 } { $dy <= 1 } { incr dy } {
        if { [info exists grid([expr { $column + $dx }],[expr { $row + $dy }])] } {
          foreach j $grid([expr { $column + $dx }],[expr { $row + $dy }]) {
            if { $j != $i } {
              lappend candidates [list $j [expr { abs($px($j) - $px($i)) + abs($py($j) - $py($i)) }]]
            }
          }
        }
      }
    }
    set near($i) [lmap candidate [lrange [lsort -real -index 1 $candidates] 0 9] { lindex $candidate 0 }]
  }

  # Try every flip-flop, pass after pass
  set saved 0.0
  for { set pass 0 } { $pass < 12 } { incr pass } {
    set moved 0
    for { set i 0 } { $i < $point_count } { incr i } {
      set from $home($i)
      set sequence [lindex $sequences $from]
      set position [lsearch -exact $sequence $i]
      lassign [lindex $legs $from] from_chain from_kind start_x start_y end_x end_y
      if { $position > 0 } {
        set j [lindex $sequence $position-1]
        set ax $px($j)
        set ay $py($j)
      } else {
        set ax $start_x
        set ay $start_y
      }
      if { $position < [llength $sequence] - 1 } {
        set j [lindex $sequence $position+1]
        set bx $px($j)
        set by $py($j)
      } else {
        set bx $end_x
        set by $end_y
      }
      set gain [expr { abs($px($i) - $ax) + abs($py($i) - $ay) + abs($px($i) - $bx) + abs($py($i) - $by)
                       - abs($bx - $ax) - abs($by - $ay) }]
      if { $gain < 1.0 || [llength $sequence] == 1 } {
        continue
      }

      # Keep an outbound leg ending on the partition clock
      if { $from_kind eq "out" && $own($i) } {
        set own_count 0
        foreach j $sequence {
          incr own_count $own($j)
        }
        if { $own_count == 1 } {
          continue
        }
      }

      set best_cost $gain
      set best ""
      foreach j $near($i) {
        set to $home($j)
        lassign [lindex $legs $to] to_chain to_kind to_start_x to_start_y to_end_x to_end_y
        if { !$own($i) && $to_kind ne "out" } {
          continue
        }
        if { $to_chain ne $from_chain
             && ([dict get $counts $to_chain] + 1 > [dict get $targets $to_chain] + $slack
                 || [dict get $counts $from_chain] - 1 < [dict get $targets $from_chain] - $slack) } {
          continue
        }
        set target_sequence [lindex $sequences $to]
        set j_position [lsearch -exact $target_sequence $j]
        foreach side { before after } {
          if { $side eq "before" } {
            set b $j
            set a [expr { $j_position > 0 ? [lindex $target_sequence $j_position-1] : "start" }]
          } else {
            set a $j
            set b [expr { $j_position < [llength $target_sequence] - 1 ? [lindex $target_sequence $j_position+1] : "end" }]
          }
          if { $a == $i || $b == $i } {
            continue
          }

          # Keep the other clocks ahead of the partition clock
          set a_own [expr { $a eq "start" ? 0 : $own($a) }]
          set b_own [expr { $b eq "end" ? 1 : $own($b) }]
          if { $own($i) < $a_own || $own($i) > $b_own } {
            continue
          }
          if { $a eq "start" } {
            set cx $to_start_x
            set cy $to_start_y
          } else {
            set cx $px($a)
            set cy $py($a)
          }
          if { $b eq "end" } {
            set dx $to_end_x
            set dy $to_end_y
          } else {
            set dx $px($b)
            set dy $py($b)
          }
          set cost [expr { abs($px($i) - $cx) + abs($py($i) - $cy) + abs($px($i) - $dx) + abs($py($i) - $dy)
                           - abs($dx - $cx) - abs($dy - $cy) }]
          if { $cost < $best_cost - 0.5 } {
            set best_cost $cost
            set best [list $to $a $b]
          }
        }
      }
      if { $best eq "" } {
        continue
      }

      # Move it
      lassign $best to a b
      lset sequences $from [lreplace $sequence $position $position]
      set target_sequence [lindex $sequences $to]
      if { $a eq "start" } {
        set insert 0
      } else {
        set insert [expr { [lsearch -exact $target_sequence $a] + 1 }]
      }
      lset sequences $to [linsert $target_sequence $insert $i]
      set home($i) $to
      dict incr counts [lindex $legs $from 0] -1
      dict incr counts [lindex $legs $to 0]
      set saved [expr { $saved + $gain - $best_cost }]
      incr moved
    }
    if { $moved == 0 } {
      break
    }
  }

  # Shorten each run again
  set result {}
  foreach leg $legs sequence $sequences {
    lassign $leg chain kind start_x start_y end_x end_y
    set points [lmap i $sequence { list $item($i) $px($i) $py($i) }]
    lappend result [scan_corridor_order_runs $points $start_x $start_y $end_x $end_y $partition_clock]
  }
  return $result
}
