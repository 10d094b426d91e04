# Scan control buffer trees

source [file join [file dirname [info script]] scan_procs.tcl]

# Grow a Prim-Dijkstra tree over points from a root point
# Each point is {x y}. A point joins at the least alpha times the path
# length to its parent plus the distance from it, so that alpha 0 gives the
# spanning tree and larger values shorter paths from the root. Returns the
# parent of every point and the order in which they joined.
proc scan_tree_grow { points root alpha } {
  set count [llength $points]
  lassign $root x y
  set keys {}
  set parents [lrepeat $count -1]
  set lengths [lrepeat $count 0.0]
  foreach point $points {
    lappend keys [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
  }
  set waiting [lsearch -all [lrepeat $count 0] 0]
  set order {}
  while { [llength $waiting] } {
    set best_position 0
    set best_key Inf
    set position 0
    foreach index $waiting {
      if { [lindex $keys $index] < $best_key } {
        set best_key [lindex $keys $index]
        set best_position $position
      }
      incr position
    }
    set joined [lindex $waiting $best_position]
    set waiting [lreplace $waiting $best_position $best_position]
    lappend order $joined
    lassign [lindex $points $joined] jx jy
    set parent [lindex $parents $joined]
    if { $parent < 0 } {
      set path [expr { abs($jx - $x) + abs($jy - $y) }]
    } else {
      lassign [lindex $points $parent] px py
      set path [expr { [lindex $lengths $parent] + abs($jx - $px) + abs($jy - $py) }]
    }
    lset lengths $joined $path
    set base [expr { $alpha * $path }]
    foreach index $waiting {
      lassign [lindex $points $index] ix iy
      set key [expr { $base + abs($ix - $jx) + abs($iy - $jy) }]
      if { $key < [lindex $keys $index] } {
        lset keys $index $key
        lset parents $index $joined
      }
    }
  }
  return [list $parents $order]
}

# Add a buffer that drives a group of loads
# The buffer is put at the point of its loads' bounding box nearest to the
# node that its input joins, which keeps the upper net short. A longer hop
# than scan_tree_hop gets repeaters along it, because the wire alone would
# slow the edge past the slew limit. Each load is {reference x y depth}.
# Returns the last buffer as a load of the upper net.
proc scan_tree_buffer { loads x y } {
  set xs {}
  set ys {}
  set depth 0
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
    set depth [expr { max($depth, [lindex $load 3]) }]
  }
  set bx [expr { min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs]) }]
  set by [expr { min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys]) }]
  lappend ::scan_tree_buffers [list $bx $by $loads]
  set load [list buffer:[expr { [llength $::scan_tree_buffers] - 1 }] $bx $by [incr depth]]

  # Step along the hop, first in x and then in y
  while { abs($x - $bx) + abs($y - $by) > $::scan_tree_hop } {
    set step $::scan_tree_hop
    set run [expr { min(abs($x - $bx), $step) }]
    set bx [expr { $bx + ($x > $bx ? $run : -$run) }]
    set step [expr { $step - $run }]
    set by [expr { $by + ($y > $by ? min($step, $y - $by) : -min($step, $by - $y)) }]
    lappend ::scan_tree_buffers [list $bx $by [list $load]]
    set load [list buffer:[expr { [llength $::scan_tree_buffers] - 1 }] $bx $by [incr depth]]
  }
  return $load
}

# Measure the farthest load of a group from a point
proc scan_tree_reach { loads x y } {
  set reach 0.0
  foreach load $loads {
    set reach [expr { max($reach, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)) }]
  }
  return $reach
}

# Cut a tree into nets of at most fanout loads
# The tree is walked from its leaves. A node collects its own load and the
# open loads of its children. Where they exceed the fanout, the largest
# child groups are closed, each behind a buffer beside the child, so every
# net follows a piece of the tree. A group that reaches farther than
# scan_tree_hop from the node is closed too. Returns the root's open loads.
proc scan_tree_cut { loads root alpha fanout } {
  set points {}
  foreach load $loads {
    lappend points [lrange $load 1 2]
  }
  lassign [scan_tree_grow $points $root $alpha] parents order
  set children {}
  set index 0
  foreach parent $parents {
    dict lappend children $parent $index
    incr index
  }
  set open {}
  foreach node [concat [lreverse $order] -1] {
    if { $node < 0 } {
      set collected {}
      lassign $root x y
    } else {
      set collected [list [lindex $loads $node]]
      lassign [lindex $points $node] x y
    }
    set groups {}
    if { [dict exists $children $node] } {
      foreach child [dict get $children $node] {
        lappend groups [dict get $open $child]
        dict unset open $child
      }
    }
    set groups [lsort -command { apply { { a b } { expr { [llength $b] - [llength $a] } } } } $groups]
    set total [llength $collected]
    foreach group $groups {
      incr total [llength $group]
    }
    foreach group $groups {
      if { ($total > $fanout && [llength $group] > 1) || [scan_tree_reach $group $x $y] > $::scan_tree_hop } {
        lappend collected [scan_tree_buffer $group $x $y]
        incr total [expr { 1 - [llength $group] }]
      } else {
        lappend collected {*}$group
      }
    }
    while { [llength $collected] > $fanout } {
      set group [lrange $collected end-[expr { $fanout - 1 }] end]
      set collected [lreplace $collected end-[expr { $fanout - 1 }] end [scan_tree_buffer $group $x $y]]
    }
    dict set open $node $collected
  }
  return [dict get $open -1]
}

# Split loads west to east or south to north into regions of at most size
proc scan_tree_regions { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [scan_tree_regions [lrange $sorted 0 $half-1] $size] [scan_tree_regions [lrange $sorted $half end] $size]]
}

# Build one tree for a set of region sizes and alphas
# Each region gets a tree from its median point, and the region roots are
# joined by a second tree from the port buffer, which also takes the direct
# loads. Returns the root's loads.
proc scan_tree_build { loads direct root size alpha fanout } {
  set ::scan_tree_buffers {}
  set region_roots $direct
  foreach region [scan_tree_regions $loads $size] {
    set xs [lsort -real [lmap load $region { lindex $load 1 }]]
    set ys [lsort -real [lmap load $region { lindex $load 2 }]]
    set middle [expr { [llength $region] / 2 }]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    set top [scan_tree_cut $region [list $x $y] $alpha $fanout]
    lappend region_roots [scan_tree_buffer $top $x $y]
  }
  if { [llength $region_roots] == 1 && [llength $direct] == 0 } {
    return $region_roots
  }
  return [scan_tree_cut $region_roots $root 0.5 $fanout]
}

# Sum the half-perimeters of the planned nets
proc scan_tree_wire { root top } {
  set nets [list [list $root $top]]
  foreach buffer $::scan_tree_buffers {
    lassign $buffer x y loads
    lappend nets [list [list $x $y] $loads]
  }
  set wire 0.0
  foreach net $nets {
    lassign $net driver loads
    set xs [list [lindex $driver 0]]
    set ys [list [lindex $driver 1]]
    foreach load $loads {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set wire [expr { $wire + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  }
  return $wire
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_tree_fanout 8

# Longest hop of a net between repeaters, in microns
# A millimeter of estimated wire adds about 0.4 ns of slew at the slow corner.
set ::scan_tree_hop 500.0

# Keep trees within this many buffer levels
# scan_en has two core periods (14.6 ns) to its pins, and a level of small
# buffers with its short net takes about 0.3 ns at the slow corner.
set scan_tree_max_depth 24

# Region sizes and alphas tried, best wire first
set scan_tree_settings { {512 0.15} {512 0.3} {256 0.3} {128 0.3} {64 0.3} }

foreach port_name {scan_en scan_mode} {
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    continue
  }

  # Find the port buffer, whose output net is the tree's root
  set port_loads [[$port getNet] getITerms]
  if { [llength $port_loads] == 0 } {
    continue
  }
  if { [llength $port_loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
    utl::warn FLW 980 "$port_name has no port buffer, so its tree is left to repair."
    continue
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root_net [[$port_buffer findITerm X] getNet]
  lassign [[$port_buffer findITerm X] getAvgXY] found root_x root_y
  set root [list [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }]]

  # Collect the loads behind the buffers that placement put in
  set old_buffers {}
  set old_nets {}
  set pins {}
  set front [list $root_net]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
          lappend old_buffers $inst
          set output [[$inst findITerm X] getNet]
          if { $output ne "NULL" } {
            lappend old_nets $output
            lappend next $output
          }
        } else {
          lappend pins $iterm
        }
      }
    }
    set front $next
  }
  if { [llength $pins] <= $scan_tree_fanout } {
    continue
  }
  # Join partition pins to the trunk
  # Each partition's own tree follows its pin, so a pin deep in a region
  # would add that region's levels to the partition's scan_en path.
  set loads {}
  set direct {}
  set index 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [scan_center [$iterm getInst]] x y
      set x [expr { $x * $dbu }]
      set y [expr { $y * $dbu }]
    }
    set load [list pin:$index [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] 0]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend direct $load
    } else {
      lappend loads $load
    }
    incr index
  }
  set old_wire 0.0
  foreach net [concat [list $root_net] $old_nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set old_wire [expr { $old_wire + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  }

  # Plan the tree at each setting and keep the shortest within the depth
  set best ""
  foreach setting $scan_tree_settings {
    lassign $setting size alpha
    set top [scan_tree_build $loads $direct $root $size $alpha $scan_tree_fanout]
    set depth 0
    foreach load $top {
      set depth [expr { max($depth, [lindex $load 3] + 1) }]
    }
    set wire [scan_tree_wire $root $top]
    utl::info FLW 981 [format "%s tree with regions of %d and alpha %.2f: %d buffers, %d levels, %.1f mm estimated." \
      $port_name $size $alpha [llength $::scan_tree_buffers] $depth [expr { $wire / 1000 }]]
    if { $depth <= $scan_tree_max_depth && ($best eq "" || $wire < [lindex $best 0]) } {
      set best [list $wire $depth $top $::scan_tree_buffers $size $alpha]
    }
  }
  if { $best eq "" } {
    utl::error FLW 982 "No $port_name tree stays within $scan_tree_max_depth levels."
  }
  lassign $best wire depth top buffers size alpha

  # Take out the placed tree
  foreach iterm $pins {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Create the buffers and their nets
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set width [$master getWidth]
  set height [$master getHeight]
  set nets {}
  set instances {}
  set index 0
  foreach buffer $buffers {
    lassign $buffer x y
    set name ${port_name}_tree_$index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    $inst setLocation [expr { round($x * $dbu - $width / 2.0) }] [expr { round($y * $dbu - $height / 2.0) }]
    $inst setPlacementStatus PLACED
    lappend instances $inst
    lappend nets $net
    incr index
  }

  # Connect every net to its loads
  foreach driven [concat [list $root_net] $nets] group [concat [list $top] [lmap buffer $buffers { lindex $buffer 2 }]] {
    foreach load $group {
      lassign [split [lindex $load 0] :] kind number
      if { $kind eq "pin" } {
        [lindex $pins $number] connect $driven
      } else {
        [[lindex $instances $number] findITerm A] connect $driven
      }
    }
  }

  # Keep repair from rebuilding the tree
  # Only the nets are held, so that later repair can still size the buffers.
  # The root net is named with the tree, so that the flow can free every
  # net of the tree by name before global routing.
  $root_net rename ${port_name}_tree_root
  foreach net [concat [list $root_net] $nets] {
    $net setDoNotTouch 1
  }
  lappend scan_tree_drivers $port_buffer {*}$instances
  utl::info FLW 983 [format "Built the %s tree: %d loads, %d buffers in %d levels (regions of %d, alpha %.2f),\
%.1f mm estimated against %.1f mm in %d buffers before." $port_name [llength $pins] [llength $buffers] $depth $size $alpha \
    [expr { $wire / 1000 }] [expr { $old_wire / 1000 }] [llength $old_buffers]]
}

# Size the tree drivers for slew
# Every buffer starts as sg13g2_buf_2 and is raised one size at a time
# while the worst slew on its net at the slow corner exceeds the target, well inside
# Liberty's limit less SLEW_MARGIN, so that each level stays fast.
if { [info exists scan_tree_drivers] } {
  set slew_target 0.5
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for { set pass 0 } { $pass < 5 } { incr pass } {
    estimate_parasitics -placement
    set raised 0
    foreach inst $scan_tree_drivers {
      set slew 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr { max($slew, [get_property $pin slew_max]) }]
      }
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if { $slew > $slew_target && $size >= 0 && $size < [llength $sizes] - 1 } {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
        incr raised
      }
    }
    if { $raised == 0 } {
      break
    }
    utl::info FLW 984 "Raised $raised scan tree drivers one size for slew."
  }
  estimate_parasitics -placement
}
