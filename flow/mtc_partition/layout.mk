# Partition layout settings

include $(COMMON_DIR)/layout.mk

# Floorplan
# The outline is derived in the floorplan document.
export DIE_AREA = 0 0 1423.2 948.8
export CORE_AREA = 4.8 3.78 1418.4 945.0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
# Scan segments are stitched after global placement. Each runs out from
# its scan_in port near the south-west corner and back to its scan_out. A
# second global placement from the stitched positions then shortens the
# links between flip-flops.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_scan.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/report_place.tcl

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/macro_clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antennas.tcl
