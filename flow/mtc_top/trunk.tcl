# Top clock trunk and branches

source [file join [file dirname [info script]] .. common clock_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set halo 20.0

# Find the partitions' clock pins, west to east
set partition_pins {}
foreach inst [all_macros] {
  if { [[$inst getMaster] getName] eq "mtc_partition" } {
    set pin [$inst findITerm core_clk]
    lappend partition_pins [list $pin {*}[term_center $pin] [expr { [[$inst getBBox] xMin] / double($dbu) }]]
  }
}
set partition_pins [lsort -real -index 1 $partition_pins]
if { [llength $partition_pins] != 4 } {
  utl::error FLW 970 "Expected four partition clock pins, found [llength $partition_pins]."
}

# Find the west margin's column of rows and the strip's top row
# The trunk runs down the column and along the strip one row below its
# top, and each level of branches one row lower again.
set west_partition [expr { round([lindex $partition_pins 0 3] * $dbu) }]
set margin_lx Inf
set margin_ux 0
set strip_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] < $west_partition } {
    set margin_lx [expr { min($margin_lx, [$box xMin]) }]
    set margin_ux [expr { max($margin_ux, [$box xMax]) }]
  } elseif { [$box xMax] > $west_partition } {
    set strip_top [expr { max($strip_top, [$box yMin]) }]
  }
}
set margin_x [expr { ($margin_lx + $margin_ux) / 2.0 / $dbu }]
set trunk_y [expr { $strip_top / double($dbu) - $row_height }]
lassign [term_center [$block findBTerm core_clk]] pin_x pin_y

# Buffer a straight run from x0 y0 to x1 y1 in steps of at most step um
# Each buffer drives the next; the last one's output net is returned.
proc buffer_run { prefix master input x0 y0 x1 y1 step } {
  set count [expr { max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step - 1e-6))) }]
  set net $input
  for { set i 1 } { $i <= $count } { incr i } {
    set x [expr { $x0 + ($x1 - $x0) * $i / $count }]
    set y [expr { $y0 + ($y1 - $y0) * $i / $count }]
    set buffer [add_clock_buffer ${prefix}_$i $master $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

# Take every sink off the clock port
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Build the trunk from the northwest pin down the margin and along the strip to its middle
# The margin's rows are 9.6 um wide, too narrow for sg13g2_buf_16.
set first [add_clock_buffer clock_trunk_0 sg13g2_buf_8 $margin_x [expr { $pin_y - $row_height / 2 }]]
[$first findITerm A] connect $port_net
set net [[$first findITerm X] getNet]
set net [buffer_run clock_trunk_margin sg13g2_buf_8 $net $margin_x [expr { $pin_y - $row_height / 2 }] \
  $margin_x $trunk_y 300.0]
set middle_x [expr { ([lindex $partition_pins 1 1] + [lindex $partition_pins 2 1]) / 2 }]
set middle [buffer_run clock_trunk_strip sg13g2_buf_16 $net $margin_x $trunk_y $middle_x $trunk_y 450.0]

# Branch from the middle to a node between each pair of partitions, then to each partition
# Every path from the middle to a partition pin has the same length and
# the same number of buffers. The last buffer of each path drives the
# partition's clock pin and the tap buffer of the strip's registers below it.
set half_y [expr { $trunk_y - $row_height }]
set leaf_y [expr { $trunk_y - 2 * $row_height }]
set tap_y [expr { $trunk_y - 3 * $row_height }]
set leaf_nets {}
foreach { side first_pin second_pin } { west 0 1 east 2 3 } {
  set pair_x [expr { ([lindex $partition_pins $first_pin 1] + [lindex $partition_pins $second_pin 1]) / 2 }]
  set pair_net [buffer_run clock_branch_$side sg13g2_buf_16 $middle $middle_x $half_y $pair_x $half_y 450.0]
  foreach index [list $first_pin $second_pin] {
    set pin_x [lindex $partition_pins $index 1]
    lappend leaf_nets [buffer_run clock_leaf_$index sg13g2_buf_16 $pair_net $pair_x $leaf_y $pin_x $leaf_y 450.0]
  }
}

# Split the strip's sinks west to east at the midpoints between partition pins
set bounds {}
for { set index 1 } { $index < 4 } { incr index } {
  lappend bounds [expr { ([lindex $partition_pins [expr { $index - 1 }] 1] + [lindex $partition_pins $index 1]) / 2 }]
}
# Give each region two taps: one for its registers and memories, and one
# for its clock gates
# The tree builder does not balance a gated branch against the tap it
# hangs on, so a gate behind the register tap clocked its registers
# 0.6 ns after the rest. The gate tap is therefore taken one buffer
# earlier, from the input of the branch's last buffer, and its gates and
# their trees run beside the register tap's tree.
set tap_nets {}
set gate_tap_nets {}
for { set index 0 } { $index < 4 } { incr index } {
  set x [lindex $partition_pins $index 1]
  set tap [add_clock_buffer clock_tap_$index sg13g2_buf_16 $x $tap_y]
  [$tap findITerm A] connect [lindex $leaf_nets $index]
  lappend tap_nets [[$tap findITerm X] getNet]
  set last [[net_driver [lindex $leaf_nets $index]] getInst]
  set before [[$last findITerm A] getNet]
  lassign [term_center [net_driver $before]] before_x before_y
  set gate_tap [add_clock_buffer clock_gate_tap_$index sg13g2_buf_8 $before_x $tap_y]
  [$gate_tap findITerm A] connect $before
  lappend gate_tap_nets [[$gate_tap findITerm X] getNet]
}
set counts {0 0 0 0}
set gate_counts {0 0 0 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "mtc_partition" } {
    set index [lsearch -exact -index 0 $partition_pins $iterm]
    $iterm connect [lindex $leaf_nets $index]
    continue
  }
  lassign [term_center $iterm] x y
  set index 0
  foreach bound $bounds {
    if { $x >= $bound } {
      incr index
    }
  }
  if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    $iterm connect [lindex $gate_tap_nets $index]
    lset gate_counts $index [expr { [lindex $gate_counts $index] + 1 }]
  } else {
    $iterm connect [lindex $tap_nets $index]
    lset counts $index [expr { [lindex $counts $index] + 1 }]
  }
}
utl::info FLW 971 "Strip sinks on the taps, west to east: [join $counts {, }]; clock gates: [join $gate_counts {, }]."

# Remove the gate taps of regions without a clock gate
set kept {}
foreach net $gate_tap_nets {
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set gate_tap_nets $kept

# Name every net that gets a tree
# Besides the taps these are the nets of the other two clocks and every
# gated net, since the tree builder buffers only the nets listed.
set tree_nets [lmap net [concat $tap_nets $gate_tap_nets] { $net getName }]
foreach port { cfg_clk tck } {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]
utl::info FLW 972 "Trunk and branches built; the tree builder takes [llength $tree_nets] nets."
