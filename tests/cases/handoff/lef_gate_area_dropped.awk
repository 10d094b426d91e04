# Gate area dropped from the first pin that has one

# Applied to either level's hand-off LEF. scripts/lef_antenna must fail it,
# because that pin's net still reaches gates in the database.
$1 == "ANTENNAGATEAREA" && !dropped {
  dropped = 1
  next
}

{
  print
}
