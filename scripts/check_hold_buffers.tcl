# Hold buffer share of one level

proc microns2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]

# Add up the cell area and the resizer's hold buffers
# The resizer names each hold buffer holdN, under the module path of the
# cell that it serves when the netlist keeps its hierarchy.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[regexp {fill|decap} [$master getName]]} {
    continue
  }
  set area [microns2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_cells [$master getName]
  }
}

puts [format "RESULT %s %d %.1f %.1f %s" $level $hold_count $hold_area $cell_area [join [dict keys $hold_cells] ,]]
