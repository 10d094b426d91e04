# Delayed clock root case

# Puts four sg13g2_dlygate4sd3_1 in series between a partition's core_clk port and
# its clock tree, in a copy of the partition. Every partition register is then
# clocked well after the top's, so scripts/clock_tree must fail insertion and skew,
# and scripts/flat_timing must fail setup or hold across the partition boundary.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set port [$block findBTerm core_clk]
set source [$port getNet]

# Move the tree's loads to the end of a new chain
set loads {}
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set box [$port getBBox]
set net $source
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $delay "clock_case_delay_$index"]
  $cell setLocation [$box xMin] [expr {[$box yMax] + 4000}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_case_net_$index"]
  [$cell findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "clock_root_delay: [llength $loads] clock tree loads moved behind four delay cells"

write_db $::env(BAD_DB)
