# Functional ECO on the final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/eco_patch.rpt w]

# Print a step's result to the log and the report
proc note { text } {
  puts "eco_patch: $text"
  puts $::report $text
}

# Give a layout name in the netlist's form
proc plain { name } {
  return [string map {\\ "" / .} $name]
}

proc register_plain { name } {
  regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} [plain $name] "" name
  return $name
}

# Index the cells, nets and ports by their netlist names
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [register_plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

proc find_inst { name } {
  if { ![dict exists $::insts $name] } {
    error "eco_patch: no cell $name in the layout"
  }
  return [dict get $::insts $name]
}

proc find_iterm { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco_patch: cell $name has no pin $pin"
  }
  return $iterm
}

# Name the output net of a new register
proc output_net_name { name pin } {
  return "$::prefix[regsub -all {[^A-Za-z0-9]+} "q_$name.$pin" _]"
}

# Create a net of the patch, once
set created_nets [dict create]
proc patch_net { name } {
  if { ![dict exists $::created_nets $name] } {
    set net [odb::dbNet_create $::block $name]
    dict set ::created_nets $name $net
    dict set ::nets $name $net
    lappend ::touched $name
  }
  return [dict get $::created_nets $name]
}

# Return the net that a plan entry names
set touched {}
set tie_count 0
proc source_net { words } {
  set kind [lindex $words 0]
  switch $kind {
    net {
      return [patch_net [lindex $words 1]]
    }
    old {
      foreach name [lrange $words 1 end] {
        if { [dict exists $::nets $name] } {
          set net [dict get $::nets $name]
          lappend ::touched [$net getName]
          return $net
        }
      }
      error "eco_patch: none of the nets [lrange $words 1 end] is in the layout"
    }
    driver - like {
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [patch_net "${::prefix}net_[llength $::touched]"]
        $iterm connect $net
      }
      lappend ::touched [$net getName]
      return $net
    }
    added {
      return [patch_net [output_net_name [lindex $words 1] [lindex $words 2]]]
    }
    port {
      set bterm [$::block findBTerm [lindex $words 1]]
      if { $bterm eq "NULL" } {
        error "eco_patch: no port [lindex $words 1]"
      }
      lappend ::touched [[$bterm getNet] getName]
      return [$bterm getNet]
    }
    const {
      incr ::tie_count
      set master [$::db findMaster [expr { [lindex $words 1] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo" }]]
      set tie [odb::dbInst_create $::block $master "${::prefix}tie_$::tie_count"]
      set net [patch_net "${::prefix}tie_net_$::tie_count"]
      [$tie findITerm [expr { [lindex $words 1] eq "1" ? "L_HI" : "L_LO" }]] connect $net
      lappend ::new_cells $tie
      return $net
    }
  }
  error "eco_patch: unknown source $words"
}

# Take the fillers out and open the global route for changes
remove_fillers
global_route -start_incremental

# Read the plan
set stream [open $::env(ECO_PLAN)]
set plan {}
foreach line [split [read $stream] "\n"] {
  if { $line ne "" && ![string match "#*" $line] } {
    lappend plan $line
  }
}
close $stream
set new_cells {}
set new_registers {}

# Add the new registers as scan flip-flops beside a cell of their unit
set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1]
foreach entry $plan {
  if { [lindex $entry 0] ne "register" } {
    continue
  }
  lassign $entry - full_name type pins
  if { ![dict exists $scan_master $type] } {
    error "eco_patch: no scan flip-flop for $type"
  }
  set split [string first . $full_name]
  set leaf [string range $full_name [expr { $split + 1 }] end]
  if { [string first . [regsub {\$.*$} $leaf ""]] >= 0 } {
    error "eco_patch: register $full_name is below a second level of hierarchy"
  }
  set name "[string range $full_name 0 [expr { $split - 1 }]]/[string map {[ \\[ ] \\]} $leaf]"
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $type]] $name]
  set plain_name [register_plain $name]
  dict set insts $plain_name $inst
  lappend new_registers $inst
  lappend new_cells $inst
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    if { [lindex $pin 1] eq "output" } {
      [$inst findITerm $pin_name] connect [patch_net [output_net_name $plain_name $pin_name]]
    }
  }
}
foreach entry $plan {
  if { [lindex $entry 0] ne "register" } {
    continue
  }
  lassign $entry - full_name type pins
  set inst [dict get $insts [register_plain $full_name]]
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    if { [lindex $pin 1] ne "output" } {
      [$inst findITerm $pin_name] connect [source_net [lrange $pin 1 end]]
    }
  }
  set like [lindex [lsearch -inline -index 0 $pins CLK] 2]
  [$inst findITerm SCE] connect [[find_iterm $like SCE] getNet]
}
note "registers added: [llength $new_registers]"

# Add the gates of the changed cones
foreach entry $plan {
  if { [lindex $entry 0] ne "cell" } {
    continue
  }
  lassign $entry - name type pins
  set master [$db findMaster $type]
  if { $master eq "NULL" } {
    error "eco_patch: no cell $type"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [source_net [lrange $pin 1 end]]
  }
}
note "gates added: [expr { [llength $new_cells] - [llength $new_registers] }]"

# Move each changed endpoint onto its new cone
set worklist {}
set rewired 0
foreach entry $plan {
  if { [lindex $entry 0] ne "rewire" } {
    continue
  }
  lassign $entry - name pin source
  set iterm [find_iterm $name $pin]
  set old [$iterm getNet]
  set net [source_net $source]
  if { $old ne "NULL" } {
    lappend worklist [$old getName]
    lappend touched [$old getName]
  }
  $iterm disconnect
  $iterm connect $net
  incr rewired
}
note "endpoint pins rewired: $rewired"

# Sweep the gates that drive nothing any more
# A net is dead when only antenna diodes load it and no port is on it; its
# driver goes when all of the driver's outputs are dead, unless it is a
# register, a clock gate or a macro.
proc is_diode { inst } {
  return [string match sg13g2_antennanp* [[$inst getMaster] getName]]
}
proc is_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_diode [$iterm getInst]] } {
      return 0
    }
  }
  return 1
}
set removed_cells {}
set removed_nets 0
set orphans {}
while { [llength $worklist] > 0 } {
  set name [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  set net [$block findNet $name]
  if { $net eq "NULL" || ![is_dead $net] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  set keep 0
  foreach inst $drivers {
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] ne "CORE" || [string match sg13g2_slgcp* [$master getName]] } {
      lappend orphans "[$inst getName] ([$net getName])"
      set keep 1
      continue
    }
    set outputs_dead 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && ![is_dead [$iterm getNet]] } {
        set outputs_dead 0
      }
    }
    if { !$outputs_dead } {
      set keep 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if { $input_net ne "NULL" && ![$input_net isSpecial] && [$iterm isInputSignal] } {
        lappend worklist [$input_net getName]
        lappend touched [$input_net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if { $keep } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [is_diode [$iterm getInst]] } {
      lappend removed_cells [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
note "cells removed: [llength $removed_cells], nets removed: $removed_nets"

# Stop where a register, clock gate or macro output lost every load
# The new netlist reads every boundary output that it keeps, so such a net
# means that a new cone took another net in its place.
if { [llength $orphans] > 0 } {
  foreach orphan $orphans {
    note "output without a load: $orphan"
  }
  error "eco_patch: [llength $orphans] register, clock gate or macro outputs lost every load"
}
set removed_file [open $::env(REPORTS_DIR)/eco_removed.txt w]
foreach name [lsort $removed_cells] {
  puts $removed_file $name
}
close $removed_file

# Place each new cell where the cells that it joins are
# A cell is pulled to the driver of each of its inputs and to the loads of
# its output, so that a net with many loads pulls only by its driver.
# Cells joined only to other new cells take their places in later rounds.
proc pin_point { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] eq "NONE" } {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst } {
          continue
        }
        if { [$iterm isInputSignal] ? [$other isOutputSignal] : ([$other isInputSignal] && [llength [$net getITerms]] <= 32) } {
          lappend others $other
        }
      }
      foreach other $others {
        set point [pin_point $other]
        if { $point ne {} } {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if { [llength $xs] > 0 } {
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced 0
foreach inst $new_cells {
  if { [$inst getPlacementStatus] eq "NONE" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  error "eco_patch: $unplaced new cells have no placed neighbour"
}

# Put an antenna diode beside each named macro pin
set diodes 0
foreach pin_name [expr { [info exists ::env(ECO_DIODE_PINS)] ? $::env(ECO_DIODE_PINS) : {} }] {
  set split [string last / $pin_name]
  set iterm [find_iterm [plain [string range $pin_name 0 [expr { $split - 1 }]]] [string range $pin_name [expr { $split + 1 }] end]]
  set net [$iterm getNet]
  incr diodes
  set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] "${prefix}diode_$diodes"]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend new_cells $diode
  lappend touched [$net getName]
  note "diode ${prefix}diode_$diodes on [$net getName], at macro pin $pin_name"
}

# Legalize the new cells alone
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Move each new register's clock, reset and scan enable to the nearest branch
# The plan gives these pins the net of one register of the unit, and 37
# more sinks on one clock leaf would break its slew. Each pin goes instead
# to the same pin's net of the nearest unchanged register whose net comes
# from the same source through buffers alone and has fewer loads than the
# fanout limit (ECO_MAX_FANOUT), and no branch takes more than two new sinks.
proc net_root { net } {
  set seen 0
  while { $net ne "NULL" && $seen < 64 } {
    incr seen
    if { [llength [$net getBTerms]] > 0 } {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
      return "[[$driver getInst] getName] [[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Count a net's loads, antenna diodes aside
proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]] } {
      incr loads
    }
  }
  return $loads
}

set is_new_register [dict create]
foreach inst $new_registers {
  dict set is_new_register [$inst getName] 1
}
set registers {}
foreach other [$block getInsts] {
  if { ![dict exists $is_new_register [$other getName]] && [[$other getMaster] isSequential] } {
    set other_box [$other getBBox]
    lappend registers [list $other [$other_box xMin] [$other_box yMin]]
  }
}
# Give the new registers' clock pins leaf buffers of their own
# Nearly every leaf of the tree already drives the fanout limit's 8
# registers, so a branch with room lies far from the collector, and a
# first patch that took such branches left a new register's clock pin at
# the end of 0.9 pF with 2.2 ns of skew to its neighbours. Each new
# register instead goes to a new leaf buffer (sg13g2_buf_8, as the tree's
# leaves) at the middle of up to ECO_MAX_FANOUT new registers within
# 150 um of each other, and that leaf hangs on the net of the same tree
# (the same source through buffers alone) that is one level above the
# unit's own leaves, has only buffers as loads and fewer than
# ECO_MAX_FANOUT of them, and lies nearest. No register of release 1.1
# changes its clock net.
proc root_net { root } {
  if { [lindex $root 0] eq "port" } {
    return [[$::block findBTerm [lindex $root 1]] getNet]
  }
  return [[[$::block findInst [lindex $root 0]] findITerm [lindex $root 1]] getNet]
}
proc is_buffer_load { iterm } {
  return [expr { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] }]
}
# Return each net below a root through buffers, with its depth in buffers
proc tree_depths { net } {
  set depths [dict create [$net getName] 0]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set depth [dict get $depths [$current getName]]
    foreach iterm [$current getITerms] {
      if { ![is_buffer_load $iterm] } {
        continue
      }
      set output [[[$iterm getInst] findITerm X] getNet]
      if { $output ne "NULL" && ![dict exists $depths [$output getName]] } {
        dict set depths [$output getName] [expr { $depth + 1 }]
        lappend queue $output
      }
    }
  }
  return $depths
}
set leaf_master [$db findMaster sg13g2_buf_8]
set clock_trees [dict create]
set new_leaves {}
set leaf_count 0
set leaf_reach [expr { 150 * $units }]
foreach inst [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $new_registers] {
  set iterm [$inst findITerm CLK]
  set like_net [$iterm getNet]
  set root [net_root $like_net]
  if { $root eq "" } {
    error "eco_patch: [$inst getName]/CLK has no source"
  }
  if { ![dict exists $clock_trees $root] } {
    dict set clock_trees $root [tree_depths [root_net $root]]
  }
  set depths [dict get $clock_trees $root]
  if { ![dict exists $depths [$like_net getName]] } {
    error "eco_patch: [$inst getName]/CLK is not on the tree of $root"
  }
  lassign [pin_point $iterm] x y
  # Join a new leaf of the same tree nearby with room
  set chosen ""
  foreach entry $new_leaves {
    lassign $entry leaf leaf_root leaf_net
    if { $leaf_root ne $root || [net_loads $leaf_net] >= $::env(ECO_MAX_FANOUT) } {
      continue
    }
    set loc [$leaf getLocation]
    if { abs([lindex $loc 0] - $x) + abs([lindex $loc 1] - $y) <= $leaf_reach } {
      set chosen $leaf_net
      break
    }
  }
  if { $chosen eq "" } {
    # Hang a new leaf one level above the unit's leaves, on the nearest net
    set level [expr { [dict get $depths [$like_net getName]] - 1 }]
    set best ""
    set best_distance 0
    dict for { name depth } $depths {
      if { $depth != $level } {
        continue
      }
      set net [$block findNet $name]
      set loads 0
      set all_buffers 1
      set nearest -1
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] || [string match sg13g2_antennanp* [[[$load getInst] getMaster] getName]] } {
          continue
        }
        incr loads
        if { ![is_buffer_load $load] } {
          set all_buffers 0
          break
        }
        lassign [pin_point $load] load_x load_y
        set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
        if { $nearest < 0 || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { !$all_buffers || $loads >= $::env(ECO_MAX_FANOUT) || $nearest < 0 } {
        continue
      }
      if { $best eq "" || $nearest < $best_distance } {
        set best $net
        set best_distance $nearest
      }
    }
    if { $best eq "" } {
      error "eco_patch: no net of $root at level $level has room for a leaf near [$inst getName]"
    }
    incr leaf_count
    set leaf [odb::dbInst_create $block $leaf_master "${prefix}clock_leaf_$leaf_count"]
    set chosen [patch_net "${prefix}clock_leaf_net_$leaf_count"]
    $chosen setSigType CLOCK
    [$leaf findITerm A] connect $best
    [$leaf findITerm X] connect $chosen
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend new_cells $leaf
    dict set is_new [$leaf getName] 1
    lappend new_leaves [list $leaf $root $chosen]
    lappend touched [$best getName]
    dict set depths [$chosen getName] [expr { $level + 1 }]
    dict set clock_trees $root $depths
    note "clock: leaf ${prefix}clock_leaf_$leaf_count on [$best getName] (level $level of $root), [format %.1f [expr { $best_distance / double($units) }]] um from its nearest load"
  }
  lappend touched [$like_net getName]
  $iterm disconnect
  $iterm connect $chosen
}
# Put each new leaf at the middle of its registers
foreach entry $new_leaves {
  lassign $entry leaf leaf_root leaf_net
  set xs {}
  set ys {}
  foreach load [$leaf_net getITerms] {
    if { [$load isInputSignal] } {
      lassign [pin_point $load] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
  }
  $leaf setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  note "clock: ${prefix}[regsub {^.*clock_leaf_} [$leaf getName] clock_leaf_] drives [llength $xs] new registers"
}

set branch_load [dict create]
set root_of [dict create]
foreach pin_name { RESET_B SCE } {
  foreach inst $new_registers {
    set iterm [$inst findITerm $pin_name]
    set root [net_root [$iterm getNet]]
    if { $root eq "" } {
      error "eco_patch: [$inst getName]/$pin_name has no source"
    }
    set box [$inst getBBox]
    set best ""
    set best_distance 0
    set x [$box xMin]
    set y [$box yMin]
    foreach entry $registers {
      lassign $entry other other_x other_y
      set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $best ne "" && $distance >= $best_distance } {
        continue
      }
      set other_iterm [$other findITerm $pin_name]
      if { $other_iterm eq "NULL" || [$other_iterm getNet] eq "NULL" } {
        continue
      }
      set net [$other_iterm getNet]
      set net_name [$net getName]
      if { [dict exists $branch_load $net_name] && [dict get $branch_load $net_name] >= 2 } {
        continue
      }
      if { [net_loads $net] >= $::env(ECO_MAX_FANOUT) } {
        continue
      }
      if { ![dict exists $root_of $net_name] } {
        dict set root_of $net_name [net_root $net]
      }
      if { [dict get $root_of $net_name] ne $root } {
        continue
      }
      set best $net
      set best_distance $distance
    }
    if { $best eq "" } {
      error "eco_patch: no branch of $root near [$inst getName]"
    }
    if { $best ne [$iterm getNet] } {
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $best
    }
    lappend touched [$best getName]
    dict incr branch_load [$best getName]
  }
  note "new registers' $pin_name pins on [llength [lsort -unique [lmap inst $new_registers { [[$inst findITerm $pin_name] getNet] getName }]]] branches"
}

# Take each input of a new cell from the nearest point of its buffer tree
# A new cone reads a register or an old net by its name, which is the root
# of the tree that the flow built to carry it, and the root can lie
# millimetres away (the flush register drives the collector from the
# strip's west half through three repeaters). Each input goes instead to
# the net of the tree, through buffers of release 1.1 alone, whose driver is
# nearest the cell.
proc tree_nets { net } {
  set found [list $net]
  set index 0
  while { $index < [llength $found] } {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] || [dict exists $::is_new [$load getName]] || ![regexp {^sg13g2_buf_} [[$load getMaster] getName]] } {
        continue
      }
      set output [[$load findITerm X] getNet]
      if { $output ne "NULL" && [lsearch -exact $found $output] < 0 } {
        lappend found $output
      }
    }
  }
  return $found
}

proc driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [pin_point $iterm]
    }
  }
  return {}
}

set tapped 0
set trees [dict create]
foreach inst $new_cells {
  if { [string match "${prefix}clock_leaf_*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match "$prefix*" [$net getName]] } {
      continue
    }
    if { ![dict exists $trees [$net getName]] } {
      dict set trees [$net getName] [tree_nets $net]
    }
    set best $net
    set best_distance -1
    foreach candidate [dict get $trees [$net getName]] {
      set point [driver_point $candidate]
      if { $point eq {} } {
        continue
      }
      set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best ne $net } {
      lappend touched [$net getName] [$best getName]
      $iterm disconnect
      $iterm connect $best
      incr tapped
    }
  }
}
note "inputs of new cells moved to a nearer net of their buffer tree: $tapped"

# Stitch each new register into the nearest of the named chains
# A register of the chain can take a new one behind it when its output
# net carries exactly one scan input, that of the register after it. The
# chains take turns, so that their lengths stay within a register of each
# other.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $::env(RESULTS_DIR)/$::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set segment_chain [dict create]
foreach line $chain_lines {
  if { [regexp {^chain (\d+) .* through segment (\d+), \S+ segment \d+ and segment (\d+)$} $line -> chain first second] } {
    dict set segment_chain $first $chain
    dict set segment_chain $second $chain
  }
}
set chains $::env(ECO_SCAN_CHAINS)
set candidates [dict create]
set segment -1
foreach line $chain_lines {
  regexp {^segment (\d+) } $line -> segment
  if { [regexp {^  flop \d+ (\S+) core_clk$} $line -> name] && [lsearch $chains [dict get $segment_chain $segment]] >= 0 } {
    dict set candidates $name [dict get $segment_chain $segment]
  }
}

proc scan_successor { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found $iterm
    }
  }
  return [expr { [llength $found] == 1 ? [lindex $found 0] : "" }]
}

set inserted [dict create]
set root [dict create]
set turn 0
foreach inst [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $new_registers] {
  set chain [lindex $chains [expr { $turn % [llength $chains] }]]
  incr turn
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  dict for { name candidate_chain } $candidates {
    if { $candidate_chain != $chain } {
      continue
    }
    set other [$block findInst $name]
    set other_box [$other getBBox]
    set distance [expr { abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin]) }]
    if { ($best eq "" || $distance < $best_distance) && [scan_successor $other] ne "" } {
      set best $name
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "eco_patch: chain $chain has no register to stitch [$inst getName] behind"
  }
  set next_scan [scan_successor [$block findInst $best]]
  set link [[[$block findInst $best] findITerm Q] getNet]
  set own [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  $next_scan disconnect
  $next_scan connect $own
  lappend touched [$link getName] [$own getName]
  set name [$inst getName]
  dict set candidates $name $chain
  if { [dict exists $root $best] } {
    set first [dict get $root $best]
    set list [dict get $inserted $first]
    dict set inserted $first [linsert $list [expr { [lsearch -exact $list $best] + 1 }] $name]
  } else {
    set first $best
    dict set inserted $first [concat [list $name] [expr { [dict exists $inserted $first] ? [dict get $inserted $first] : {} }]]
  }
  dict set root $name $first
  note "scan: $name into chain $chain behind $best, [format %.1f [expr { $best_distance / double($units) }]] um away"
}

# Write the chains with the new registers in place
# Every register is numbered again within its segment, and the counts of
# the segments, the chains and the file follow.
set segment_flops [dict create]
set chain_added [dict create]
set segment -1
foreach line $chain_lines {
  if { [regexp {^segment (\d+) } $line -> segment] } {
    dict set segment_flops $segment 0
  } elseif { [regexp {^  flop \d+ (\S+) (\S+)$} $line -> name clock] } {
    set count [expr { [dict exists $inserted $name] ? [llength [dict get $inserted $name]] : 0 }]
    dict incr segment_flops $segment [expr { 1 + $count }]
    dict incr chain_added [dict get $segment_chain $segment] $count
  }
}
set out [open $chain_file.new w]
set segment -1
set index 0
foreach line $chain_lines {
  if { [regexp {^segment (\d+) (.*) flops \d+ (lockups \d+)$} $line -> segment middle lockups] } {
    set index 0
    puts $out "segment $segment $middle flops [dict get $segment_flops $segment] $lockups"
  } elseif { [regexp {^  flop \d+ (\S+) (\S+)$} $line -> name clock] } {
    puts $out "  flop [incr index] $name $clock"
    if { [dict exists $inserted $name] } {
      foreach follow [dict get $inserted $name] {
        puts $out "  flop [incr index] $follow core_clk"
      }
    }
  } elseif { [regexp {^chain (\d+) (.*) length (\d+) (through .*)$} $line -> chain middle length rest] } {
    set added_flops [expr { [dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0 }]
    puts $out "chain $chain $middle length [expr { $length + $added_flops }] $rest"
  } elseif { [regexp {^flops (\d+)$} $line -> count] } {
    puts $out "flops [expr { $count + [llength $new_registers] }]"
  } else {
    puts $out $line
  }
}
close $out
file rename -force $chain_file.new $chain_file
note "scan chains written to $chain_file"

# Repair the patch on estimated wires before it is routed
# The new gates come from synthesis at their smallest sizes, and the
# star-model placement puts a gate between cells that can lie millimetres
# apart, so the patch's nets can be long and weakly driven. The resizer
# repairs slew, capacitance and setup on wires estimated from the
# placement, while every net that the patch did not touch and every cell
# of release 1.1 with no pin on such a net is dont_touch, so that only the
# patch and the release cells that drive or load its nets change. Clock
# nets, their drivers and the macros are not changed. Setup is repaired
# with ECO_PRE_ROUTE_MARGIN (ns) in hand; the repair on extracted wires
# after routing follows in the top's ECO stage.
set patch_nets [dict create]
foreach name $touched {
  dict set patch_nets $name 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  if { ![dict exists $patch_nets [$net getName]] || [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
set free_start 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $is_new [$inst getName]] || [$master isFiller] || [$inst isDoNotTouch] } {
    continue
  }
  if { [$master isBlock] } {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [dict exists $patch_nets [$net getName]] && [$net getSigType] ne "CLOCK" } {
      set free 1
    }
  }
  if { [$master isSequential] && ![regexp {^sg13g2_s?dfrbpq_} [$master getName]] } {
    set free 0
  }
  if { $free } {
    incr free_start
  } else {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
note "pre-route repair: [dict size $patch_nets] patch nets free, [llength $held_nets] nets and [llength $held_insts] cells held, $free_start cells of release 1.1 free"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_tns -digits 3
set text [sta::redirect_string_end]
note "pre-route repair, before, on placement wires:\n[string trim $text]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] [[$inst getMaster] getName]
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_PRE_ROUTE_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_tns -digits 3
set text [sta::redirect_string_end]
note "pre-route repair, after, on placement wires:\n[string trim $text]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
set repaired_new 0
set resized_start {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  if { ![dict exists $cells_before_repair $name] } {
    incr repaired_new
    lappend new_cells $inst
    dict set is_new $name 1
  } elseif { [dict get $cells_before_repair $name] ne [[$inst getMaster] getName] && ![dict exists $is_new $name] } {
    lappend resized_start "$name ([dict get $cells_before_repair $name] to [[$inst getMaster] getName])"
  }
}
note "pre-route repair: $repaired_new cells added, [llength $resized_start] cells of release 1.1 resized"
foreach entry $resized_start {
  note "  resized: $entry"
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $is_new $name] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route again every net whose pins changed or moved
set after_cells [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set after_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $before_cells [$inst getName]] || [dict get $before_cells [$inst getName]] ne [dict get $after_cells [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
}
set destroyed 0
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "nets to route again: $rerouted, of which $destroyed had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_patch.rpt

# Detailed route with the flow's settings, then antennas as the flow does
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set iterations 0
while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log
if { ![design_is_routed] } {
  error "eco_patch: unrouted nets are left"
}

# List the cells that the patch added, which later repair may change
set new_list [open $::env(RESULTS_DIR)/eco_patch_cells.txt w]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] && ![dict exists $before_cells [$inst getName]] } {
    puts $new_list [$inst getName]
  }
}
close $new_list

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
