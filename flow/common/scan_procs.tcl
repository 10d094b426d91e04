# Scan procedures

# Clocks whose flip-flops are scanned
# The TAP's tck domain is left out so that the TAP works in test.
set ::scan_clocks {core_clk cfg_clk}

# Clock of the partitions' scan segments
# A top segment that continues into a partition ends on this clock, so
# that its closing lockup latch and the partition's first flip-flop share
# it and no clock crossing enters the partition.
set ::scan_partition_clock core_clk

# Non-final stages of the mtc_sync wrapper
# Crossings checks require such a stage to feed the next flip-flop and
# nothing else, so none of them is scanned.
set ::scan_sync_stage_pattern {*sync/stage1*}

proc scan_is_flop { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc scan_is_scan_flop { inst } {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc scan_is_lockup { inst } {
  return [regexp {^sg13g2_dllrq_} [[$inst getMaster] getName]]
}

proc scan_is_sync_stage { inst } {
  return [string match $::scan_sync_stage_pattern [$inst getName]]
}

# Return the output pin that drives a net, or NULL
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Name the clock port that reaches a clock pin
# The walk goes back through clock gates, buffers and inverters. A clock
# that arrives inverted is named with "(falling)". An empty string means
# that the walk met some other driver.
proc scan_clock_of { iterm } {
  set net [$iterm getNet]
  set inverted 0
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr { $inverted ? "[$bterm getName](falling)" : [$bterm getName] }]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_inv_} $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the center of an instance in microns
proc scan_center { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
