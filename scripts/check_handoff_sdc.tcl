# Hand-off constraints in a fresh session

# Read the level's hand-off views at one corner
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
puts "check: views read"

# Read the mode's constraints
read_sdc $::env(CHECK_SDC)
puts "check: constraints read"

# List unconstrained endpoints, unclocked registers, loops and stray clocks
# Ports without a delay are not listed, because the asynchronous resets are
# bounded by set_max_delay alone. A data port left without a delay shows as
# unconstrained endpoints instead.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "check: setup checked"

# Report the worst slack of each path group
puts "check: setup slack"
report_checks -path_delay max -format slack_only -digits 4
puts "check: hold slack"
report_checks -path_delay min -format slack_only -digits 4
puts "check: done"
