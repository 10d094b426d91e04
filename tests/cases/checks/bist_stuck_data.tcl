# Stuck BIST data case

# Ties bit 3 of u_history0's BIST write data low in a copy of a placed partition
# and writes its netlist, so that every March element that writes a 1 there reads
# back a 0. scripts/bist_gatesim must fail macros 0, 4, 8 and 12.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Find the pin on the history macro
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_history0* [$inst getName]]} {
    set pin [$inst findITerm {A_BIST_DIN[3]}]
  }
}
if {$pin eq "" || $pin eq "NULL"} {
  error "no u_history0 macro with an A_BIST_DIN\[3\] pin"
}

# Drive it from a tie cell of its own
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bist_case_tie]
set net [odb::dbNet_create $block bist_case_low]
[$tie findITerm L_LO] connect $net
$pin disconnect
$pin connect $net
puts "bist_stuck_data: [[$pin getInst] getName]/A_BIST_DIN\[3\] tied low"

write_verilog $::env(BAD_NETLIST)
