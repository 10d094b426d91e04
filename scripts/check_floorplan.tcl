# Partition floorplan and scan check

proc report {verdict item text} {
  puts [format "%-4s %-16s %s" $verdict $item $text]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc check {item condition text} {
  report [expr {$condition ? "PASS" : "FAIL"}] $item $text
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline's aspect ratio
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
check outline [expr {abs($aspect - 1.5) <= 0.015}] \
  [format "die %.1f x %.1f um, aspect %.3f (1.5 within 1%%)" $die_width $die_height $aspect]

# Sort instances into macros and standard cells
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the placed utilization against the final target
# The core is sized for 54% on the final database, with up to 1.15 times the synthesized
# cell area by then. A placed design, whose clock tree, repair and hold cells are still to
# come, must therefore lie between 54 / 1.15 = 47% and 54%.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check utilization [expr {$placed >= 47.0 && $placed <= 54.0}] \
  [format "%.1f%% placed, band 47.0 to 54.0%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $placed $cell_area $macro_area $core_area]

# Find the column of macros, north to south
set column {}
set orientations {u_history0 R0 u_history1 MX u_accum0 R0 u_accum1 MX}
foreach {name orientation} $orientations {
  set found {}
  foreach inst $macros {
    if {[string match "*$name/*" [$inst getName]] || [string match "*$name" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    report FAIL macros "[llength $found] instances match $name, 1 expected"
    continue
  }
  lappend column $name [lindex $found 0] $orientation
}

# Check orientation, column order and the west edge
if {[llength $column] == 12 && [llength $macros] == 4} {
  set wrong {}
  set west {}
  set previous_y Inf
  set order_kept 1
  foreach {name inst orientation} $column {
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "$name [$inst getOrient]"
    }
    set box [$inst getBBox]
    lappend west [microns [expr {[$box xMin] - [$core xMin]}]]
    if {[$box yMin] >= $previous_y} {
      set order_kept 0
    }
    set previous_y [$box yMin]
  }
  check orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "not as planned: [join $wrong {, }]" : "u_history0 R0, u_history1 MX, u_accum0 R0, u_accum1 MX"}]
  set offset [tcl::mathfunc::max {*}[lmap x $west {expr {abs($x)}}]]
  check column [expr {$order_kept && $offset <= 1.0}] \
    [format "north to south %s, %.2f um at most from the core's west edge" \
      [expr {$order_kept ? "in the planned order" : "out of order"}] $offset]
} else {
  report FAIL orientation "[llength $macros] macros in the database, 4 expected"
}

# Check that no row enters a macro's keep-out
# Each macro keeps 10 um clear on every side, for pin access and the macro grid's vias.
set keep_out [expr {round(10.0 * $dbu)}]
set intruders 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $keep_out && [$row_box xMin] < [$box xMax] + $keep_out &&
        [$row_box yMax] > [$box yMin] - $keep_out && [$row_box yMin] < [$box yMax] + $keep_out} {
      incr intruders
    }
  }
}
check keep_out [expr {[llength [$block getRows]] > 0 && $intruders == 0}] \
  "$intruders of [llength [$block getRows]] rows within 10 um of a macro"

# Check that every signal port is on the south edge
set off_edge {}
set unplaced {}
set high_pins {}
set clock_x {}
set top_signal_level [layer_level $::env(MAX_ROUTING_LAYER)]
set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend unplaced [$term getName]
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$term getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        lappend high_pins [$term getName]
      }
      if {[$term getName] eq "core_clk"} {
        set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set examples [lrange [lsort -unique [concat $off_edge $unplaced]] 0 2]
check pins [expr {$ports > 0 && ![llength $off_edge] && ![llength $unplaced]}] \
  "$ports signal ports, [llength [lsort -unique $off_edge]] off the south edge, [llength $unplaced] unplaced[expr {[llength $examples] ? " ($examples)" : ""}]"

# Check that the clock pin is at the middle of the south edge
if {$clock_x eq ""} {
  report FAIL clock_pin "core_clk has no pin"
} else {
  set middle [expr {[microns [$die xMin]] + $die_width / 2}]
  check clock_pin [expr {abs($clock_x - $middle) <= 1.0}] \
    [format "core_clk at x = %.2f um, middle %.2f um (within 1 um)" $clock_x $middle]
}

# Check routing layers: signals to Metal5, supply straps on Metal5 and TopMetal1 only
check signal_layers [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && ![llength $high_pins]}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) (Metal5 planned), [llength $high_pins] port pins above it"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach segment [$wire getWires] {
      if {![$segment isVia]} {
        dict incr supply_layers [[$segment getTechLayer] getName]
      }
    }
  }
}
set above [lmap {layer count} $supply_layers {expr {[layer_level $layer] > [layer_level TopMetal1] ? $layer : [continue]}}]
check supply_layers [expr {[dict exists $supply_layers Metal5] && [dict exists $supply_layers TopMetal1] && ![llength $above]}] \
  "supply straps on [lsort [dict keys $supply_layers]], planned Metal5 and TopMetal1, none above"

# Trace each scan segment from scan_in[i] to scan_out[i]
# Buffers and delay cells on the way are passed through. A segment must end on a lockup latch.
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
  }
}
if {$scan_flops == 0} {
  report FAIL scan "no scan flip-flops yet ($plain_flops plain flip-flops)"
} else {
  set lengths {}
  set faults {}
  for {set segment 0} {$segment < 4} {incr segment} {
    set term [$block findBTerm "scan_in\[$segment\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      lappend faults "scan_in\[$segment\] missing or unconnected"
      continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    while 1 {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend faults "segment $segment: [llength $sinks] scan loads after $length flip-flops"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$segment\]"} {
          lappend faults "segment $segment ends on $object"
        } elseif {$last ne "latch"} {
          lappend faults "segment $segment ends without a lockup latch"
        }
        break
      }
      if {$kind eq "flop"} {
        incr length
      }
      set last $kind
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} {
        lappend faults "segment $segment breaks at [$object getName]"
        break
      }
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  if {[llength $lengths] == 4 && $total > 0} {
    set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
    if {$spread > 5.0} {
      lappend faults [format "segment lengths differ by %.1f%%" $spread]
    }
  }
  if {$total != $scan_flops} {
    lappend faults "$total of $scan_flops scan flip-flops on the segments"
  }
  if {$plain_flops} {
    lappend faults "$plain_flops flip-flops without scan"
  }
  check scan [expr {![llength $faults]}] \
    "segments of [join $lengths {, }] flip-flops[expr {[llength $faults] ? ": [join $faults {; }]" : ", balanced within 5%, each closed by a lockup latch"}]"
}
