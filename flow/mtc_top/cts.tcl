# Top clock tree additions

source [file join [file dirname [info script]] .. common clock_procs.tcl]

# Read the constraints again now that the tree exists
# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Read the partition's own register latency, written beside its slow view
set latency_file ""
foreach lib $::env(SLOW_LIB_FILES) {
  if { [string match *mtc_partition_slow.lib $lib] } {
    set latency_file [file rootname $lib].latency
  }
}
if { $latency_file eq "" || ![file exists $latency_file] } {
  utl::error FLW 973 "No register latency beside the partition's slow view ($latency_file)."
}
set stream [open $latency_file]
set found [regexp -line {^core_clk registers (\S+) (\S+) (\S+)$} [read $stream] -> partition_min partition_mean partition_max]
close $stream
if { !$found } {
  utl::error FLW 974 "$latency_file gives no core_clk register latency."
}

# Return the branch that clocks a pin: the nearest clock gate or tap above it
# The answer is a pair {kind name}, where kind is gate or tap, or an empty
# list for a pin of another tree.
proc branch_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
      return [list gate [$inst getName]]
    }
    if { [regexp {^clock_tap_\d+$} [$inst getName]] } {
      return [list tap [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Return the mean arrival of the strip's registers on each branch
proc branch_means { } {
  set groups {}
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if { ![dict exists $corners slow] } {
      continue
    }
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if { [llength $branch] } {
      dict lappend groups $branch [expr { [dict get $corners slow] * 1e9 }]
    }
  }
  set means {}
  foreach branch [lsort [dict keys $groups]] {
    dict set means $branch [lindex [spread [dict get $groups $branch]] 1]
  }
  return $means
}

# Find where the partitions' registers are clocked
set block [ord::get_db_block]
set pin_arrivals {}
foreach inst [all_macros] {
  if { [[$inst getMaster] getName] eq "mtc_partition" } {
    lappend pin_arrivals [clock_arrival [$inst getName]/core_clk core_clk slow]
  }
}
lassign [spread $pin_arrivals] pin_earliest pin_mean pin_latest
set target [expr { $pin_mean + $partition_mean }]
utl::info FLW 975 [format "Partition clock pins at %.3f to %.3f ns; their registers at %.3f to %.3f ns, mean %.3f ns." \
  $pin_earliest $pin_latest [expr { $pin_earliest + $partition_min }] [expr { $pin_latest + $partition_max }] $target]

# Delay each branch until its registers match the partitions' mean
# A branch is a register tap or a clock gate. Each round adds one
# sg13g2_buf_8 ahead of every branch whose registers are early by more
# than half a buffer: at a tap's output, or at a clock gate's clock pin.
set step 0.1
set block [ord::get_db_block]
for { set round 1 } { $round <= 12 } { incr round } {
  set added 0
  dict for { branch mean } [branch_means] {
    if { $target - $mean <= $step / 2 } {
      continue
    }
    lassign $branch kind name
    set inst [$block findInst $name]
    if { $kind eq "tap" } {
      set net [[$inst findITerm X] getNet]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [term_center [$inst findITerm X]] \
        -buffer_name clock_pad_${name}_$round
    } else {
      set clock_pin [$inst findITerm CLK]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$clock_pin getNet] getName] -load_pins [list $name/CLK] \
        -location [term_center $clock_pin] -buffer_name clock_pad_gate_${round}_[incr added]
    }
    incr added
  }
  if { !$added } {
    break
  }
  estimate_parasitics -placement
}

# Keep every clock net within the fanout limit of 8
set split [split_clock_fanout 8]
utl::info FLW 977 "Split clock nets over the fanout limit with $split buffers."

# Legalize the new buffers and connect their supplies
global_connect
detailed_placement
estimate_parasitics -placement

# Report insertion delay and skew over the strip's registers and the partitions'
set report [open [file join $::env(REPORTS_DIR) 4_clock_tree.rpt] w]
foreach corner { slow fast } {
  set partition_arrivals {}
  foreach inst [all_macros] {
    if { [[$inst getMaster] getName] eq "mtc_partition" } {
      lappend partition_arrivals [clock_arrival [$inst getName]/core_clk core_clk $corner]
    }
  }
  lassign [spread [dict values [register_arrivals core_clk $corner]]] top_earliest top_mean top_latest
  puts $report [format "%s: strip registers %.3f to %.3f ns, mean %.3f ns" $corner $top_earliest $top_latest $top_mean]
  puts $report [format "%s: partition clock pins %.3f to %.3f ns" $corner \
    [lindex [lsort -real $partition_arrivals] 0] [lindex [lsort -real $partition_arrivals] end]]
  if { $corner eq "slow" } {
    set earliest [expr { min($top_earliest, [lindex [lsort -real $partition_arrivals] 0] + $partition_min) }]
    set latest [expr { max($top_latest, [lindex [lsort -real $partition_arrivals] end] + $partition_max) }]
    set message [format "Insertion delay %.3f ns, skew %.3f ns over the strip's and the partitions' registers (slow)." \
      $latest [expr { $latest - $earliest }]]
    puts $report $message
    utl::info FLW 976 $message
  }
}
dict for { branch mean } [branch_means] {
  puts $report [format "%s: registers' mean %.3f ns (slow)" [join $branch " "] $mean]
}
close $report

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose
