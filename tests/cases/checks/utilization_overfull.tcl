# Overfull partition case

# Adds placed filler logic, 40,000 um2 of sg13g2_buf_16, to a copy of a partition,
# which lifts its utilization about 3.2 points above the database's own.
# scripts/check_utilization must fail it when the source lies above 52.8%.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]

# Place the cells on the core's lower left corner, where overlaps do not matter to the check
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(40000.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master "utilization_case_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "utilization_overfull: added $count cells of $area um2"

write_db $::env(BAD_DB)
