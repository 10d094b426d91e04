# Scan stitching and second placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again from the stitched positions
# The first pass ran before the chains existed and saw no link between the
# flip-flops, so this pass pulls each chain's neighbours together. It must
# be timing-driven: without that, the top's worst res_tready path lost 0.5 ns.
global_placement -skip_initial_place -timing_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Replace the scan control trees that placement buffered
# The trees are built last, at the places where the second pass left their
# loads.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
