# Layout settings shared by both levels

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl

# Placement
export SKIP_REPORT_METRICS = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_layers.tcl

# Clock tree
# Liberty's fanout limit of 8 holds on the clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
