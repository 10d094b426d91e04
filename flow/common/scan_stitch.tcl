# Scan chain stitching

source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] scan_corridors.tcl]

# Order points by nearest neighbour from a start point, then shorten the walk
# Each point is {item x y} in microns. Distances are Manhattan, as routed.
# A given last point stays last.
proc scan_walk { points x y { last "" } } {
  set x0 $x
  set y0 $y
  if { $last ne "" } {
    set points [lsearch -all -inline -not -exact $points $last]
  }
  set order {}
  while { [llength $points] } {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      lassign $point item px py
      set distance [expr { abs($px - $x) + abs($py - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] item x y
    lappend order [lindex $points $best]
    set points [lreplace $points $best $best]
  }
  if { $last ne "" } {
    lappend order $last
  }
  return [scan_untangle $order $x0 $y0 [expr { $last ne "" }]]
}

# Shorten a walk by reversing stretches of it (2-opt)
# The greedy walk leaves long jumps back to flip-flops that it passed by.
# The start point stays fixed, and so does the last point if asked.
proc scan_untangle { order x y fixed_end } {
  set xs [list $x]
  set ys [list $y]
  foreach point $order {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set count [llength $xs]
  set last [expr { $count - 1 }]
  set stop [expr { $fixed_end ? $last : $count }]
  for { set pass 0 } { $pass < 25 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $stop - 2 } { incr i } {
      set xi [lindex $xs $i]
      set yi [lindex $ys $i]
      set xn [lindex $xs $i+1]
      set yn [lindex $ys $i+1]
      set current [expr { abs($xn - $xi) + abs($yn - $yi) }]
      for { set j [expr { $i + 2 }] } { $j < $stop } { incr j } {
        set xj [lindex $xs $j]
        set yj [lindex $ys $j]
        if { $j == $last } {
          set gain [expr { $current - abs($xj - $xi) - abs($yj - $yi) }]
        } else {
          set xk [lindex $xs $j+1]
          set yk [lindex $ys $j+1]
          set gain [expr { $current + abs($xk - $xj) + abs($yk - $yj)
                           - abs($xj - $xi) - abs($yj - $yi) - abs($xk - $xn) - abs($yk - $yn) }]
        }
        if { $gain > 1e-3 } {
          set xs [lreplace $xs $i+1 $j {*}[lreverse [lrange $xs $i+1 $j]]]
          set ys [lreplace $ys $i+1 $j {*}[lreverse [lrange $ys $i+1 $j]]]
          set order [lreplace $order $i $j-1 {*}[lreverse [lrange $order $i $j-1]]]
          set xn [lindex $xs $i+1]
          set yn [lindex $ys $i+1]
          set current [expr { abs($xn - $xi) + abs($yn - $yi) }]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $order
}

# Order one segment's flip-flops, one clock after the other
# Each clock's flip-flops are walked in one run, so that the clock
# changes as seldom as possible. The runs follow each other from the
# start point, the nearest clock first unless first_clock is given. A
# segment of one clock may be given its last point.
proc scan_order_segment { points x y { last "" } { first_clock "" } } {
  set by_clock {}
  foreach point $points {
    dict lappend by_clock [lindex $point 0 1] $point
  }
  if { [dict size $by_clock] > 1 } {
    set last ""
  }
  set order {}
  while { [dict size $by_clock] } {
    set nearest ""
    set nearest_distance Inf
    if { [dict exists $by_clock $first_clock] } {
      set nearest $first_clock
      set nearest_distance 0
      set first_clock ""
    }
    dict for { clock members } $by_clock {
      foreach point $members {
        set distance [expr { abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) }]
        if { $distance < $nearest_distance } {
          set nearest_distance $distance
          set nearest $clock
        }
      }
    }
    set run [scan_walk [dict get $by_clock $nearest] $x $y $last]
    dict unset by_clock $nearest
    lappend order {*}$run
    lassign [lindex $run end] item x y
  }
  return $order
}

# Return the place of a port in microns
proc scan_port_place { term } {
  if { [$term getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 949 "[$term getName] is not placed, so its scan segment has no end."
  }
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Add a lockup latch behind a net
# The latch is open while its clock is low, so it holds the launching
# flip-flop's data for half a period. Its reset is tied off.
proc scan_add_lockup { name data_net clock_net x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset]
  set output_net [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $output_net
  foreach inst [list $latch $tie] {
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
  }
  return $output_net
}

# Take out the buffers between a scan port and a partition pin
# Placement repair buffers the long nets between the west edge and the
# partition pins. Once flip-flops sit along the way these buffers would
# pull every chain back to where the empty run lay, so they are removed
# and the ports are buffered again after stitching.
proc scan_remove_port_buffers { port } {
  set net [$port getNet]
  set removed 0
  while 1 {
    if { [$port getIoType] eq "INPUT" } {
      set loads [lsearch -all -inline -not -exact [$net getITerms] [scan_driver $net]]
      if { [llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        return $removed
      }
      set buffer [[lindex $loads 0] getInst]
      set next [[$buffer findITerm X] getNet]
    } else {
      set driver [scan_driver $net]
      if { $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
        return $removed
      }
      set buffer [$driver getInst]
      set next [[$buffer findITerm A] getNet]
      if { [llength [$next getITerms]] != 2 } {
        return $removed
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$next getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $next
    incr removed
  }
}

# Connect flip-flops in order behind a net
# A lockup latch goes in at each change of clock. Returns the net after the
# last flip-flop, the definition lines, the latch count, the flip-flop
# count, the last flip-flop {inst clock x y} and the wire by placement.
proc scan_connect_order { segment net order } {
  set block [ord::get_db_block]
  set lines {}
  set lockups 0
  set position 0
  set previous ""
  set wire 0.0
  foreach point $order {
    lassign $point item x y
    lassign $item inst clock
    if { $previous ne "" } {
      lassign $previous previous_inst previous_clock previous_x previous_y
      set wire [expr { $wire + abs($x - $previous_x) + abs($y - $previous_y) }]
      if { $clock ne $previous_clock } {
        set name scan_lockup_${segment}_[incr lockups]
        set net [scan_add_lockup $name $net [[$previous_inst findITerm CLK] getNet] $previous_x $previous_y]
        lappend lines "  lockup $name $previous_clock"
      }
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block scan_${segment}_[expr { $position + 1 }]]
      [$inst findITerm Q] connect $net
    }
    lappend lines "  flop [incr position] [$inst getName] $clock"
    set previous [list $inst $clock $x $y]
  }
  return [list $net $lines $lockups $position $previous $wire]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]

# Collect the scan flip-flops with their places and clocks
set flops {}
foreach inst [$block getInsts] {
  if { ![scan_is_scan_flop $inst] } {
    continue
  }
  if { [[$inst findITerm SCD] getNet] ne "NULL" } {
    utl::error FLW 940 "[$inst getName] is stitched already."
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  lappend flops [list [list $inst $clock] {*}[scan_center $inst]]
}
set flop_count [llength $flops]

# Find each segment's ends
# Segment i starts at port scan_in[i]. Where that port reaches a partition
# pin, the segment is put ahead of the pin; otherwise it ends at port
# scan_out[i].
set segments 0
while { [$block findBTerm "scan_in\[$segments\]"] ne "NULL" } {
  incr segments
}
if { $segments == 0 || $flop_count < $segments } {
  utl::error FLW 941 "$segments scan_in ports and $flop_count scan flip-flops."
}
set entries {}
set entry_nets {}
set exits {}
for { set segment 0 } { $segment < $segments } { incr segment } {
  set entry [$block findBTerm "scan_in\[$segment\]"]
  if { [$entry getNet] eq "NULL" } {
    $entry connect [odb::dbNet_create $block "scan_in\[$segment\]"]
  }

  # Pass the buffers that the flow put behind the port before stitching
  set entry_net [$entry getNet]
  while 1 {
    set loads [lsearch -all -inline -not -exact [$entry_net getITerms] [scan_driver $entry_net]]
    if { [llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      break
    }
    set entry_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  lappend entry_nets $entry_net
  set pins {}
  foreach iterm [$entry_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend pins $iterm
    } else {
      utl::error FLW 942 "scan_in\[$segment\] already drives [[$iterm getInst] getName]."
    }
  }
  if { [llength $pins] > 1 } {
    utl::error FLW 943 "scan_in\[$segment\] reaches [llength $pins] partition pins."
  }
  if { [llength $pins] == 1 } {
    lappend exits [list pin [lindex $pins 0]]
  } else {
    set port [$block findBTerm "scan_out\[$segment\]"]
    if { $port eq "NULL" } {
      utl::error FLW 944 "The design has scan_in\[$segment\] but no scan_out\[$segment\]."
    }
    lappend exits [list port $port]
  }
  lappend entries $entry
}

# Split the flip-flops west to east into balanced groups
set flops [lsort -real -index 1 $flops]
set groups {}
set first 0
for { set segment 0 } { $segment < $segments } { incr segment } {
  set size [expr { $flop_count / $segments + ($segment < $flop_count % $segments) }]
  lappend groups [lrange $flops $first [expr { $first + $size - 1 }]]
  incr first $size
}

# Deal the flip-flops out by bearing from the scan ports instead
# Where the segments end at ports, each takes a sector of the level seen
# from the ports' center, so that it can run out from its own scan_in and
# come back to its scan_out. Bearings are measured from the direction of
# the die's center, which keeps the sectors' seam outside the die.
if { [llength [lsearch -all -index 0 $exits port]] == $segments } {
  set port_points {}
  for { set segment 0 } { $segment < $segments } { incr segment } {
    lappend port_points [scan_port_place [lindex $entries $segment]] [scan_port_place [lindex $exits $segment 1]]
  }
  set center_x [expr { [tcl::mathop::+ {*}[lmap point $port_points { lindex $point 0 }]] / [llength $port_points] }]
  set center_y [expr { [tcl::mathop::+ {*}[lmap point $port_points { lindex $point 1 }]] / [llength $port_points] }]
  lassign $die_box lx ly ux uy
  set inward_x [expr { ($lx + $ux) / 2.0 - $center_x }]
  set inward_y [expr { ($ly + $uy) / 2.0 - $center_y }]
  set bearings {}
  foreach point $flops {
    set dx [expr { [lindex $point 1] - $center_x }]
    set dy [expr { [lindex $point 2] - $center_y }]
    lappend bearings [list [expr { atan2($inward_x * $dy - $inward_y * $dx, $inward_x * $dx + $inward_y * $dy) }] $point]
  }
  set flops [lmap bearing [lsort -real -index 0 $bearings] { lindex $bearing 1 }]
  set groups {}
  set first 0
  for { set segment 0 } { $segment < $segments } { incr segment } {
    set size [expr { $flop_count / $segments + ($segment < $flop_count % $segments) }]
    lappend groups [lrange $flops $first [expr { $first + $size - 1 }]]
    incr first $size
  }
}

# Share the flip-flops between each chain's way out and way back
# Where the segments continue into partitions, each chain comes back from
# its partition's scan_out pin through a return segment of its own, and
# every top flip-flop goes to a run that passes it.
set pin_exits [llength [lsearch -all -index 0 $exits pin]]
if { $pin_exits && $pin_exits != $segments } {
  utl::error FLW 933 "$pin_exits of $segments segments continue into a partition, not all."
}
set returns {}
if { $pin_exits } {
  set legs {}
  set targets {}
  set removed 0
  for { set segment 0 } { $segment < $segments } { incr segment } {
    set entry [lindex $entries $segment]
    set pin [lindex $exits $segment 1]
    set partition [$pin getInst]
    set return_name [string map {scan_in scan_out} [[$pin getMTerm] getName]]
    set return_pin [$partition findITerm $return_name]
    set port [$block findBTerm "scan_out\[$segment\]"]
    if { $return_pin eq "NULL" || $port eq "NULL" || [$port getNet] eq "NULL" } {
      utl::error FLW 934 "Segment $segment has no [$partition getName]/$return_name or no connected scan_out\[$segment\]."
    }

    # Free both ports of the buffers on their empty runs
    incr removed [scan_remove_port_buffers $entry]
    lset entry_nets $segment [$entry getNet]
    incr removed [scan_remove_port_buffers $port]
    if { [$return_pin getNet] ne [$port getNet] } {
      utl::error FLW 935 "[$partition getName]/$return_name does not drive scan_out\[$segment\]."
    }
    $return_pin disconnect
    lappend returns [list $return_pin $port]

    # Describe both legs by their ends
    lassign [$entry getFirstPinLocation] placed in_x in_y
    lassign [$pin getAvgXY] placed pin_x pin_y
    lassign [$return_pin getAvgXY] placed return_x return_y
    lassign [$port getFirstPinLocation] placed out_x out_y
    set ends [lmap value [list $in_x $in_y $pin_x $pin_y $return_x $return_y $out_x $out_y] { expr { $value / double($dbu) } }]
    lappend legs [list $segment out {*}[lrange $ends 0 3]] [list $segment back {*}[lrange $ends 4 7]]
    dict set targets $segment [expr { $flop_count / $segments + ($segment < $flop_count % $segments) }]
  }

  # Find the flip-flops that register a macro's or partition's output
  set unsettled {}
  foreach point $flops {
    set net [[[lindex $point 0 0] findITerm D] getNet]
    while { $net ne "NULL" && [set driver [scan_driver $net]] ne "NULL" } {
      set source [$driver getInst]
      if { [[$source getMaster] isBlock] } {
        lappend unsettled [lindex $point 0]
        break
      }
      if { ![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }

  # Allow each chain 8 flip-flops either side of an even share
  # Chains then stay within 2% of each other, and the moves that this
  # allows between chains save more wire than an exact balance would.
  set corridor_orders [scan_corridors $flops $legs $targets $::scan_partition_clock 50.0 8 $unsettled]
  utl::info FLW 937 "Shared the flip-flops between [llength $legs] runs, after removing $removed buffers from them."
}

# Stitch each segment
# Where the segment ends at a partition pin, it takes the outbound order of
# its chain's corridor, which ends beside the pin. Otherwise it starts at
# its scan_in port and is walked back to its scan_out port, which stands
# in the walk as a last point without a flip-flop.
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set records {}
set total_lockups 0
set total_wire 0.0
for { set segment 0 } { $segment < $segments } { incr segment } {
  set entry [lindex $entries $segment]
  lassign [lindex $exits $segment] exit_kind exit
  set group [lindex $groups $segment]
  if { $exit_kind eq "pin" } {
    set order [lindex $corridor_orders [expr { 2 * $segment }]]
  } else {
    set end_point [list [list $exit [lindex $group 0 0 1]] {*}[scan_port_place $exit]]
    set order [scan_order_segment [concat $group [list $end_point]] {*}[scan_port_place $entry] $end_point]
    set order [lsearch -all -inline -not -exact $order $end_point]
  }

  # Connect the flip-flops in order, with a lockup latch at each change of clock
  lassign [scan_connect_order $segment [lindex $entry_nets $segment] $order] net lines lockups position previous wire
  set total_wire [expr { $total_wire + $wire }]

  # Close the segment with a lockup latch
  lassign $previous previous_inst previous_clock previous_x previous_y
  set name scan_lockup_${segment}_end
  set net [scan_add_lockup $name $net [[$previous_inst findITerm CLK] getNet] $previous_x $previous_y]
  incr lockups
  lappend lines "  lockup $name $previous_clock"
  if { $exit_kind eq "pin" } {
    $exit disconnect
    $exit connect $net
    set exit_name [[$exit getInst] getName]/[[$exit getMTerm] getName]
  } else {
    # Take scan_out off its tie cell and keep the port's net
    set port_net [$exit getNet]
    if { $port_net eq "NULL" } {
      $exit connect $net
    } else {
      foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if { ![regexp {^sg13g2_tie} [[$inst getMaster] getName]] } {
          utl::error FLW 945 "[$exit getName] is driven by [$inst getName], not a tie cell."
        }
        odb::dbInst_destroy $inst
      }
      set latch_output [[$block findInst $name] findITerm Q]
      $latch_output disconnect
      odb::dbNet_destroy $net
      $latch_output connect $port_net
    }
    set exit_name [$exit getName]
  }
  incr total_lockups $lockups
  lappend records [list $segment [$entry getName] $exit_name $position $lockups $lines]
  utl::info FLW 946 "Scan segment $segment: [$entry getName] to $exit_name, $position flip-flops, $lockups lockup latches."
}

# Stitch the return segments
# Return segment segments + i takes chain i from its partition's scan_out
# pin to port scan_out[i]. The partition's closing lockup latch launches
# into its first flip-flop, and a lockup latch of its own drives the port.
set chain_segments {}
foreach return_ends $returns {
  lassign $return_ends return_pin port
  set chain [llength $chain_segments]
  set segment [expr { $segments + $chain }]
  set partition_name [[$return_pin getInst] getName]/[[$return_pin getMTerm] getName]
  set net [odb::dbNet_create $block scan_${segment}_0]
  $return_pin connect $net
  lassign [scan_connect_order $segment $net [lindex $corridor_orders [expr { 2 * $chain + 1 }]]] \
    net lines lockups position previous wire
  set total_wire [expr { $total_wire + $wire }]
  if { $position == 0 } {
    utl::error FLW 936 "Return segment $segment has no flip-flop."
  }

  # Close it with a lockup latch on the port's net
  lassign $previous previous_inst previous_clock previous_x previous_y
  set name scan_lockup_${segment}_end
  set port_net [$port getNet]
  set latch_net [scan_add_lockup $name $net [[$previous_inst findITerm CLK] getNet] $previous_x $previous_y]
  set latch_output [[$block findInst $name] findITerm Q]
  $latch_output disconnect
  odb::dbNet_destroy $latch_net
  $latch_output connect $port_net
  incr lockups
  lappend lines "  lockup $name $previous_clock"
  incr total_lockups $lockups
  lappend records [list $segment $partition_name [$port getName] $position $lockups $lines]
  lappend chain_segments $segment
  utl::info FLW 946 "Scan segment $segment: $partition_name to [$port getName], $position flip-flops, $lockups lockup latches."
}

# Place the pins again if they were placed unconnected
# Otherwise each scan port stays where the pin placer put it before it had
# a load, up to a die width away from its segment's end.
if { [[lindex $entries 0] getFirstPinPlacementStatus] ne "NONE" } {
  set pin_arguments [expr { [info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : "" }]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$pin_arguments
}

# Read the partition's segment lengths for the top's chains
set partition_lengths {}
if { [info exists ::env(SCAN_PARTITION_CHAINS)] && $::env(SCAN_PARTITION_CHAINS) ne "" } {
  set stream [open $::env(SCAN_PARTITION_CHAINS)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^segment (\d+) from \S+ to \S+ flops (\d+)} $line -> segment length] } {
      dict set partition_lengths $segment $length
    }
  }
  close $stream
}

# Write the chain definition
set stream [open $chain_file w]
puts $stream "# Scan chains of [$block getName]"
puts $stream "# Generated by flow/common/scan_stitch.tcl from the placed database."
puts $stream "design [$block getName]"
puts $stream "scan_enable scan_en"
puts $stream "test_mode scan_mode"
puts $stream "segments [llength $records]"
puts $stream "flops $flop_count"
puts $stream "lockups $total_lockups"
puts $stream ""
set partition_chains 0
foreach record $records {
  lassign $record segment entry exit_name length lockups lines
  if { [regexp {^(.+)/scan_in\[(\d+)\]$} $exit_name -> partition partition_segment] } {
    set partition_chains 1
    set return_segment [lindex $chain_segments $segment]
    set return_length [lindex $records $return_segment 3]
    if { [dict exists $partition_lengths $partition_segment] } {
      set chain_length [expr { $length + [dict get $partition_lengths $partition_segment] + $return_length }]
    } else {
      set chain_length unknown
    }
    puts $stream "chain $segment from scan_in\[$segment\] to scan_out\[$segment\] length $chain_length\
      through segment $segment, $partition segment $partition_segment and segment $return_segment"
  }
}
if { $partition_chains } {
  puts $stream ""
}
foreach record $records {
  lassign $record segment entry exit_name length lockups lines
  puts $stream "segment $segment from $entry to $exit_name flops $length lockups $lockups"
  puts $stream [join $lines "\n"]
  puts $stream "end"
  puts $stream ""
}
close $stream

utl::info FLW 947 [format "Stitched %d flip-flops into %d segments with %d lockup latches, %.1f mm of scan wire between flip-flops by placement." \
  $flop_count [llength $records] $total_lockups [expr { $total_wire / 1000.0 }]]
utl::info FLW 948 "Wrote the scan chain definition to $chain_file."

# Buffer every scan port
# Sign-off wants a buffer at each port that switches. The flow buffers
# the ports before placement, when scan_in and scan_out are still idle,
# so the stitching has joined them straight to flip-flops and latches.
# The stitching edited nets under the resizer, whose parasitics must be
# estimated again before it inserts anything.
estimate_parasitics -placement
set buffered 0
foreach term [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[\d+\]$} [$term getName]] || [$term getNet] eq "NULL" } {
    continue
  }
  set port_net [$term getNet]
  set driver [scan_driver $port_net]
  if { [$term getIoType] eq "INPUT" } {
    set cells [lsearch -all -inline -not -exact [$port_net getITerms] $driver]
  } elseif { $driver ne "NULL" } {
    set cells [list $driver]
  } else {
    set cells {}
  }
  if { [llength $cells] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $cells 0] getInst] getMaster] getName]] } {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [[$term getNet] getName] -buffer_name scan_port_buffer_[incr buffered]
}
utl::info FLW 939 "Buffered $buffered scan ports."
