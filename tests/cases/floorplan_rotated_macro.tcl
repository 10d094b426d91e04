# Rotated macro case

# Turns u_history1 from MX to R0 in a copy of a placed partition, so that its pins face
# away from the history logic band. scripts/check_floorplan must fail its orientation item.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Find the macro and turn it in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_history1* [$inst getName]]} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$origin
    puts "rotate_macro: [$inst getName] now [$inst getOrient]"
  }
}

write_db $::env(BAD_DB)
