# Top pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
set die_height [expr { [[$block getDieArea] dy] / double($dbu) }]

# Find the strip's top from the partition row, which the macro step
# places flush with the core's north edge
lassign [core_box] core_lx core_ly core_ux core_uy
set partition [[ord::get_db] findMaster mtc_partition]
set strip_top [expr { $core_uy - [$partition getHeight] / double($dbu) }]

# Put the register port, the TAP, scan and their clocks and resets on the
# west edge beside the strip
set west_ports [get_ports {cfg_clk cfg_rst_n reg_* tck trst_n tms tdi tdo scan_* core_rst_n}]
set_io_pin_constraint -region left:5-[expr { int($strip_top) - 5 }] -pin_names $west_ports

# Put the event streams on the south edge under the merge, at the middle
set middle [expr { $die_width / 2 }]
set_io_pin_constraint -region bottom:[expr { int($middle) - 700 }]-[expr { int($middle) + 700 }] \
  -pin_names [get_ports {ev0_* ev1_* ev2_* ev3_*}]

# Put the result stream on the east edge beside the collector
set_io_pin_constraint -region right:5-[expr { int($strip_top) - 5 }] -pin_names [get_ports res_*]

# Fix the core clock at the north end of the west edge
place_pin -pin_name core_clk -layer Metal3 -location [list 0 [expr { round(($die_height - 20.0) / 0.42) * 0.42 }]] \
  -pin_size {1.0 0.3} -force_to_die_boundary
