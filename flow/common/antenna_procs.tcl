# Antenna diode procedures

# Put a diode on a net at x y in database units
# Detailed placement moves it to the nearest free site afterwards.
proc add_diode { name net x y } {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# Return the standard cells whose inputs a net reaches
proc net_gates { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![[$inst getMaster] isBlock] } {
      lappend gates $inst
    }
  }
  return $gates
}
