# Pin access in an abstract LEF

read_lef $::env(CHECK_TECH_LEF)
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
read_lef $::env(CHECK_LEF)
set library [lindex [[ord::get_db] getLibs] end]

# Gap between two boxes, zero where they touch or overlap
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

# Format a box in microns
proc microns {box} {
  global units
  set values {}
  foreach value $box {
    lappend values [format %.3f [expr {double($value) / $units}]]
  }
  return "([join $values { }])"
}

foreach master [$library getMasters] {
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]

  # Collect the blockages by layer
  set blockages [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || $layer eq "" } { continue }
    dict lappend blockages [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {layer boxes} $blockages {
    set covered 0.0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set covered [expr {$covered + double($x2 - $x1) * ($y2 - $y1)}]
    }
    puts [format "BLOCKAGE %s %s %d %.2f" $name $layer [llength $boxes] [expr {100 * $covered / $area}]]
  }

  # Hold every pin shape against the blockages on its layer
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set tech_layer [$box getTechLayer]
        if { $tech_layer eq "NULL" || $tech_layer eq "" } { continue }
        set layer [$tech_layer getName]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { [$tech_layer hasV55SpacingRules] } {
          set run [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
          set spacing [$tech_layer findV55Spacing [expr {100 * $units}] $run]
        } else {
          set spacing [$tech_layer getSpacing]
        }
        set verdict ok
        set worst {}
        if { [dict exists $blockages $layer] } {
          foreach blockage [dict get $blockages $layer] {
            lassign $pin px1 py1 px2 py2
            lassign $blockage bx1 by1 bx2 by2
            if { min($px2, $bx2) > max($px1, $bx1) && min($py2, $by2) > max($py1, $by1) } {
              set verdict covered
              set worst $blockage
              break
            }
            if { [gap $pin $blockage] < $spacing } {
              set verdict close
              set worst $blockage
            }
          }
        }
        if { $worst eq {} } {
          set worst_text -
        } else {
          set worst_text [microns $worst]
        }
        puts [format "PIN %s %s %s %s %.3f %s %s" $name [$mterm getName] $layer $verdict \
          [expr {double($spacing) / $units}] [microns $pin] $worst_text]
      }
    }
  }
}
puts "DONE [llength [$library getMasters]]"
