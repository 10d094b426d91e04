# Scan chain check

source [file join [file dirname [info script]] .. flow common scan_procs.tcl]

proc report { verdict item text } {
  puts [format "%-4s %-14s %s" $verdict $item $text]
}

proc check { item ok text } {
  report [expr { $ok ? "PASS" : "FAIL" }] $item $text
}

# Find the scan loads of a net
# Buffers, delay cells and inverters on the way are passed through, and
# the inversions counted. Loads of other kinds are functional and ignored.
proc scan_sinks { net } {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending current]
    lassign $current net inverted
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [scan_is_scan_flop $inst] && $pin eq "SCD" } {
        lappend found [list flop $iterm $inverted]
      } elseif { [scan_is_lockup $inst] && $pin eq "D" } {
        lappend found [list latch $iterm $inverted]
      } elseif { [$master isBlock] && [string match scan_in* $pin] } {
        lappend found [list partition $iterm $inverted]
      } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]] } {
        set flip [regexp {^sg13g2_inv} [$master getName]]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [list [$output getNet] [expr { $inverted ^ $flip }]]
          }
        }
      }
    }
  }
  return $found
}

# Read a chain definition: segment number to its items, each {kind name clock}
# A top chain runs through the segments that its chain line names, the
# return segment after the partition included.
proc read_chain_file { path } {
  set segments {}
  set lengths {}
  set chain_segments {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^segment (\d+) from \S+ to \S+ flops (\d+) lockups (\d+)$} $line -> segment flops lockups] } {
      dict set segments $segment {}
      set current $segment
    } elseif { [regexp {^  flop \d+ (\S+) (\S+)$} $line -> name clock] } {
      dict lappend segments $current [list flop $name $clock]
    } elseif { [regexp {^  lockup (\S+) (\S+)$} $line -> name clock] } {
      dict lappend segments $current [list lockup $name $clock]
    } elseif { [regexp {^chain (\d+) from \S+ to \S+ length (\S+) (through .*)$} $line -> chain length parts] } {
      dict set lengths $chain $length
      set own {}
      foreach { match word number } [regexp -all -inline {(\S+) segment (\d+)} $parts] {
        if { $word in {through and} } {
          lappend own $number
        }
      }
      dict set chain_segments $chain $own
    } elseif { $line ne "" && ![regexp {^(#|design|scan_enable|test_mode|segments|flops|lockups|end$)} $line] } {
      error "$path: unreadable line: $line"
    }
  }
  close $stream
  return [list $segments $lengths $chain_segments]
}

puts "check_scan: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]
set expected [dict get {mtc_top 16 mtc_partition 4} $design]
set unit [expr { $design eq "mtc_top" ? "chain" : "segment" }]

# Read the chain definitions
set partition_segments {}
if { $design eq "mtc_top" } {
  if { ![info exists ::env(SCAN_PARTITION_CHAINS)] || $::env(SCAN_PARTITION_CHAINS) eq "" } {
    error "the top needs the partition's chain definition (--partition-chains)"
  }
  puts "check_scan: reading the partition's chains from $::env(SCAN_PARTITION_CHAINS)"
  lassign [read_chain_file $::env(SCAN_PARTITION_CHAINS)] partition_segments
  if { [dict size $partition_segments] != 4 } {
    error "$::env(SCAN_PARTITION_CHAINS) defines [dict size $partition_segments] segments, not 4"
  }
}
set defined {}
set defined_lengths {}
if { [info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" } {
  puts "check_scan: reading the chain definition $::env(SCAN_CHAINS)"
  lassign [read_chain_file $::env(SCAN_CHAINS)] defined defined_lengths defined_chains
}

# Trace every chain from its scan_in port
set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] ne "NULL" } {
  incr ports
}
check ports [expr { $ports == $expected }] "$ports scan_in ports, $expected planned"
puts "check_scan: tracing $ports ${unit}s"
set on_chain {}
set lengths {}
set traced {}
set lockup_faults {}
set lockup_count 0
for { set chain 0 } { $chain < $ports } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set faults {}
  set length 0
  set ended 0
  while { $net ne "NULL" } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      lappend faults "[llength $sinks] scan loads after $length flip-flops"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    if { $inverted } {
      lappend faults "the data is inverted ahead of [expr { $kind eq "port" ? [$object getName] : [[$object getInst] getName] }]"
    }
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } {
        lappend faults "ends on [$object getName]"
      }
      lappend elements [list port [$object getName] ""]
      set ended 1
      break
    }
    set inst [$object getInst]
    set key [expr { $kind eq "partition" ? "[$inst getName]/[[$object getMTerm] getName]" : [$inst getName] }]
    if { [dict exists $on_chain $key] } {
      lappend faults "meets $key a second time"
      break
    }
    dict set on_chain $key $chain
    if { $kind eq "flop" } {
      incr length
      lappend elements [list flop [$inst getName] [scan_clock_of [$inst findITerm CLK]]]
      set net [[$inst findITerm Q] getNet]
    } elseif { $kind eq "latch" } {
      lappend elements [list lockup [$inst getName] [scan_clock_of [$inst findITerm GATE_N]]]
      set net [[$inst findITerm Q] getNet]
    } else {
      set pin [[$object getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> segment
      set planned "u_partition[expr { $chain / 4 }]/scan_in\[[expr { $chain % 4 }]\]"
      if { "[$inst getName]/$pin" ne $planned } {
        lappend faults "enters [$inst getName]/$pin, planned $planned"
      }
      set items [dict get $partition_segments $segment]
      set partition_flops [llength [lsearch -all -index 0 $items flop]]
      incr length $partition_flops
      lappend elements [list partition "[$inst getName] segment $segment" [lindex $items end]]
      set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
    }
  }
  if { !$ended && ![llength $faults] } {
    lappend faults "breaks after $length flip-flops"
  }

  # Check the lockups along the chain
  set previous ""
  foreach element $elements {
    lassign $element kind name clock
    lassign $previous previous_kind previous_name previous_clock
    if { $kind eq "lockup" } {
      incr lockup_count
      if { $previous_kind ne "flop" } {
        lappend lockup_faults "$name follows no flip-flop"
      } elseif { $clock ne $previous_clock } {
        lappend lockup_faults "$name is clocked by '$clock' behind a flip-flop of $previous_clock"
      }
    } elseif { $kind eq "flop" && $previous_kind eq "flop" && $clock ne $previous_clock } {
      lappend lockup_faults "$previous_name ($previous_clock) feeds $name ($clock) without a lockup latch"
    } elseif { $kind eq "partition" && $previous_kind ne "lockup" } {
      lappend lockup_faults "no lockup latch ahead of $name in $unit $chain"
    } elseif { $kind eq "port" && $previous_kind ne "lockup" && $previous_kind ne "partition" } {
      lappend lockup_faults "no lockup latch ahead of $name"
    }
    if { $kind eq "partition" && [lindex $clock 0] ne "lockup" } {
      lappend lockup_faults "$name does not end on a lockup latch"
    }
    set previous $element
  }

  lappend lengths $length
  lappend traced $elements
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  set path [join [lmap element $elements { expr { [lindex $element 0] eq "partition" ? [lindex $element 1] : [continue] } }]]
  check "$unit $chain" [expr { ![llength $faults] }] \
    "scan_in\[$chain\] to scan_out\[$chain\], $length flip-flops, $lockups lockup latches[expr { $path ne "" ? " and $path" : "" }][expr { [llength $faults] ? ": [join $faults {; }]" : "" }]"
}

# Check the balance
if { [llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr { 100.0 * ($longest - $shortest) / $longest }]
  check lengths [expr { $spread <= 5.0 }] [format "%d to %d flip-flops, %.1f%% apart, 5%% allowed" $shortest $longest $spread]
} else {
  check lengths 0 "no flip-flop on any $unit"
}
check lockups [expr { ![llength $lockup_faults] }] \
  "$lockup_count lockup latches[expr { [llength $lockup_faults] ? ": [join [lrange $lockup_faults 0 9] {; }]" : ", one at every segment end, change of clock and partition crossing" }]"

# Check every flip-flop against its domain
puts "check_scan: sorting the flip-flops by clock"
set test_on_chain {}
set sync_on_chain {}
set missing {}
set unknown {}
set scannable 0
set left_out {}
foreach inst [$block getInsts] {
  if { ![scan_is_flop $inst] } {
    continue
  }
  set name [$inst getName]
  set clock [scan_clock_of [$inst findITerm CLK]]
  set chained [dict exists $on_chain $name]
  if { $clock eq "" } {
    lappend unknown $name
  } elseif { $clock ni $::scan_clocks } {
    dict incr left_out $clock
    if { $chained } {
      lappend test_on_chain $name
    }
  } elseif { [scan_is_sync_stage $inst] } {
    dict incr left_out "synchronizer first stage"
    if { $chained } {
      lappend sync_on_chain $name
    }
  } else {
    incr scannable
    if { !$chained } {
      lappend missing $name
    }
  }
}
set left_text [join [lmap { reason count } $left_out { expr { "$count $reason" } }] ", "]
check test_clock [expr { ![llength $test_on_chain] }] \
  "[llength $test_on_chain] flip-flops of other clocks on chains[expr { [llength $test_on_chain] ? ": [join [lrange $test_on_chain 0 4] {, }]" : "" }] (left out: [expr { $left_text eq "" ? "none" : $left_text }])"
check synchronizers [expr { ![llength $sync_on_chain] }] \
  "[llength $sync_on_chain] synchronizer first stages on chains[expr { [llength $sync_on_chain] ? ": [join [lrange $sync_on_chain 0 4] {, }]" : "" }]"
check coverage [expr { ![llength $missing] && ![llength $unknown] }] \
  "[expr { $scannable - [llength $missing] }] of $scannable flip-flops of [join $::scan_clocks {, }] on chains[expr { [llength $missing] ? ", missing [join [lrange $missing 0 4] {, }]" : "" }][expr { [llength $unknown] ? ", [llength $unknown] with no clock port: [join [lrange $unknown 0 4] {, }]" : "" }]"

# Check scan_en on every SCE and the lockups' resets
set enable_faults {}
set reset_faults {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [scan_is_scan_flop $inst] || [regexp {^sg13g2_slgcp_} $master] } {
    set net [[$inst findITerm SCE] getNet]
    while { $net ne "NULL" && $net ne $scan_enable } {
      set driver [scan_driver $net]
      if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
        set net NULL
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if { $net eq "NULL" } {
      lappend enable_faults [$inst getName]
    }
  } elseif { [scan_is_lockup $inst] } {
    set net [[$inst findITerm RESET_B] getNet]
    set driver [expr { $net eq "NULL" ? "NULL" : [scan_driver $net] }]
    if { $driver eq "NULL" || ![string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]] } {
      lappend reset_faults [$inst getName]
    }
  }
}
check scan_enable [expr { ![llength $enable_faults] }] \
  "[expr { [llength $enable_faults] ? "[llength $enable_faults] SCE pins not on scan_en: [join [lrange $enable_faults 0 4] {, }]" : "every scan flip-flop and clock gate takes scan_en on SCE" }]"
check lockup_reset [expr { ![llength $reset_faults] }] \
  "[expr { [llength $reset_faults] ? "[llength $reset_faults] lockup latches without a tie-high reset: [join [lrange $reset_faults 0 4] {, }]" : "every lockup latch has RESET_B tied high" }]"

# Compare with the chain definition
if { [info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" } {
  set differences {}
  set parts_named 0
  for { set chain 0 } { $chain < $ports } { incr chain } {
    set here {}
    foreach element [lindex $traced $chain] {
      if { [lindex $element 0] in {flop lockup} } {
        lappend here [lrange $element 0 1]
      }
    }
    set parts [expr { [dict exists $defined_chains $chain] ? [dict get $defined_chains $chain] : [list $chain] }]
    set there {}
    foreach part $parts {
      if { [dict exists $defined $part] } {
        lappend there {*}[lmap item [dict get $defined $part] { lrange $item 0 1 }]
      } else {
        lappend differences "segment $part of $unit $chain undefined"
      }
    }
    incr parts_named [llength $parts]
    if { $here ne $there } {
      lappend differences "$unit $chain"
    }
    if { [dict exists $defined_lengths $chain] && [dict get $defined_lengths $chain] ne [lindex $lengths $chain] } {
      lappend differences "length of chain $chain"
    }
  }
  if { [dict size $defined] != $parts_named } {
    lappend differences "[dict size $defined] segments defined, $parts_named named by the chains"
  }
  check definition [expr { ![llength $differences] }] \
    "[expr { [llength $differences] ? "differs from [file tail $::env(SCAN_CHAINS)]: [join [lrange $differences 0 5] {, }]" : "every $unit matches [file tail $::env(SCAN_CHAINS)] element by element" }]"
}

puts "check_scan: done"
