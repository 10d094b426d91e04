# Pins of a level's database and the cell pins on each pin's net

# Prints one PIN line for each signal pin and one LOAD line for each cell pin
# on its net, for scripts/lef_antenna.
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts "PIN [$bterm getName] [$bterm getIoType]"
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    puts "LOAD [$bterm getName] [$master getName] [[$iterm getMTerm] getName] [[$iterm getInst] getName]"
  }
}
puts "DONE [$block getName]"
