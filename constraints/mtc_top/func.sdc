# Top-level constraints

# Pick the mode's clock periods and test controls
if {![info exists sdc_mode]} {
  set sdc_mode func
}
switch $sdc_mode {
  func    { set core_period 7.30; set cfg_period 20.0; set scan_mode_value 0; set scan_en_value 0 }
  shift   { set core_period 40.0; set cfg_period 40.0; set scan_mode_value 1; set scan_en_value 1 }
  capture { set core_period 7.30; set cfg_period 20.0; set scan_mode_value 1; set scan_en_value 0 }
  bist    { set core_period 7.30; set cfg_period 20.0; set scan_mode_value 0; set scan_en_value 0 }
  tap     { set core_period 7.30; set cfg_period 20.0; set scan_mode_value 0; set scan_en_value 0 }
  default { error "unknown top-level mode $sdc_mode" }
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Register port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Test clock
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty on every clock
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan test mode, held by the tester
set_case_analysis $scan_mode_value [get_ports scan_mode]
# Scan shift enable, held by the tester
set_case_analysis $scan_en_value [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set test [at_mean_arrival tck]

# Take the mode's budgets: the tester's 10 ns on every port in shift
if {$sdc_mode eq "shift"} {
  set event_budget 10.0
  set result_budget 10.0
  set register_budget 10.0
} else {
  set event_budget 2.6
  set result_budget 3.6
  set register_budget 9.0
}

# Event streams from the adjacent front-end
set event_inputs [get_ports {ev*_valid ev*_data[*]}]
set_input_delay {*}$core -max $event_budget $event_inputs
set_input_delay {*}$core -min 0.0 $event_inputs
set_output_delay {*}$core -max $event_budget [get_ports ev*_ready]
set_output_delay {*}$core -min 0.0 [get_ports ev*_ready]

# Result stream to the distant serializer
set result_outputs [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay {*}$core -max $result_budget [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg -max $register_budget $register_inputs
set_input_delay {*}$cfg -min 0.0 $register_inputs
set_output_delay {*}$cfg -max $register_budget $register_outputs
set_output_delay {*}$cfg -min 0.0 $register_outputs

# Test access port
# tdo leaves on the falling edge of tck and is sampled on the next rising edge.
set_input_delay {*}$test -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 20.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Scan chains
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
} else {
  # The tester holds scan_in still outside shift
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # Nothing samples scan_out outside shift. Hold it to one period from the falling edge
  # on which the chain's last lockup latch opens, less 1 ns at the pin.
  set_output_delay {*}$core -clock_fall -max 1.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -clock_fall -min 0.0 [get_ports {scan_out[*]}]
}

# Asynchronous resets
# Each reset is asserted at any time and released through a synchronizer of its own clock.
# Bound each to one period of the clock that it resets, and drop hold, which no clock defines.
set_max_delay -ignore_clock_latency 7.30 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
if {$scan_mode_value} {
  # The tester holds core_rst_n high through shift and capture, because the reset bypass
  # passes the port straight to every core reset pin and a low level would clear the chains.
  # Without the hold the partitions' reset pins are endpoints that no clock reaches.
  set_case_analysis 1 [get_ports core_rst_n]
}
set_max_delay -ignore_clock_latency 20.0 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 50.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# Register accesses and BIST control cross through two-flop synchronizers, and the data
# that they qualify is held stable by the handshake. Bound each crossing to one period of
# the clock that receives it, so that held data settles before its synchronized control
# is seen. Hold is dropped because the clocks have no fixed phase.
set_max_delay -ignore_clock_latency 7.30 -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
if {$sdc_mode eq "shift"} {
  # In shift the tester drives cfg_clk and core_clk with one waveform, so scan data crosses
  # between them through lockup latches and keeps its checks. The functional crossings
  # into core_clk end on D pins, which scan_en deselects, and on clock-gate enables, which
  # scan_en overrides, so only their hold check is dropped. The cfg_clk tree is shorter
  # than the core tree, so the other direction holds without an exception.
  set core_gates [get_cells [get_fanout -from [get_ports core_clk] -flat -only_cells] -filter "ref_name =~ sg13g2_slgcp*"]
  set core_functional_pins [concat \
    [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"] \
    [get_pins -of_objects $core_gates -filter "lib_pin_name == GATE"]]
  set_false_path -hold -from [get_clocks cfg_clk] -to $core_functional_pins
} else {
  set_max_delay -ignore_clock_latency 7.30 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
}

unset sdc_mode
