# Routed netlist for the hand-off

read_db $::env(HANDOFF_DB)

# Leave out fill and decap cells, which have no signal pin
# Antenna diodes stay in, because the extracted parasitics name them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
