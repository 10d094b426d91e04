# Shared flow procedures

# Return the one hard macro whose instance name matches pattern
proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc all_macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

proc macro_height { inst } {
  set master [$inst getMaster]
  return [expr { [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_width { inst } {
  set master [$inst getMaster]
  return [expr { [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Core edges in microns: lx ly ux uy
proc core_box { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
}

# Round a coordinate down to a multiple of pitch, counted from origin
proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

# Fix a macro with its lower left corner at x y, whatever its orientation
proc fix_macro { inst x y orient } {
  log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "Placed %s (%s) at %.2f %.2f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}
