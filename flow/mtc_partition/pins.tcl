# Partition pin plan

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr { [$die dx] / double($dbu) }]

# Put every port on the south edge
# The scan segments start and end at their ports, so the ports are kept
# within 120 um of the west corner, where the top's chains arrive from
# the west edge and can stop.
set scan_ports [get_ports {scan_in* scan_out*}]
set other_ports {}
foreach port [get_ports *] {
  if { $port ni $scan_ports } {
    lappend other_ports $port
  }
}
set_io_pin_constraint -region bottom:* -pin_names $other_ports
set_io_pin_constraint -region bottom:20-120 -pin_names $scan_ports

# Fix the clock at the middle of the edge
place_pin -pin_name core_clk -layer Metal2 -location [list [expr { round($die_width / 2 / 0.48) * 0.48 }] 0] \
  -pin_size {0.3 1.0} -force_to_die_boundary
