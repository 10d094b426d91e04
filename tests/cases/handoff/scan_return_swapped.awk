# Two flip-flops of a top return segment listed out of order

# Applied to the top's scan_chains.txt. scripts/scan_chain_definition must
# fail segment 21, the way back of chain 5, because its netlist feeds
# flip-flop 4 from flip-flop 3.
$1 == "segment" {
  segment = $2
}

segment == 21 && $1 == "flop" && $2 == 3 {
  held = $0
  next
}

{
  print
}

segment == 21 && $1 == "flop" && $2 == 4 {
  print held
}
