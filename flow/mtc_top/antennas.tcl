# Top partition pin diodes and global route settings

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

# Leave Metal3 more of its tracks than in a partition
# Every horizontal route of the top runs in the strip, and over the
# collector memories only Metal5 is left. With Metal3 cut by half, the
# band above the memories overflowed by 4,083 edges.
set_global_routing_layer_adjustment Metal3 0.3

# Put a diode under every partition input pin and beside every gate that
# a partition output reaches
# The partitions' abstract has no antenna area, so the router's own repair
# cannot see the gates behind their pins. The pins are on the partitions'
# south edges, so the diode goes to the strip's row just below each pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inputs 0
set outputs 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "mtc_partition" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_diode partition_input_diode_[incr inputs] $net $x [expr { $y - round(15 * $dbu) }]
    } elseif { [$iterm isOutputSignal] } {
      foreach gate [net_gates $net] {
        add_diode partition_output_diode_[incr outputs] $net {*}[$gate getLocation]
      }
    }
  }
}
utl::info FLW 961 "Added $inputs diodes under partition inputs and $outputs beside gates that partitions drive."

# Legalize the diodes and connect their supplies
global_connect
detailed_placement
check_placement -verbose
