# Flat clock tree paths of the top's views

source [file join [file dirname [info script]] .. common clock_tree_paths.tcl]
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_LIB)

# Read the corner's libraries and both levels' netlists
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_PARTITION_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
link_design mtc_top

# Scale the flow's extraction to the corner
# Sign-off extracts each corner as the nominal wires with 1.12 times their
# capacitance at slow and 0.88 times at fast, as parasitics.tcl notes. The
# flow's 6_final.spef is the nominal extraction, so a copy of it with the
# capacitance unit scaled gives sign-off's wires at this corner.
set factor [dict get { slow 1.12 typ 1.0 fast 0.88 } $corner]
proc scaled_spef { spef copy factor } {
  set input [open $spef]
  set output [open $copy w]
  set scaled 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
      puts $output "*C_UNIT [expr { $value * $factor }] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if { !$scaled } {
    error "view_clock_paths: $spef has no *C_UNIT line to scale"
  }
  return $copy
}
read_spef [scaled_spef $::env(VIEW_TOP_SPEF) $::env(VIEW_WORK)/mtc_top_$corner.spef $factor]
set partition_spef [scaled_spef $::env(VIEW_PARTITION_SPEF) $::env(VIEW_WORK)/mtc_partition_$corner.spef $factor]
foreach instance { u_partition0 u_partition1 u_partition2 u_partition3 } {
  read_spef -path $instance $partition_spef
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Take the arrivals without the constraints' derate
# Every other arc of the view is written without it too, and the chip's
# timing puts its own on-chip variation on the block.
unset_timing_derate
set paths [clock_tree_paths]

# Find the clock of each clock pin
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# Put the flat arrivals into every clock tree path of the view
# write_timing_model takes a clock pin's path to the partitions' pins and
# leaves out the partitions' own clock tree behind them, so each path is
# replaced by the earliest or latest arrival at the sinks themselves.
set stream [open $view]
set lines [split [read -nonewline $stream] \n]
close $stream
set pin ""
set type ""
set written {}
set output {}
foreach line $lines {
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> sense
  regexp {^\s*cell_(rise|fall)} $line -> transition
  if { [regexp {^\s*timing\(\)} $line] } {
    set type ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side] } {
    set type clock_tree_path
  } elseif { $type eq "clock_tree_path" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head old tail] } {
    if { ![dict exists $clock_of_port $pin] } {
      error "view_clock_paths: $view gives $pin a clock tree path, but no clock enters there"
    }
    set clock [dict get $clock_of_port $pin]
    if { ![dict exists $paths $clock $sense $side $transition] } {
      error "view_clock_paths: $clock reaches no sink as $sense $side $transition, which $view has"
    }
    set new [dict get $paths $clock $sense $side $transition]
    set line [format "%s%.5f%s" $head $new $tail]
    dict set written $clock $sense $side $transition 1
    puts [format "view_clock_paths: %-5s %-8s %-14s %s %-4s %8.5f -> %8.5f ns" \
      $corner $clock $sense $side $transition $old $new]
  }
  lappend output $line
}

# Check that the view holds every path that the clocks take
dict for { clock senses } $paths {
  dict for { sense sides } $senses {
    dict for { side transitions } $sides {
      foreach transition [dict keys $transitions] {
        if { ![dict exists $written $clock $sense $side $transition] } {
          error "view_clock_paths: $view has no $side clock tree path for $clock, $sense $transition"
        }
      }
    }
  }
}

set stream [open $view w]
puts $stream [join $output \n]
close $stream
file delete $::env(VIEW_WORK)/mtc_top_$corner.spef $::env(VIEW_WORK)/mtc_partition_$corner.spef
puts "view_clock_paths: wrote the flat clock tree paths of $corner into $view"
