# Partition macro column

lassign [core_box] core_lx core_ly core_ux core_uy
set row_height 3.78

# Band heights between the macro rows, from north to south
# The back-to-back pair keeps one row apart, because the two macros'
# upright Metal4 supply pins reach their edges, and VDD of one met VSS of
# the other where they abutted.
set history_band 130.0
set scatter_band 130.0
set back_to_back_gap $row_height

set history0 [find_macro *u_history0*]
set history1 [find_macro *u_history1*]
set accum0 [find_macro *u_accum0*]
set accum1 [find_macro *u_accum1*]

# Stack the column from the north edge down
# The pins sit on each macro's south edge, so MX turns them north.
set y [expr { $core_uy - [macro_height $history0] }]
fix_macro $history0 $core_lx $y R0

set y [snap_down [expr { $y - $history_band - [macro_height $history1] }] $core_ly $row_height]
fix_macro $history1 $core_lx $y MX

set y [expr { $y - $back_to_back_gap - [macro_height $accum0] }]
fix_macro $accum0 $core_lx $y R0

set y [snap_down [expr { $y - $scatter_band - [macro_height $accum1] }] $core_ly $row_height]
fix_macro $accum1 $core_lx $y MX

utl::info FLW 903 [format "South band %.2f um high" [expr { $y - $core_ly }]]
