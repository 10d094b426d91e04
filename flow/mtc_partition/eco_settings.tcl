# Partition ECO settings, read by flow/common/eco.tcl
# Sign-off extracts the slow corner with 1.12 times the nominal
# capacitance. The third routed partition left two memory address inputs
# 22% over the slew limit with 30% kept in hand at global route, so the
# ECO repairs with 25% in hand on the extracted wires, and buffers memory
# inputs with a buffer that drives two memory pins at a fraction of its
# slew limit.
set ::eco_cap_factor 1.12
set ::eco_margin 25
set ::eco_memory_buffer sg13g2_buf_4
# Replace a buffer or flip-flop that repair leaves over its capacitance
# limit by a stronger one: a rebuilt partition left a sg13g2_buf_1 on eight
# reset pins at 323 fF against 300 fF at sign-off.
set ::eco_upsize_buffers 1
# Routing every signal wire again cost the BIST comparators 0.12 ns of
# setup at sign-off (-0.046 ns after the first ECO), on flip-flop and gate
# outputs that the new wires loaded with 230 to 260 fF, so the ECO also
# repairs setup with 0.1 ns in hand on the scaled extraction.
set ::eco_setup_margin 0.1
# Bring every register branch of core_clk within 0.30 ns of the latest on
# the scaled extraction, so that the partition's registers spread well
# under 0.4 ns at sign-off and leave the top room within the flat 0.6 ns.
# The routed tree delivered the bands between the memories up to 0.3 ns
# late, and a few registers hung on the tree's upper levels 0.1 ns early.
# The delay cells go ahead of early leaf buffers, so the macros' early
# branch keeps its lead; hold is repaired with 0.05 ns in hand after them.
set ::eco_clock_window 0.30
set ::eco_hold_margin 0.05
