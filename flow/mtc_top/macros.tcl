# Top partition row and collector memories

lassign [core_box] core_lx core_ly core_ux core_uy
set site_width 0.48
set row_height 3.78

# Leave the west margin to the clock trunk and the channels at 40 um at most
set west_margin 29.76
set channel 39.84

# Put the partitions in one row along the north edge, west to east
set partitions {}
foreach inst [all_macros] {
  if { [[$inst getMaster] getName] eq "mtc_partition" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 904 "Expected four partitions, found [llength $partitions]."
}
set x [expr { $core_lx + $west_margin }]
foreach partition $partitions {
  set y [snap_down [expr { $core_uy - [macro_height $partition] }] $core_ly $row_height]
  fix_macro $partition $x $y R0
  set x [expr { $x + [macro_width $partition] + $channel }]
}
set strip_top $y
utl::info FLW 905 [format "Strip %.2f um high under the partitions" [expr { $strip_top - $core_ly }]]

# Put the collector memories side by side at the east end, pins facing north
# They stand 4.80 um (10 sites) apart. Abutted on the site grid they were
# 0.37 um apart, and the wells at their facing edges broke NW.b1, NBL.c
# and NBL.d in that gap (first top sign-off's DRC, x = 5173.6 um).
set memory_gap [expr { 10 * $site_width }]
set buffer0 [find_macro *u_collector*u_buffer0*]
set buffer1 [find_macro *u_collector*u_buffer1*]
set x [snap_down [expr { $core_ux - [macro_width $buffer1] }] $core_lx $site_width]
fix_macro $buffer1 $x $core_ly MX
set x [snap_down [expr { $x - $memory_gap - [macro_width $buffer0] }] $core_lx $site_width]
fix_macro $buffer0 $x $core_ly MX
