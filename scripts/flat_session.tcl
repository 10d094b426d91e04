# Flat session of the top and its four partitions

# Read the corner's libraries and both netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mtc_top

# Annotate the top, then each partition under its instance
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
