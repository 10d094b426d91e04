# Partition clock tree additions

source [file join [file dirname [info script]] .. common clock_procs.tcl]

# Read the constraints again now that the tree exists
# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Find the registers' mean arrival and the macros' target
# The memories are clocked 0.4 ns ahead of the registers. That gives
# setup on the read path, whose clock-to-output is 5.2 to 5.4 ns at the
# slow corner, and eases the hold of the macro inputs.
set lead 0.4
lassign [spread [dict values [register_arrivals core_clk slow]]] earliest mean latest
set target [expr { $mean - $lead }]
utl::info FLW 952 [format "Registers clocked at %.3f to %.3f ns, mean %.3f ns; macro target %.3f ns." \
  $earliest $latest $mean $target]

# List the tree's nets that can take one more load, with their arrivals
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] > 8 } {
    continue
  }
  set arrival [clock_arrival [$inst getName]/X core_clk slow]
  lappend candidates [list $net $arrival {*}[term_center $output]]
}
utl::info FLW 953 "[llength $candidates] clock tree nets can take a macro branch."

# Hang each memory pair on a buffer fed from the best tap
# Candidates are ranked by arrival, counting about 0.15 ns for the new
# buffer and 0.1 ns per mm of unbuffered wire, and the five best are tried.
set report [open [file join $::env(REPORTS_DIR) 4_clock_branches.rpt] w]
puts $report [format "Registers: %.3f to %.3f ns, mean %.3f ns (slow)" $earliest $latest $mean]
foreach pair { history accum } {
  set net [$block findNet macro_clock_$pair]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [term_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [spread $xs] - x -
  lassign [spread $ys] - y -
  set buffer [add_clock_buffer macro_clock_${pair}_buffer sg13g2_buf_8 $x $y]
  [$buffer findITerm X] disconnect
  [$buffer findITerm X] connect $net
  odb::dbNet_destroy [$block findNet macro_clock_${pair}_buffer_net]

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate tap arrival tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    set estimate [expr { $arrival + 0.15 + 0.0001 * $distance }]
    lappend ranked [list [expr { abs($estimate - $target) }] $tap $distance]
  }
  set best ""
  foreach choice [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $choice - tap distance
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set arrivals {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend arrivals [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] core_clk slow]
    }
    lassign [spread $arrivals] - arrival -
    if { $best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target) } {
      set best [list $tap $arrival $distance]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best tap arrival distance
  [$buffer findITerm A] connect $tap
  set message [format "Macro branch %s: tapped from %s, %.0f um away; macro clock %.3f ns, %.3f ns ahead of the mean." \
    $pair [$tap getName] $distance $arrival [expr { $mean - $arrival }]]
  utl::info FLW 954 $message
  puts $report $message
}
close $report

# Legalize the new buffers and connect their supplies
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose
