# Partition pin plan

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr { [$die dx] / double($dbu) }]

# Put every port on the south edge
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]

# Fix the clock at the middle of the edge
place_pin -pin_name core_clk -layer Metal2 -location [list [expr { round($die_width / 2 / 0.48) * 0.48 }] 0] \
  -pin_size {0.3 1.0} -force_to_die_boundary
