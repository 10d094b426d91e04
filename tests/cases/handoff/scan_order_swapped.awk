# Two flip-flops of a top segment listed out of order

# Applied to the top's scan_chains.txt. scripts/scan_chain_definition must
# fail segment 5, because its netlist feeds flip-flop 8 from flip-flop 7.
$1 == "segment" {
  segment = $2
}

segment == 5 && $1 == "flop" && $2 == 7 {
  held = $0
  next
}

{
  print
}

segment == 5 && $1 == "flop" && $2 == 8 {
  print held
}
