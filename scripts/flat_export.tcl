# Netlist and parasitics of one level for flat timing

foreach library $::env(EXPORT_LIBS) {
  read_liberty $library
}
read_db $::env(EXPORT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set out $::env(EXPORT_DIR)

# Write the netlist without cells that have no signal pin
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/[$block getName].v

# Extract a routed level, else estimate from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $out/[$block getName].spef
  puts "EXPORTED [$block getName] extracted"
} else {
  estimate_parasitics -placement -spef_file $out/[$block getName].spef
  puts "EXPORTED [$block getName] placement"
}
