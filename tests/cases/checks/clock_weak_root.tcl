# Weak clock root case

# Swaps the clock tree buffers that core_clk drives directly, and the buffers that
# they drive, for sg13g2_buf_1 in a copy of a partition. Every partition register is
# then clocked late against the top's, so scripts/clock_tree must fail skew and
# scripts/flat_timing must fail hold across the partition boundary.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sg13g2_buf_1]

# Find the buffers on the first two levels of the tree
set level [list [$block findNet core_clk]]
set swapped 0
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster $weak
        incr swapped
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set level $next
}
puts "clock_weak_root: $swapped clock buffers now sg13g2_buf_1"

write_db $::env(BAD_DB)
