# Missing lockup case

# Takes the closing lockup latch out of segment 1 in a copy of a stitched partition and
# drives scan_out[1] from the segment's last flip-flop. scripts/check_scan must fail its
# lockups item.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Move the port onto the latch's input net
set latch [$block findInst scan_lockup_1_end]
if { $latch eq "NULL" } {
  error "no scan_lockup_1_end in $::env(SOURCE_DB)"
}
set data_net [[$latch findITerm D] getNet]
set port_net [[$latch findITerm Q] getNet]
set port [$block findBTerm "scan_out\[1\]"]
$port disconnect
$port connect $data_net

# Remove the latch and its tie cell
set reset_net [[$latch findITerm RESET_B] getNet]
odb::dbInst_destroy [$block findInst scan_lockup_1_end_tie]
odb::dbInst_destroy $latch
odb::dbNet_destroy $reset_net
odb::dbNet_destroy $port_net
puts "missing_lockup: scan_out\[1\] now on [$data_net getName]"

write_db $::env(BAD_DB)
