# Top layout settings

include $(COMMON_DIR)/layout.mk

# Floorplan
# The die is derived in the floorplan document.
export DIE_AREA = 0 0 5881.92 1262.52
export CORE_AREA = 4.8 3.78 5877.12 1258.74
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/supply_taps.tcl

# Placement
# A lower density than the partition's spreads the collector's logic west
# out of the band above its memories, which is the top's only congested
# region.
export PLACE_DENSITY = 0.50

# Scan stitching
# Each segment is stitched after global placement and ends beside the
# partition pin that continues its chain. A second global placement from
# the stitched positions then shortens the links between flip-flops.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_scan.tcl
export SCAN_PARTITION_CHAINS = $(PARTITION_VIEWS)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/report_place.tcl

# Clock tree
# The trunk and its branches are built by script before the tree builder
# runs, which then buffers only the nets below them.
export PRE_CTS_TCL = $(LEVEL_DIR)/trunk.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antennas.tcl
