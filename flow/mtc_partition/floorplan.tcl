# Partition floorplan additions

# Count the synthesized cells without the removed ABC buffers
report_cell_usage -verbose -file $::env(REPORTS_DIR)/2_synth_cells.rpt
report_cell_usage

# Swap in the scan flip-flops
# This must come before the power grid, which the swap does not survive.
source [file join [file dirname [info script]] .. common scan_replace.tcl]
