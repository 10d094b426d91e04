# Top floorplan additions

# Count the synthesized cells without the removed ABC buffers
report_cell_usage -verbose -file $::env(REPORTS_DIR)/2_synth_cells.rpt
report_cell_usage
