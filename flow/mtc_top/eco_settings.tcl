# Top ECO settings, read by flow/common/eco.tcl
# Sign-off extracts the slow corner with 1.12 times the nominal
# capacitance; the ECO repairs with 25% in hand on the extracted wires.
set ::eco_cap_factor 1.12
set ::eco_margin 25
set ::eco_memory_buffer sg13g2_buf_4
# Setup is repaired with 0.1 ns in hand on the scaled extraction.
set ::eco_setup_margin 0.1
# Replace a buffer that repair leaves over its capacitance limit by a
# stronger one: the first top ECO left a sg13g2_buf_1 driving 324 fF to a
# partition pin at sign-off.
set ::eco_upsize_buffers 1
