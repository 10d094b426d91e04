# Net names of a layout, in the netlist's form

read_db $::env(ECO_START_DB)
set out [open $::env(ECO_LAYOUT_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  puts $out [string map {\\ "" / .} [$net getName]]
}
close $out
puts "eco_layout_nets: wrote $::env(ECO_LAYOUT_NETS)"
