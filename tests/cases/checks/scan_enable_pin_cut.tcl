# Cut scan-enable pin case

# Takes one scan flip-flop's SCE off the scan_en tree in a copy of a level and
# leaves it unconnected. scripts/scan_enable_timing must fail it, since scan_en
# no longer reaches every scan-enable pin.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Take the first scan flip-flop by name
set names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "scan_enable_pin_cut: no scan flip-flop"
}
set inst [$block findInst [lindex [lsort $names] 0]]
set pin [$inst findITerm SCE]
set net [$pin getNet]
if {$net eq "NULL"} {
  error "scan_enable_pin_cut: [$inst getName] has no SCE net"
}
$pin disconnect
puts "scan_enable_pin_cut: took [$inst getName]/SCE off [$net getName]"

write_db $::env(BAD_DB)
