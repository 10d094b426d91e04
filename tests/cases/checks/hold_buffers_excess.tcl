# Excess hold buffer case

# Adds unconnected hold buffers, named as the resizer names them, to a copy of a
# level until they take 11% of its cell area. scripts/check_hold_buffers must fail it.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Measure the cell area and the hold buffers already there
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [regexp {fill|decap} [$cell getName]]} {
    continue
  }
  set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}

# Add buffers until the share reaches 11%
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set needed [expr {int(ceil((0.11 * $cell_area - $hold_area) / ($area * 0.89)))}]
for {set index 0} {$index < $needed} {incr index} {
  odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts "hold_buffers_excess: added $needed hold buffers of $area um2 to $cell_area um2 of cells"

write_db $::env(BAD_DB)
