# Layout settings shared by both levels

# Parasitics of every estimate, at sign-off's extraction corners
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl

# Placement
export SKIP_REPORT_METRICS = 1

# Clock tree
# Liberty's fanout limit of 8 holds on the clock nets too, so clusters
# take 8 sinks at most. A repeater every 200 um rather than 100 um cut the
# partition's tree from 1.62 to 1.30 ns, and sg13g2_buf_8 at the leaves
# drives a cluster of 8 with a quarter less clock area. CTS_ARGS replaces
# the stock arguments, so the cluster size and distance are repeated there.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_buffer sg13g2_buf_8 -buf_list {sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is repaired at the slow and the fast corner with a margin, since
# the flow's parasitics are estimates until the final extraction. Setup,
# slew and capacitance keep margins too: the first routed partition lost
# 0.5 ns of setup to extracted loads, and macro inputs passed the 0.6 ns
# slew limit at global route but missed it by up to 0.27 ns once routed.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

include $(COMMON_DIR)/route.mk
