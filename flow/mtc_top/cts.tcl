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

# Return the tap buffer that clocks a pin, or an empty string
proc tap_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^clock_tap_(\d+)$} [$inst getName] -> index] } {
      return $index
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the mean arrival of the strip's registers behind each tap
proc tap_means { } {
  set block [ord::get_db_block]
  set groups {}
  dict for { pin arrival } [register_arrivals core_clk slow] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set index [tap_of [[$block findInst $inst_name] findITerm $pin_name]]
    if { $index ne "" } {
      dict lappend groups $index $arrival
    }
  }
  set means {}
  foreach index [lsort [dict keys $groups]] {
    dict set means $index [lindex [spread [dict get $groups $index]] 1]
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

# Delay each tap until its registers match the partitions' mean
# Each round adds one sg13g2_buf_8 ahead of the tree of every tap whose
# registers are early by more than half a buffer.
set step 0.1
for { set round 1 } { $round <= 12 } { incr round } {
  set added 0
  dict for { index mean } [tap_means] {
    if { $target - $mean > $step / 2 } {
      set tap [$block findInst clock_tap_$index]
      set location [term_center [$tap findITerm X]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$tap findITerm X] getNet] -location $location \
        -buffer_name clock_pad_${index}_$round
      incr added
    }
  }
  if { !$added } {
    break
  }
  estimate_parasitics -placement
}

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
  puts $report [format "%s: strip registers %.3f to %.3f ns, mean %.3f ns" $corner $top_earliest $top_mean $top_latest]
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
dict for { index mean } [tap_means] {
  puts $report [format "tap %d: strip registers' mean %.3f ns (slow)" $index $mean]
}
close $report

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose
