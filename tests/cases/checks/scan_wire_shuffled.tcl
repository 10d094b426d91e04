# Shuffled scan chain case

# Reconnects every scan flip-flop's SCD to the Q net of a flip-flop drawn at random,
# in a copy of a placed level, so that the chains zigzag across the die.
# scripts/check_scan_wire --estimate must fail it, given with the placed top.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
expr {srand(7)}

# Collect the scan flip-flops and their output nets
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
      lappend flops $inst $output
    }
  }
}
set count [expr {[llength $flops] / 2}]

# Feed each SCD from a random flip-flop
foreach {inst output} $flops {
  set source [lindex $flops [expr {2 * int(rand() * $count) + 1}]]
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $source
}
puts "scan_wire_shuffled: reconnected $count scan data pins"

write_db $::env(BAD_DB)
