# Chain 5 stated one flip-flop shorter than its segments

# Applied to the top's scan_chains.txt. scripts/scan_chain_definition must
# fail chain 5, whose two segments add up to one more than it states.
$1 == "chain" && $2 == 5 && $7 == "length" {
  $8 = $8 - 1
}

{
  print
}
