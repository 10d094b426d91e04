# Top supply taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_width [expr { round(20.0 * $dbu) }]
set clearance [expr { round(10.0 * $dbu) }]

# Return a net's TopMetal2 straps
proc top_straps { net } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" } {
        lappend straps $wire
      }
    }
  }
  return $straps
}

# Return the top layer of a supply via
proc via_top_layer { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  if { $via eq "NULL" } {
    return ""
  }
  return [[$via getTopLayer] getName]
}

# Put three taps of each rail on its northmost and its southmost strap,
# at one sixth, one half and five sixths of the die's width
# The VDD tap stands 30 um west of each point and the VSS tap 30 um east,
# so that the way cut for one never crosses the other.
set taps {}
foreach net_name {VDD VSS} offset {-30.0 30.0} {
  set net [$block findNet $net_name]
  set straps [top_straps $net]
  if { [llength $straps] == 0 } {
    utl::error FLW 906 "$net_name has no TopMetal2 strap to tap."
  }
  set south_y [tcl::mathfunc::min {*}[lmap wire $straps { $wire yMin }]]
  set north_y [tcl::mathfunc::max {*}[lmap wire $straps { $wire yMin }]]
  foreach edge {south north} edge_y [list $south_y $north_y] {
    foreach fraction {0.16667 0.5 0.83333} {
      set x [expr { [$die xMin] + round($fraction * [$die dx] + $offset * $dbu) }]
      set found ""
      foreach wire $straps {
        if { [$wire yMin] == $edge_y && [$wire xMin] <= $x - $tap_width / 2 && [$wire xMax] >= $x + $tap_width / 2 } {
          set found $wire
          break
        }
      }
      if { $found eq "" } {
        utl::error FLW 907 [format "No %s strap at x %.1f um to tap." $net_name [expr { $x / double($dbu) }]]
      }
      lappend taps [list $net_name $edge [expr { $x - $tap_width / 2 }] [expr { $x + $tap_width / 2 }] \
        [$found yMin] [$found yMax]]
    }
  }
}

# Open a way to the die's edge for each tap behind the other rail's strap
# TopMetal2 is the kit's top metal, so a feed from outside could reach a
# tap on the second strap from an edge only across the outer strap. That
# strap is cut around the tap, its vias from TopMetal1 in the cut are
# removed, and the tap's metal and pin run on to the die's edge.
foreach tap $taps {
  lassign $tap net_name edge x1 x2 strap_low strap_high
  if { $edge eq "north" } {
    set reach_low $strap_low
    set reach_high [$die yMax]
  } else {
    set reach_low [$die yMin]
    set reach_high $strap_high
  }
  set cut_low [expr { $x1 - $clearance }]
  set cut_high [expr { $x2 + $clearance }]
  foreach other {VDD VSS} {
    if { $other eq $net_name } {
      continue
    }
    foreach swire [[$block findNet $other] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire yMin] < $reach_low || [$wire yMax] > $reach_high || [$wire xMax] <= $cut_low || [$wire xMin] >= $cut_high } {
          continue
        }
        if { [$wire isVia] } {
          if { [via_top_layer $wire] eq "TopMetal2" } {
            odb::dbSBox_destroy $wire
          }
          continue
        }
        if { [[$wire getTechLayer] getName] ne "TopMetal2" } {
          continue
        }
        lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] left bottom right top
        odb::dbSBox_destroy $wire
        if { $left < $cut_low } {
          odb::dbSBox_create $swire $layer $left $bottom $cut_low $top STRIPE
        }
        if { $right > $cut_high } {
          odb::dbSBox_create $swire $layer $cut_high $bottom $right $top STRIPE
        }
        utl::info FLW 909 [format "%s strap cut at x %.1f to %.1f um for a %s tap." $other \
          [expr { $cut_low / double($dbu) }] [expr { $cut_high / double($dbu) }] $net_name]
      }
    }
  }
  set tap_swire [lindex [[$block findNet $net_name] getSWires] 0]
  if { $edge eq "north" && $reach_high > $strap_high } {
    odb::dbSBox_create $tap_swire $layer $x1 $strap_high $x2 $reach_high STRIPE
  } elseif { $edge eq "south" && $reach_low < $strap_low } {
    odb::dbSBox_create $tap_swire $layer $x1 $reach_low $x2 $strap_low STRIPE
  }
}

# Make each tap a pin from its strap to the die's edge
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if { $term eq "NULL" } {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  foreach tap $taps {
    lassign $tap tap_net edge x1 x2 strap_low strap_high
    if { $tap_net ne $net_name } {
      continue
    }
    set pin [odb::dbBPin_create $term]
    if { $edge eq "north" } {
      odb::dbBox_create $pin $layer $x1 $strap_low $x2 [$die yMax]
    } else {
      odb::dbBox_create $pin $layer $x1 [$die yMin] $x2 $strap_high
    }
    $pin setPlacementStatus FIRM
  }
  utl::info FLW 908 "$net_name fed at [llength [$term getBPins]] TopMetal2 taps, each reaching the die's edge."
}
