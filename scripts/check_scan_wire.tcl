# Scan-only wiring of one level

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set estimate [expr {$::env(CHECK_ESTIMATE) eq "1"}]

# Classify one load of a net
# A load is scan data when it is a scan flip-flop's SCD, a lockup latch's D or
# RESET_B, a block's scan_in pin, or a scan_out port. A buffer, inverter or
# delay cell passes the question on to the nets that it drives. An antenna
# diode is no load either way.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_sdf* $cell] && $pin eq "SCD"} {
    return scan
  }
  if {[string match *scan_lockup_* [$inst getName]] && $pin in {D RESET_B}} {
    return scan
  }
  if {[string match sg13g2_antenna* $cell]} {
    return diode
  }
  if {[$master isBlock]} {
    return [expr {[string match scan_in* $pin] ? "scan" : "function"}]
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate|dlygate4sd)} $cell]} {
    return through
  }
  return function
}

set verdicts {}
proc scan_only {net {depth 0}} {
  global verdicts
  set name [$net getName]
  if {[dict exists $verdicts $name]} {
    return [dict get $verdicts $name]
  }
  # Guard against loops of buffers while the answer is pending
  dict set verdicts $name 0
  set loads 0
  set verdict 1
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      incr loads
      if {![string match scan_out* [$term getName]]} {
        set verdict 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {!$verdict} {
      break
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [load_kind $iterm]
    if {$kind eq "diode"} {
      continue
    }
    incr loads
    switch $kind {
      scan {}
      function { set verdict 0 }
      through {
        set driven 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            incr driven
            if {$depth > 200 || ![scan_only [$output getNet] [expr {$depth + 1}]]} {
              set verdict 0
            }
          }
        }
        if {!$driven} {
          set verdict 0
        }
      }
    }
  }
  set verdict [expr {$verdict && $loads > 0}]
  dict set verdicts $name $verdict
  return $verdict
}

# Find the corners of a set of pins
proc pin_points {net keep} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    if {[$iterm isInputSignal] && $keep ne "all" && [load_kind $iterm] ne "function"} {
      if {[load_kind $iterm] in {scan diode} || [through_scan $iterm]} {
        continue
      }
    }
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach term [$net getBTerms] {
    if {$keep ne "all" && [$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
      continue
    }
    set box [$term getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Tell whether a buffer load leads to scan data alone
proc through_scan {iterm} {
  set driven 0
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      incr driven
      if {![scan_only [$output getNet]]} {
        return 0
      }
    }
  }
  return [expr {$driven > 0}]
}

# Tell whether a net has a scan load beside functional ones
proc has_scan_load {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set kind [load_kind $iterm]
      if {$kind eq "scan" || ($kind eq "through" && [through_scan $iterm])} {
        return 1
      }
    }
  }
  return 0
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

# Measure one net: its routed wire, or its half-perimeter
proc net_length {net} {
  global dbu estimate
  if {!$estimate} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0.0
    }
    return [routed_length $wire]
  }
  return [half_perimeter [pin_points $net all]]
}

# Sum the signal nets
# A net that also feeds functional loads counts with the share of its length
# that its scan loads add to its half-perimeter.
set total 0.0
set scan 0.0
set shared 0.0
set scan_nets 0
set shared_nets 0
set routed 0
set signal_nets 0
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
  if {[scan_only $net]} {
    set scan [expr {$scan + $length}]
    incr scan_nets
  } elseif {$length > 0 && [has_scan_load $net]} {
    set whole [half_perimeter [pin_points $net all]]
    set functional [half_perimeter [pin_points $net function]]
    if {$whole > 0} {
      set shared [expr {$shared + $length * ($whole - $functional) / $whole}]
    }
    incr shared_nets
  }
}

# Measure the scan enable net and its buffers, for information
proc enable_length {net depth} {
  set length [net_length $net]
  if {$depth > 50} {
    return $length
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [load_kind $iterm] eq "through"} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set length [expr {$length + [enable_length [$output getNet] [expr {$depth + 1}]]}]
        }
      }
    }
  }
  return $length
}
set term [$block findBTerm scan_en]
if {$term ne "NULL" && [$term getNet] ne "NULL"} {
  set enable [enable_length [$term getNet] 0]
}

puts [format "RESULT %s %d %d %d %.1f %d %.1f %.1f %.1f" [$block getName] $signal_nets $routed $scan_nets $scan $shared_nets $shared $total $enable]
