# Top ECO settings, read by flow/common/eco.tcl
# Sign-off times the slow corner with 1.12 times the extracted
# capacitance; the ECO repairs on the extracted wires with 25% in hand.
set ::eco_slew_margin 25
set ::eco_cap_margin 25
