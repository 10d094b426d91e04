# Take the partition's own clock tree out of the top view's core_clk paths
# Reads the partition's view first, then the top's. This gives the paths
# that write_timing_model alone wrote, which end at the partitions' pins.

# Read the partition's clock tree paths
FNR == NR {
  if ($0 ~ /^[ \t]*timing_type/) {
    side = ($3 ~ /^(min|max)_clock_tree_path/) ? substr($3, 1, 3) : ""
  }
  if ($0 ~ /^[ \t]*cell_rise/) {
    transition = "rise"
  }
  if ($0 ~ /^[ \t]*cell_fall/) {
    transition = "fall"
  }
  if (side != "" && $0 ~ /values\(/) {
    match($0, /"[^"]*"/)
    partition[side, transition] = substr($0, RSTART + 1, RLENGTH - 2)
  }
  next
}

# Shorten the top's core_clk paths by them
/^[ \t]*pin\(/ {
  inside = ($0 ~ /pin\("?core_clk"?\)/)
  side = ""
}
inside && /^[ \t]*timing_type/ {
  side = ($3 ~ /^(min|max)_clock_tree_path/) ? substr($3, 1, 3) : ""
}
inside && /^[ \t]*cell_rise/ {
  transition = "rise"
}
inside && /^[ \t]*cell_fall/ {
  transition = "fall"
}
inside && side != "" && /values\(/ && ((side, transition) in partition) {
  match($0, /"[^"]*"/)
  value = substr($0, RSTART + 1, RLENGTH - 2)
  sub(/"[^"]*"/, sprintf("\"%.5f\"", value - partition[side, transition]))
}
{
  print
}
