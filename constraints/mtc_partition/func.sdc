# Partition constraints

# Pick the mode's clock period and test controls
if {![info exists sdc_mode]} {
  set sdc_mode func
}
switch $sdc_mode {
  func    { set core_period 7.30; set scan_mode_value 0; set scan_en_value 0 }
  shift   { set core_period 40.0; set scan_mode_value 1; set scan_en_value 1 }
  capture { set core_period 7.30; set scan_mode_value 1; set scan_en_value 0 }
  bist    { set core_period 7.30; set scan_mode_value 0; set scan_en_value 0 }
  default { error "unknown partition mode $sdc_mode" }
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan test mode, held by the tester or tied off by the top
set_case_analysis $scan_mode_value [get_ports scan_mode]
# Scan shift enable, held by the tester or tied off by the top
set_case_analysis $scan_en_value [get_ports scan_en]

# Drive and load every port like a repeater of the top's bus
# A session that writes the partition's timing views sets sdc_views first, because
# write_timing_model would count the clock port's driver into every arc of the view.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The top registers every partition port in its strip, up to 1.38 mm away.
# Its share of the period is derived in the constraints document.
set outside_input 2.7
set outside_output 2.3

# Event bus and credit return
set event_inputs [get_ports {ev_valid ev_marker ev_frame_end ev_data[*]}]
set_input_delay {*}$core -max $outside_input $event_inputs
set_input_delay {*}$core -min 0.0 $event_inputs
set_output_delay {*}$core -max $outside_output [get_ports ev_credit]
set_output_delay {*}$core -min 0.0 [get_ports ev_credit]

# Configuration writes
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$core -max $outside_input $config_inputs
set_input_delay {*}$core -min 0.0 $config_inputs

# Readout
set readout_inputs [get_ports {dump_start dump_phase[*]}]
set readout_outputs [get_ports {dump_ready res_valid res_data[*]}]
set_input_delay {*}$core -max $outside_input $readout_inputs
set_input_delay {*}$core -min 0.0 $readout_inputs
set_output_delay {*}$core -max $outside_output $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs

# Memory BIST
set bist_inputs [get_ports {bist_mode bist_en bist_men bist_wen bist_port_b bist_addr[*] bist_value bist_checker}]
set bist_outputs [get_ports {bist_fail[*] bist_fail_addr[*]}]
set_input_delay {*}$core -max $outside_input $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max $outside_output $bist_outputs
set_output_delay {*}$core -min 0.0 $bist_outputs

# Scan segments
# The top's lockup latch ahead of each segment opens on the falling edge.
set_input_delay {*}$core -clock_fall -max $outside_input [get_ports {scan_in[*]}]
set_input_delay {*}$core -clock_fall -min 0.0 [get_ports {scan_in[*]}]
if {$sdc_mode eq "shift"} {
  # Each segment output feeds the first flip-flop of its chain's return segment at the top,
  # near the partition's south-west corner. The 14.5 ns once covered a run to the west edge
  # and is kept, looser than the hop needs.
  set_output_delay {*}$core -max 14.5 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
} else {
  # Nothing samples scan_out outside shift, because scan_en deselects the top's flip-flop
  # behind it. Hold it to one period from the falling edge on which the segment's last
  # latch opens, less 1.8 ns kept for the top's wire.
  set_output_delay {*}$core -clock_fall -max 5.5 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -clock_fall -min 0.0 [get_ports {scan_out[*]}]
}

# Core reset
# The top releases core_rst_n from its synchronizer on core_clk, so its release is timed
# at every register here like any other bus input.
set_input_delay {*}$core -max $outside_input [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

unset sdc_mode
