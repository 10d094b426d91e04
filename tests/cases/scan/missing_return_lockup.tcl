# Missing return lockup case

# Takes the closing lockup latch out of return segment 21 (chain 5) in a
# copy of a stitched top and drives scan_out[5] from the segment's last
# flip-flop. scripts/check_scan must fail its lockups item.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Move the port's net onto the latch's input
set latch [$block findInst scan_lockup_21_end]
if { $latch eq "NULL" } {
  error "no scan_lockup_21_end in $::env(SOURCE_DB)"
}
set data_net [[$latch findITerm D] getNet]
set port_net [[$latch findITerm Q] getNet]
set reset_net [[$latch findITerm RESET_B] getNet]
set driver ""
foreach iterm [$data_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver $iterm
  }
}
odb::dbInst_destroy [$block findInst scan_lockup_21_end_tie]
odb::dbInst_destroy $latch
odb::dbNet_destroy $reset_net
$driver disconnect
$driver connect $port_net
foreach iterm [$data_net getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $data_net
puts "missing_return_lockup: [[$driver getInst] getName] now drives [$port_net getName]"

write_db $::env(BAD_DB)
