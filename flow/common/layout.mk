# Layout settings shared by both levels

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
# the flow's parasitics are estimates until the final extraction.
export HOLD_SLACK_MARGIN = 0.05

include $(COMMON_DIR)/route.mk
