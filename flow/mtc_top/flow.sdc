# Top flow constraints

source $::env(FUNC_SDC_FILE)

# Leave scan_en free so that repair buffers it and sees the shift paths
# The functional constraints hold it at 0, which leaves its net unbuffered
# and turns off the checks on every SCD pin. Sign-off times shift as a
# mode of its own.
unset_case_analysis [get_ports scan_en]

# Give scan_en two periods
# It is static in every timed mode and settles between shift and capture
# while the tester waits, so its budget only shapes its buffer tree, which
# spans the whole level.
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Free scan_in too, so that hold repair sees each chain's first hop
# The functional constraints hold it at 0, so no flow step saw the hop
# from a scan_in pin to its first flip-flop, whose hold sign-off checks
# in shift.
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[*]}]

# Free scan_mode too, so that repair buffers its net along the strip
# The functional constraints hold it at 0, so no flow step saw its 4.4 mm
# net to the reset synchronizers' bypass and the partition pins, which
# sign-off found up to 2.865 ns slow against 2.507 ns. It is static in
# every timed mode, like scan_en, so it gets the same two periods.
unset_case_analysis [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_mode]
set_multicycle_path -setup 2 -from [get_ports scan_mode]
set_multicycle_path -hold 1 -from [get_ports scan_mode]
