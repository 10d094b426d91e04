# Top supply taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_width [expr { round(20.0 * $dbu) }]

# Put three taps of each rail on its northmost and its southmost strap,
# at one sixth, one half and five sixths of the die's width
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" } {
        lappend straps $wire
      }
    }
  }
  if { [llength $straps] == 0 } {
    utl::error FLW 906 "$net_name has no TopMetal2 strap to tap."
  }
  set south_y [tcl::mathfunc::min {*}[lmap wire $straps { $wire yMin }]]
  set north_y [tcl::mathfunc::max {*}[lmap wire $straps { $wire yMin }]]

  set term [$block findBTerm $net_name]
  if { $term eq "NULL" } {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial

  foreach edge_y [list $south_y $north_y] {
    foreach fraction {0.16667 0.5 0.83333} {
      set x [expr { [$die xMin] + round($fraction * [$die dx]) }]
      set found 0
      foreach wire $straps {
        if { [$wire yMin] == $edge_y && [$wire xMin] <= $x - $tap_width / 2 && [$wire xMax] >= $x + $tap_width / 2 } {
          set pin [odb::dbBPin_create $term]
          odb::dbBox_create $pin $layer [expr { $x - $tap_width / 2 }] [$wire yMin] [expr { $x + $tap_width / 2 }] [$wire yMax]
          $pin setPlacementStatus FIRM
          set found 1
          break
        }
      }
      if { !$found } {
        utl::error FLW 907 [format "No %s strap at x %.1f um to tap." $net_name [expr { $x / double($dbu) }]]
      }
    }
  }
  utl::info FLW 908 "$net_name fed at [llength [$term getBPins]] TopMetal2 taps."
}
