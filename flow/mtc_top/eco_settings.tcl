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
# Give every buffer that repair adds here at least the drive of
# sg13g2_buf_4.
set ::eco_buffer_drive 4
# Buffer each register clock pin whose slew on the scaled extraction is
# over 0.15 ns (sign-off's clock-pin limit at the typical corner, taken
# here at the slow corner with 25% more capacitance), then repair hold
# with 0.1 ns in hand: the first top sign-off found 12 pins of the TAP
# data register at up to 272 ps.
set ::eco_clock_pin_slew 0.15
set ::eco_clock_buffer sg13g2_buf_4
set ::eco_hold_margin 0.1
# Bring the top's register branches of core_clk onto the partitions'
# window: every branch within 0.45 ns of the partitions' latest register,
# which is the latest partition clock pin plus the partition's own latest
# register latency from its slow view. The first routed top clocked strip
# registers from 3.816 ns against partition registers up to 4.518 ns
# (0.702 ns flat skew, limit 0.6).
set ::eco_clock_window 0.45
proc eco_clock_latest { } {
  set latency_file ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *mtc_partition_slow.lib $lib] } {
      set latency_file [file rootname $lib].latency
    }
  }
  if { $latency_file eq "" || ![file exists $latency_file] } {
    utl::error FLW 976 "No register latency beside the partition's slow view ($latency_file)."
  }
  set stream [open $latency_file]
  set found [regexp -line {^core_clk registers (\S+) (\S+) (\S+)$} [read $stream] -> - - partition_max]
  close $stream
  if { !$found } {
    utl::error FLW 977 "$latency_file gives no core_clk register latency."
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "mtc_partition" } {
      lappend pins [pin_arrival [get_pins [$inst getName]/core_clk]]
    }
  }
  return [expr { [tcl::mathfunc::max {*}$pins] + $partition_max }]
}
