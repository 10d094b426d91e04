# Top ECO settings, read by flow/common/eco.tcl
# Sign-off extracts the slow corner with 1.12 times the nominal
# capacitance; the ECO repairs with 25% in hand on the extracted wires.
set ::eco_cap_factor 1.12
set ::eco_margin 25
set ::eco_memory_buffer sg13g2_buf_4
# Setup is repaired with 0.1 ns in hand on the scaled extraction.
set ::eco_setup_margin 0.1
# Replace a buffer or flip-flop that repair leaves over its capacitance
# limit by a stronger one: the first top ECO left a sg13g2_buf_1 driving
# 324 fF to a partition pin at sign-off, and a scan flip-flop's output.
set ::eco_upsize_buffers 1
# Buffer each register clock pin whose slew on the scaled extraction is
# over 0.15 ns (sign-off's clock-pin limit at the typical corner, taken
# here at the slow corner with 25% more capacitance), then repair hold
# with 0.1 ns in hand: the first top sign-off found 12 pins of the TAP
# data register at up to 272 ps.
set ::eco_clock_pin_slew 0.15
set ::eco_clock_buffer sg13g2_buf_4
set ::eco_hold_margin 0.1
