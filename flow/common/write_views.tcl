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
# of the view.
set ::clock_tree_built [string match {[4-6]_*} $::env(VIEW_SOURCE)]
set ::sdc_views 1
read_sdc $::env(FLOW_SDC_FILE)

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
