# Broken partition constraints, functional mode

# The event bus is misspelled and the credit output names a clock that
# does not exist, so neither delay is set. Every other port is left without
# a delay, which leaves its paths unconstrained.
create_clock -name core_clk -period 7.30 [get_ports core_clk]
set_input_delay -clock core_clk -max 2.7 [get_ports ev_dta]
set_output_delay -clock core_clock -max 2.3 [get_ports ev_credit]
