# Cut scan enable case

# Takes the scan_en port off its net in a copy of a level, so that no scan
# flip-flop's SCE is reached from the port. scripts/check_scan_wire must
# fail it as a level that it cannot classify.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Disconnect the port
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_wire_enable_cut: no connected scan_en port"
}
set net [$port getNet]
$port disconnect
puts "scan_wire_enable_cut: took scan_en off [$net getName]"

write_db $::env(BAD_DB)
