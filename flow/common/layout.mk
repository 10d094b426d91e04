# Layout settings shared by both levels

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl

# Placement
export SKIP_REPORT_METRICS = 1

# Clock tree
# Liberty's fanout limit of 8 holds on the clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is repaired at the slow and the fast corner with a margin, since
# the flow's parasitics are estimates until the final extraction.
export HOLD_SLACK_MARGIN = 0.05

include $(COMMON_DIR)/route.mk
