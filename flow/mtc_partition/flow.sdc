# Partition flow constraints

source $::env(FUNC_SDC_FILE)

# Leave scan_en free so that repair buffers it and sees the shift paths
# The functional constraints hold it at 0, which leaves its net unbuffered
# and turns off the checks on every SCD pin. Sign-off times shift as a
# mode of its own.
unset_case_analysis [get_ports scan_en]

# Give scan_en most of the period
# It is static in every timed mode, so this budget only sizes its buffer tree.
set_input_delay {*}[at_mean_arrival core_clk] -max 1.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
