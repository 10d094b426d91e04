# Skipped flip-flop case

# Moves the scan input of the 101st flip-flop of segment 2 back onto the net that feeds
# the 100th, in a copy of a stitched partition, so that the segment is one flip-flop
# shorter than its definition. scripts/scan_shift must fail chain 2, and
# scripts/check_scan must fail segment 2.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Find the two flip-flops in the chain definition
set stream [open $::env(SOURCE_CHAINS)]
set segment ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^segment (\d+) } $line -> number] } {
    set segment $number
  } elseif { $segment == 2 && [regexp {^  flop (100|101) (\S+) } $line -> position name] } {
    set flop($position) [$block findInst $name]
  }
}
close $stream
if { ![info exists flop(100)] || ![info exists flop(101)] } {
  error "segment 2 of $::env(SOURCE_CHAINS) has no flip-flops 100 and 101"
}

# Bypass the 100th
set input [$flop(101) findITerm SCD]
$input disconnect
$input connect [[$flop(100) findITerm SCD] getNet]
puts "skipped_flop: [$flop(100) getName] bypassed"

write_db $::env(BAD_DB)
write_verilog $::env(BAD_NETLIST)
