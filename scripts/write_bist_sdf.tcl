# SDF of the flat block for the BIST simulation

source [file join [file dirname [info script]] flat_session.tcl]

# Report the nets that the parasitics left out
report_parasitic_annotation

# Write every cell and interconnect delay of the flat design
write_sdf -divider . -digits 4 -no_timestamp $::env(BIST_SDF)
puts "BIST_SDF written [file size $::env(BIST_SDF)] bytes"
