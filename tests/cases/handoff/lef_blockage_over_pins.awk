# Blockage over the whole block on every layer, as release 1.0 wrote it

# Applied to either level's LEF. scripts/check_lef_pins must fail it,
# because every pin then lies under a blockage on its own layer.
$1 == "SIZE" {
  width = $2
  height = $4
}

$1 == "OBS" {
  blockage = 1
}

blockage && $1 == "END" {
  blockage = 0
}

{
  print
}

blockage && $1 == "LAYER" {
  printf "     RECT  0 0 %s %s ;\n", width, height
}
