# Abstract views of a level

# Load one corner only
# With several corners loaded, each view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set corner [lindex $::env(CORNERS) 0]

# Read the constraints without the port drivers
# write_timing_model would count an input's driving cell into every arc
# of the view, so set_driving_cell does nothing while they are read. The
# partition's constraints also leave it out when sdc_views is set.
set ::clock_tree_built [string match {[4-6]_*} $::env(VIEW_SOURCE)]
set ::sdc_views 1
set ::views_drivers_left_out 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } { incr ::views_drivers_left_out }
read_sdc $::env(FLOW_SDC_FILE)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $::views_drivers_left_out set_driving_cell commands of the constraints left out"

# Take the extracted parasitics of a routed database, else estimate them
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Write the registers' clock latency beside the view
# The view's clock tree path runs from the earliest sink, a memory on the
# early branch, to the latest register, so the top balances its own
# registers to the mean given here instead.
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
if { $::clock_tree_built } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [spread [dict values [register_arrivals $name $corner]]] earliest mean latest
    puts $stream [format "%s registers %.4f %.4f %.4f" $name $earliest $mean $latest]
  }
}
close $stream

# Write the timing model without the source latency
# The library name carries the corner, so that the top can load every
# corner's view in one session.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Open the blockage around every pin
# write_abstract_lef covers each occupied layer whole, the pins included, so
# a router outside the block could reach no pin. Each pin shape is cut out
# of the blockage on its own layer with that layer's spacing to a wide
# shape, at the pin's length as the parallel run.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set stream [open $lef_file]
set lines [split [read -nonewline $stream] \n]
close $stream
set tech [[ord::get_db] getTech]

# Collect pin shapes and blockages in LEF units
set units 1000
set section {}
set layer {}
set pins [dict create]
set blockages [dict create]
set first_obs -1
set last_obs -1
set index 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    DATABASE { set units [lindex $words 2] }
    PIN { set section pin }
    OBS { set section obs; set first_obs $index }
    LAYER { set layer [lindex $words 1] }
    POLYGON { error "write_views: $lef_file has a polygon, which the blockage cut does not handle" }
    RECT {
      set box {}
      foreach value [lrange $words 1 4] {
        lappend box [expr {round($value * $units)}]
      }
      if { $section eq "pin" } {
        dict lappend pins $layer $box
      } elseif { $section eq "obs" } {
        dict lappend blockages $layer $box
      }
    }
    END {
      if { $section eq "obs" } {
        set last_obs $index
        set section {}
      } elseif { $section eq "pin" && [llength $words] > 1 } {
        set section {}
      }
    }
  }
  incr index
}
if { $first_obs < 0 || $last_obs < $first_obs } {
  error "write_views: $lef_file has no blockage section"
}

# Subtract each pin, grown by its spacing, from the blockage on its layer
set obs_lines [list "  OBS"]
set cut_count 0
dict for {layer boxes} $blockages {
  set tech_layer [$tech findLayer $layer]
  set region [odb::newSetFromRect {*}[lindex $boxes 0]]
  foreach box [lrange $boxes 1 end] {
    set region [odb::orSet $region [odb::newSetFromRect {*}$box]]
  }
  if { [dict exists $pins $layer] } {
    foreach box [dict get $pins $layer] {
      lassign $box x1 y1 x2 y2
      if { [$tech_layer hasV55SpacingRules] } {
        set run [expr {max($x2 - $x1, $y2 - $y1)}]
        set spacing [$tech_layer findV55Spacing [expr {100 * $units}] $run]
      } else {
        set spacing [$tech_layer getSpacing]
      }
      set hole [odb::newSetFromRect [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      set region [odb::subtractSet $region $hole]
      incr cut_count
    }
  }
  lappend obs_lines "    LAYER $layer ;"
  foreach rect [odb::getRectangles $region] {
    set corners {}
    foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      lappend corners [format %.3f [expr {double($value) / $units}]]
    }
    lappend obs_lines "     RECT  [join $corners { }] ;"
  }
}
lappend obs_lines "  END"

# Write the LEF back with the cut blockage
set lines [concat [lrange $lines 0 [expr {$first_obs - 1}]] $obs_lines [lrange $lines [expr {$last_obs + 1}] end]]
set stream [open $lef_file w]
puts $stream [join $lines \n]
close $stream
puts "write_views: cut $cut_count pin shapes out of the blockage in $lef_file"
