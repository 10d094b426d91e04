# Top power grid

# Connect supply pins, the partitions' among them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip's cell grid and the TopMetal2 straps across the die
# TopMetal2 carries nothing but these straps. The supply taps on the
# outermost ones are added after the grid is built.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 26.0 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -spacing 8.0 -pitch 48.0 -offset 4.0

# Give the west margin's rows a VDD strap of their own
# The regular pitch puts only a VSS strap there, beside the partition row.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 2.5 -number_of_straps 1 -nets VDD
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells {mtc_partition} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Build the collector memories' grid
# Metal5 straps cross the macros' upright Metal4 supply pins.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
