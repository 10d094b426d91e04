# Scan-only wiring of one level

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set estimate [expr {$::env(CHECK_ESTIMATE) eq "1"}]
set details [expr {[info exists ::env(CHECK_DETAILS)] && $::env(CHECK_DETAILS) eq "1"}]
set errors 0

proc report_error {text} {
  global errors
  puts "ERROR $text"
  incr errors
}

proc is_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [expr {[string match *scan_lockup_* [$inst getName]] && [string match sg13g2_dllrq* [[$inst getMaster] getName]]}]
}

proc is_port {term} {
  return [string match *dbBTerm $term]
}

proc output_nets {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Map the scan control trees
# Every net that scan_en or scan_mode reaches through buffers, inverters and
# delay cells belongs to that port's tree, at the buffer level of its first
# arrival and with its polarity.
set trees {}
foreach port {scan_en scan_mode} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "check_scan_wire: no connected $port port"
    continue
  }
  set front [list [list [$term getNet] 0 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level inverted
      if {[dict exists $trees [$net getName]]} {
        continue
      }
      dict set trees [$net getName] [list $port $level $inverted]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_through $inst]} {
          continue
        }
        set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach output [output_nets $inst] {
          lappend next [list $output [expr {$level + 1}] [expr {$inverted ^ $flip}]]
        }
      }
    }
    set front $next
  }
}

proc tree_of {net} {
  global trees
  if {$net ne "NULL" && [dict exists $trees [$net getName]]} {
    return [dict get $trees [$net getName]]
  }
  return {}
}

proc control_kind {port} {
  return [expr {$port eq "scan_en" ? "enable" : "mode"}]
}

# Tell whether a pin selects a two-way multiplexer
# Besides the select of a mux2 or mux4 cell, synthesis builds a mux from
# three nand2 cells. Both first-stage nands feed only the output nand, and
# their select inputs see the control net in opposite polarities.
proc is_mux_select {iterm} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_mux2_} $cell]} {
    return [expr {$pin eq "S"}]
  }
  if {[regexp {^sg13g2_mux4_} $cell]} {
    return [expr {$pin in {S0 S1}}]
  }
  set select [tree_of [$iterm getNet]]
  if {![regexp {^sg13g2_nand2_} $cell] || ![llength $select]} {
    return 0
  }
  lassign $select port level inverted
  set output [output_nets $inst]
  if {[llength $output] != 1} {
    return 0
  }
  set joins [real_loads [lindex $output 0]]
  set join [lindex $joins 0]
  if {[llength $joins] != 1 || [is_port $join] || ![regexp {^sg13g2_nand2_} [[[$join getInst] getMaster] getName]]} {
    return 0
  }
  set other_pin [expr {[[$join getMTerm] getName] eq "A" ? "B" : "A"}]
  set other_net [[[$join getInst] findITerm $other_pin] getNet]
  if {$other_net eq "NULL"} {
    return 0
  }
  foreach driver [$other_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set partner [$driver getInst]
    if {$partner eq $inst || ![regexp {^sg13g2_nand2_} [[$partner getMaster] getName]] || [llength [real_loads $other_net]] != 1} {
      return 0
    }
    foreach partner_pin {A B} {
      set partner_select [tree_of [[$partner findITerm $partner_pin] getNet]]
      if {[llength $partner_select] && [lindex $partner_select 0] eq $port && [lindex $partner_select 2] != $inverted} {
        return 1
      }
    }
  }
  return 0
}

# List the loads of a net, without antenna diodes
proc real_loads {net} {
  set loads {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend loads $term
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Classify one load of a net
# chain, enable and mode name a pin that serves test alone: a scan
# flip-flop's SCD or SCE, any pin of a lockup latch, a clock gate's SCE, a
# partition's scan pins, a scan_out port, and on a scan control tree a clock
# gate's GATE or a mux select. A buffer, inverter or delay cell is "through",
# an antenna diode is "diode", and everything else is "function".
proc load_kind {load} {
  if {[is_port $load]} {
    return [expr {[string match scan_out* [$load getName]] ? "chain" : "function"}]
  }
  set inst [$load getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$load getMTerm] getName]
  if {[$master isBlock]} {
    switch -glob $pin {
      scan_in* { return chain }
      scan_en { return enable }
      scan_mode { return mode }
    }
    return function
  }
  if {[string match sg13g2_antenna* $cell]} {
    return diode
  }
  if {[string match sg13g2_sdf* $cell] && $pin in {SCD SCE}} {
    return [expr {$pin eq "SCD" ? "chain" : "enable"}]
  }
  if {[is_lockup $inst]} {
    return chain
  }
  if {[string match sg13g2_slgcp* $cell] && $pin eq "SCE"} {
    return enable
  }
  set control [tree_of [$load getNet]]
  if {[llength $control] && (([string match sg13g2_slgcp* $cell] && $pin eq "GATE") || [is_mux_select $load])} {
    return [control_kind [lindex $control 0]]
  }
  if {[is_through $inst]} {
    return through
  }
  return function
}

# Tell whether a net serves test alone
set verdicts {}
proc test_only {net {depth 0}} {
  global verdicts
  set name [$net getName]
  if {[dict exists $verdicts $name]} {
    return [dict get $verdicts $name]
  }

  # Guard against loops of buffers while the answer is pending
  dict set verdicts $name 0
  set loads [real_loads $net]
  set verdict [expr {[llength $loads] > 0}]
  foreach load $loads {
    switch [load_kind $load] {
      chain - enable - mode {}
      through {
        if {$depth > 200 || ![through_test [$load getInst] $depth]} {
          set verdict 0
        }
      }
      default { set verdict 0 }
    }
    if {!$verdict} {
      break
    }
  }
  dict set verdicts $name $verdict
  return $verdict
}

proc through_test {inst {depth 0}} {
  set outputs [output_nets $inst]
  foreach output $outputs {
    if {![test_only $output [expr {$depth + 1}]]} {
      return 0
    }
  }
  return [expr {[llength $outputs] > 0}]
}

proc is_test_load {load} {
  set kind [load_kind $load]
  return [expr {$kind in {chain enable mode} || ($kind eq "through" && [through_test [$load getInst]])}]
}

# Find where a pin or port sits
proc pin_point {term} {
  if {[is_port $term]} {
    set box [$term getBBox]
  } else {
    lassign [$term getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the pins of a net, all of them or the functional ones
proc pin_points {net keep} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {$keep eq "function" && [$iterm isInputSignal] && [is_test_load $iterm]} {
      continue
    }
    lappend points {*}[pin_point $iterm]
  }
  foreach term [$net getBTerms] {
    if {$keep eq "function" && [$term getIoType] eq "OUTPUT" && [is_test_load $term]} {
      continue
    }
    lappend points {*}[pin_point $term]
  }
  return $points
}

proc half_perimeter {points} {
  global dbu
  if {[llength $points] < 4} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Measure the rectilinear spanning tree of a set of pins
proc spanning_length {points} {
  global dbu
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  if {$count < 2} {
    return 0.0
  }
  set reached [lrepeat $count 0]
  set distance [lrepeat $count Inf]
  lset distance 0 0
  set length 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    set best_distance Inf
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $reached $i] && [lindex $distance $i] < $best_distance} {
        set best $i
        set best_distance [lindex $distance $i]
      }
    }
    lset reached $best 1
    set length [expr {$length + $best_distance}]
    set bx [lindex $xs $best]
    set by [lindex $ys $best]
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $reached $i]} {
        set d [expr {abs([lindex $xs $i] - $bx) + abs([lindex $ys $i] - $by)}]
        if {$d < [lindex $distance $i]} {
          lset distance $i $d
        }
      }
    }
  }
  return [expr {double($length) / $dbu}]
}

# Add up the segments of a routed wire
# Each path, and each branch from a junction, is a run of points whose
# neighbours differ in one coordinate, so its length is the sum of the steps.
set decoder [odb::dbWireDecoder]
proc routed_length {wire} {
  global dbu decoder
  $decoder begin $wire
  set length 0
  set previous {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / $dbu}]
}

# Measure the routed wire that leads to test pins alone
# The router writes each segment and via as a shape of its own, so the
# wire is rebuilt as a graph of shape ends, split where an end meets the
# middle of a segment, with every pin joined to the ends on its shapes.
# Walking the graph from the driver, a segment counts when everything
# beyond it is a test pin. A net that uses junctions, or whose pins are not
# all reached, returns -1.
proc routed_branch {net} {
  global dbu decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }

  # Collect the segments and vias
  set segments {}
  set vias {}
  $decoder begin $wire
  set layer ""
  set previous {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      return -1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set other [expr {$layer eq $bottom ? $top : $bottom}]
      lappend vias [list {*}$previous $layer $other]
      set layer $other
    }
  }

  # Split the segments at every shape end that lies inside them
  set ends {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict lappend ends $layer [list $x0 $y0] [list $x1 $y1]
  }
  foreach via $vias {
    lassign $via x y layer other
    dict lappend ends $layer [list $x $y]
    dict lappend ends $other [list $x $y]
  }
  set edges {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set cuts [list [list $x0 $y0] [list $x1 $y1]]
    foreach point [lsort -unique [dict get $ends $layer]] {
      lassign $point x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend cuts $point
      }
    }
    set cuts [lsort -unique $cuts]
    set cuts [expr {$x0 == $x1 ? [lsort -integer -index 1 $cuts] : [lsort -integer -index 0 $cuts]}]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts $i-1] ax ay
      lassign [lindex $cuts $i] bx by
      lappend edges [list "$ax,$ay,$layer" "$bx,$by,$layer" [expr {abs($bx - $ax) + abs($by - $ay)}]]
    }
  }
  foreach via $vias {
    lassign $via x y layer other
    lappend edges [list "$x,$y,$layer" "$x,$y,$other" 0]
  }

  # Join each pin to the shape ends on its shapes
  set kinds {}
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer box
      lappend shapes [list [$shape_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list $iterm $shapes]
  }
  foreach term [$net getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list $term $shapes]
  }
  set index 0
  foreach item $pins {
    lassign $item term shapes
    set node "pin[incr index]"
    if {[is_port $term]} {
      set output [expr {[$term getIoType] eq "INPUT"}]
      set load [expr {!$output}]
    } else {
      set output [$term isOutputSignal]
      set load [$term isInputSignal]
    }
    if {$output} {
      set driver $node
      dict set kinds $node driver
    } elseif {$load} {
      set kind [load_kind $term]
      if {$kind eq "diode"} {
        dict set kinds $node diode
      } else {
        dict set kinds $node [expr {[is_test_load $term] ? "test" : "function"}]
      }
    } else {
      continue
    }
    dict for {layer points} $ends {
      foreach point [lsort -unique $points] {
        lassign $point x y
        foreach shape $shapes {
          lassign $shape shape_layer xl yl xh yh
          if {$shape_layer eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            lappend edges [list $node "$x,$y,$layer" 0]
            break
          }
        }
      }
    }
  }
  if {$driver eq ""} {
    return -1
  }

  # Walk the graph from the driver
  set neighbours {}
  foreach edge $edges {
    lassign $edge a b length
    dict lappend neighbours $a [list $b $length]
    dict lappend neighbours $b [list $a $length]
  }
  set parent [dict create $driver {}]
  set order [list $driver]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach neighbour [dict get $neighbours $node] {
      lassign $neighbour next length
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $length]
        lappend order $next
      }
    }
  }
  dict for {node kind} $kinds {
    if {$kind ne "diode" && ![dict exists $parent $node]} {
      return -1
    }
  }

  # Add up the edges behind which only test pins lie
  set test {}
  set function {}
  set branch 0
  foreach node [lreverse $order] {
    set kind [expr {[dict exists $kinds $node] ? [dict get $kinds $node] : ""}]
    if {$kind eq "test"} {
      dict set test $node 1
    } elseif {$kind eq "function"} {
      dict set function $node 1
    }
    lassign [dict get $parent $node] up length
    if {$up eq ""} {
      continue
    }
    if {[dict exists $test $node] && ![dict exists $function $node]} {
      set branch [expr {$branch + $length}]
    }
    if {[dict exists $test $node]} {
      dict set test $up 1
    }
    if {[dict exists $function $node]} {
      dict set function $up 1
    }
  }
  return [expr {double($branch) / $dbu}]
}

# Measure one net: its routed wire, or its half-perimeter
proc net_length {net} {
  global estimate
  if {!$estimate} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0.0
    }
    return [routed_length $wire]
  }
  return [half_perimeter [pin_points $net all]]
}

# Sort a net with test loads into chain wiring or a control tree
proc net_category {net} {
  set control [tree_of $net]
  if {[llength $control]} {
    return [control_kind [lindex $control 0]]
  }
  foreach load [real_loads $net] {
    set kind [load_kind $load]
    if {$kind in {enable mode}} {
      return $kind
    }
  }
  return chain
}

# Sum the signal nets
# A net with functional loads beside test loads counts with the share of its
# length by which the test loads lengthen the spanning tree of its pins.
set total 0.0
set routed 0
set signal_nets 0
set measured 0
set estimated 0
set counted {}
foreach category {chain enable mode} {
  foreach field {nets um shared branch_um} {
    dict set sums $category $field 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  set length [net_length $net]
  set total [expr {$total + $length}]
  if {[test_only $net]} {
    set category [net_category $net]
    dict set counted [$net getName] [list $category $length full]
    dict with sums $category {
      incr nets
      set um [expr {$um + $length}]
    }
    continue
  }
  set has_test 0
  foreach load [real_loads $net] {
    if {[is_test_load $load]} {
      set has_test 1
      break
    }
  }
  if {!$has_test} {
    continue
  }
  set branch [expr {$estimate ? -1 : [routed_branch $net]}]
  if {$branch >= 0} {
    incr measured
  } else {
    set whole [spanning_length [pin_points $net all]]
    set functional [spanning_length [pin_points $net function]]
    set branch [expr {$whole > 0 ? $length * ($whole - $functional) / $whole : 0.0}]
    incr estimated
  }
  set category [net_category $net]
  dict set counted [$net getName] [list $category $branch shared]
  dict with sums $category {
    incr shared
    set branch_um [expr {$branch_um + $branch}]
  }
}

# Check that the scan_en tree reaches every scan flip-flop
set scan_flops 0
set outside 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    set control [tree_of [[$inst findITerm SCE] getNet]]
    if {![llength $control] || [lindex $control 0] ne "scan_en"} {
      incr outside
    }
  }
}
if {$outside} {
  report_error "$outside of $scan_flops scan flip-flops take SCE from outside the scan_en tree"
}

# Count the partitions that the level places
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_en] ne "NULL"} {
    dict incr partitions [[$inst getMaster] getName]
  }
}
set placed {}
dict for {name count} $partitions {
  lappend placed $name*$count
}

# Print the pins of the scan_mode tree
set mode_pins {}
dict for {name entry} $trees {
  if {[lindex $entry 0] ne "scan_mode"} {
    continue
  }
  foreach load [[$block findNet $name] getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [is_through $inst]} {
      continue
    }
    set kind [load_kind $load]
    dict incr mode_pins $kind
    if {$details} {
      puts [format "DETAIL mode %-28s %-18s %-9s on %s" [$inst getName]/[[$load getMTerm] getName] [[$inst getMaster] getName] $kind $name]
    }
  }
}
set mode_text {}
dict for {kind count} $mode_pins {
  lappend mode_text "$count $kind"
}
puts "check_scan_wire: scan_mode tree pins: [expr {[llength $mode_text] ? [join $mode_text {, }] : {none}}]"

proc counted_length {nets} {
  global counted
  set length 0.0
  foreach net $nets {
    if {[dict exists $counted [$net getName]]} {
      set length [expr {$length + [lindex [dict get $counted [$net getName]] 1]}]
    }
  }
  return $length
}

if {$details} {
  # Sum the scan_en tree by buffer level
  set levels {}
  dict for {name entry} $trees {
    lassign $entry port level
    if {$port ne "scan_en"} {
      continue
    }
    if {![dict exists $levels $level]} {
      dict set levels $level {nets 0 um 0.0 flops 0 gates 0 blocks 0 buffers 0 other 0}
    }
    set net [$block findNet $name]
    set row [dict get $levels $level]
    dict incr row nets
    dict set row um [expr {[dict get $row um] + [counted_length [list $net]]}]
    foreach load [real_loads $net] {
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $cell]} {
        dict incr row flops
      } elseif {[string match sg13g2_slgcp* $cell]} {
        dict incr row gates
      } elseif {[[$inst getMaster] isBlock]} {
        dict incr row blocks
      } elseif {[is_through $inst]} {
        dict incr row buffers
      } else {
        dict incr row other
      }
    }
    dict set levels $level $row
  }
  puts "DETAIL enable level  nets   wire_mm  flop_SCE  gate_SCE  partition  buffers  other"
  foreach level [lsort -integer [dict keys $levels]] {
    set row [dict get $levels $level]
    puts [format "DETAIL enable %5d %5d %9.2f %9d %9d %10d %8d %6d" $level [dict get $row nets] [expr {[dict get $row um] / 1000}] \
      [dict get $row flops] [dict get $row gates] [dict get $row blocks] [dict get $row buffers] [dict get $row other]]
  }
}

# Follow a chain from a net to its next cell
# Returns each data pin reached through buffers (a scan flip-flop's SCD, a
# lockup latch's D, a partition's scan_in pin or a scan_out port) with the
# nets on the way.
proc next_cells {net} {
  set found {}
  set front [list [list $net [list $net]]]
  for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item current path
      foreach term [$current getBTerms] {
        if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
          lappend found [list $term $path]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {([string match sg13g2_sdf* $cell] && $pin eq "SCD") || ([is_lockup $inst] && $pin eq "D")
            || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend found [list $iterm $path]
        } elseif {[is_through $inst]} {
          foreach output [output_nets $inst] {
            lappend next [list $output [concat $path [list $output]]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc pin_name {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc distance {from to} {
  global dbu
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

# Follow scan cells from a net up to a partition pin or a scan_out port
# Returns the cell counts, the links as {wire distance from to}, the pin
# or port reached, and the first data pin with the nets to it, or an
# empty list after an error.
proc walk_cells {index net} {
  set flops 0
  set lockups 0
  set links {}
  set reached [next_cells $net]
  if {[llength $reached] != 1} {
    report_error "the chain of scan_in\[$index\] reaches [llength $reached] scan cells, not 1"
    return {}
  }
  lassign [lindex $reached 0] target path
  set first $target
  set first_path $path
  while {![is_port $target] && ![[[$target getInst] getMaster] isBlock]} {
    set inst [$target getInst]
    if {[is_lockup $inst]} {
      incr lockups
    } else {
      incr flops
    }
    set outputs [output_nets $inst]
    if {[llength $outputs] != 1} {
      report_error "chain of scan_in\[$index\] stops at [$inst getName] with no output net"
      return {}
    }
    set reached [next_cells [lindex $outputs 0]]
    if {[llength $reached] != 1} {
      report_error "[$inst getName] on the chain of scan_in\[$index\] reaches [llength $reached] scan cells, not 1"
      return {}
    }
    lassign [lindex $reached 0] target path
    set from [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0]
    lappend links [list [counted_length $path] [distance $from $target] [$inst getName] [pin_name $target]]
  }
  return [list $flops $lockups $links $target $first $first_path]
}

# Walk one chain from its scan_in port
# Returns flops, lockups, in-hop, outbound links, return, out-hop, the
# links as {wire distance from to}, and the partition pin or port that
# ends the outbound run. The return counts the wire from the partition's
# scan_out pin to the last cell ahead of the port.
proc walk_segment {index} {
  global block
  set term [$block findBTerm "scan_in\[$index\]"]
  if {[$term getNet] eq "NULL"} {
    report_error "scan_in\[$index\] is not connected"
    return {}
  }
  set walk [walk_cells $index [$term getNet]]
  if {![llength $walk]} {
    return {}
  }
  lassign $walk flops lockups links target first first_path
  set in_hop [counted_length $first_path]
  set end [pin_name $target]
  set return_sum 0.0
  set out_hop 0.0

  # Take the last hop to the port
  if {[is_port $target]} {
    if {[llength $links]} {
      set out_hop [lindex $links end 0]
      set links [lrange $links 0 end-1]
    } else {
      set out_hop $in_hop
      set in_hop 0.0
    }
    if {[$target getName] ne "scan_out\[$index\]"} {
      report_error "the segment of scan_in\[$index\] ends at [$target getName]"
    }
  } else {
    # Follow the partition's scan_out pin, straight to the port or through a return segment
    set out_pin [[$target getInst] findITerm [string map {scan_in scan_out} [[$target getMTerm] getName]]]
    if {$out_pin eq "NULL" || [$out_pin getNet] eq "NULL"} {
      report_error "[pin_name $target] has no connected scan_out pin beside it"
      return {}
    }
    set walk [walk_cells $index [$out_pin getNet]]
    if {![llength $walk]} {
      return {}
    }
    lassign $walk return_flops return_lockups return_links port first first_path
    if {![is_port $port]} {
      report_error "[pin_name $out_pin] reaches [pin_name $port], not a scan_out port"
      return {}
    }
    incr flops $return_flops
    incr lockups $return_lockups
    if {[llength $return_links]} {
      set out_hop [lindex $return_links end 0]
      set return_links [lrange $return_links 0 end-1]
      set return_sum [counted_length $first_path]
      lappend links [list $return_sum [distance $out_pin $first] [pin_name $out_pin] [pin_name $first]]
    } else {
      set out_hop [counted_length $first_path]
    }
    foreach link $return_links {
      set return_sum [expr {$return_sum + [lindex $link 0]}]
    }
    set links [concat $links $return_links]
    if {[$port getName] ne "scan_out\[$index\]"} {
      report_error "chain of scan_in\[$index\] leaves at [$port getName]"
    }
  }
  set link_sum 0.0
  foreach link $links {
    set link_sum [expr {$link_sum + [lindex $link 0]}]
  }
  return [list $flops $lockups $in_hop [expr {$link_sum - $return_sum}] $return_sum $out_hop $links $end]
}

if {$details} {
  # Break the chain wiring down by segment
  set all_links {}
  set chain_sum 0.0
  puts "DETAIL chain segment  flops  lockups  in_mm  links_mm  return_mm  out_mm  total_mm  longest_um  longest link"
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set walk [walk_segment $index]
    if {![llength $walk]} {
      continue
    }
    lassign $walk flops lockups in_hop link_sum return_sum out_hop links end
    set segment_total [expr {$in_hop + $link_sum + $return_sum + $out_hop}]
    set chain_sum [expr {$chain_sum + $segment_total}]
    set longest [lindex [lsort -real -decreasing -index 0 $links] 0]
    foreach link $links {
      lappend all_links [concat $index $link]
    }
    puts [format "DETAIL chain %7d %6d %8d %6.2f %9.2f %10.2f %7.2f %9.2f %11.0f  %s -> %s" $index $flops $lockups \
      [expr {$in_hop / 1000}] [expr {$link_sum / 1000}] [expr {$return_sum / 1000}] [expr {$out_hop / 1000}] [expr {$segment_total / 1000}] \
      [lindex $longest 0] [lindex $longest 2] [lindex $longest 3]]
  }
  set chain_total [expr {[dict get $sums chain um] + [dict get $sums chain branch_um]}]
  puts [format "DETAIL chain segments hold %.2f mm of the %.2f mm of chain wiring" [expr {$chain_sum / 1000}] [expr {$chain_total / 1000}]]

  # List the longest links
  puts "DETAIL link segment  wire_um  distance_um  from -> to"
  foreach link [lrange [lsort -real -decreasing -index 1 $all_links] 0 9] {
    lassign $link index wire span from to
    puts [format "DETAIL link %7d %8.0f %12.0f  %s -> %s" $index $wire $span $from $to]
  }
}

set fields [list block=[$block getName] nets=$signal_nets routed=$routed total_um=[format %.1f $total]]
foreach category {chain enable mode} {
  dict with sums $category {
    lappend fields ${category}_nets=$nets ${category}_um=[format %.1f $um] ${category}_shared=$shared ${category}_branch_um=[format %.1f $branch_um]
  }
}
lappend fields measured=$measured estimated=$estimated enable_port=[expr {[$block findBTerm scan_en] ne "NULL"}] scan_flops=$scan_flops partitions=[join $placed ,] errors=$errors
puts "RESULT [join $fields { }]"
