# Partition input diodes and global route settings

source [file join [file dirname [info script]] .. common grt_layers.tcl]
source [file join [file dirname [info script]] .. common antenna_procs.tcl]

# Free the scan trees
# The trees are held from the placement repairs, which would rebuild them
# under the fanout limit. Antenna repair must reach their nets, and the
# routed repairs must fix any slew that the extracted wire brings.
foreach net [[ord::get_db_block] getNets] {
  if { [string match {scan_*_tree_*} [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# Put a diode beside every gate that an input port reaches
# The top's wires join these nets at the partition's pins, and the top
# sees no antenna area in the partition's abstract, so the partition
# protects its own gates.
set block [ord::get_db_block]
set count 0
foreach term [$block getBTerms] {
  if { [$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL" } {
    continue
  }
  foreach gate [net_gates [$term getNet]] {
    add_diode input_diode_[incr count] [$term getNet] {*}[$gate getLocation]
  }
}
utl::info FLW 960 "Added $count diodes at the partition's inputs."

# Legalize the diodes and connect their supplies
global_connect
detailed_placement
check_placement -verbose
