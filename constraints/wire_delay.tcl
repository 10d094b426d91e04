# Buffered wire delay at the slow corner

# Usage: sta -no_splash -exit constraints/wire_delay.tcl
# Times a register-to-register run of repeated wire in the slow corner with 5% derates
# and prints the delay of each part that the port budgets are built from.

set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/constraints/wire"}]
file mkdir $work
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# Wire RC: the platform's mean signal RC, raised 11% for the maximum-RC extraction
set ohm_per_um [expr {2.07259 * 1.11}]
set ff_per_um [expr {0.173072 * 1.11}]
set repeater sg13g2_buf_8
set spacing_um 300.0
set sections 10

# Write a chain of repeaters between two registers
proc write_chain {path length_um} {
  global ohm_per_um ff_per_um repeater spacing_um sections
  set stages [expr {max(1, round($length_um / $spacing_um))}]
  set segment [expr {$length_um / $stages}]
  set verilog [open $path.v w]
  puts $verilog "module chain (input clk, input d, output q);"
  puts $verilog "  wire n0;"
  puts $verilog "  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(n0));"
  for {set i 1} {$i < $stages} {incr i} {
    puts $verilog "  wire n$i;"
    puts $verilog "  $repeater u_repeater[expr {$i - 1}] (.A(n[expr {$i - 1}]), .X(n$i));"
  }
  puts $verilog "  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(n[expr {$stages - 1}]), .RESET_B(1'b1), .Q(q));"
  puts $verilog "endmodule"
  close $verilog

  set spef [open $path.spef w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set cap [expr {$ff_per_um * $segment / $sections}]
  set res [expr {$ohm_per_um * $segment / $sections}]
  for {set i 0} {$i < $stages} {incr i} {
    set driver [expr {$i == 0 ? "u_launch:Q" : "u_repeater[expr {$i - 1}]:X"}]
    set receiver [expr {$i == $stages - 1 ? "u_capture:D" : "u_repeater$i:A"}]
    puts $spef "*D_NET n$i [expr {$cap * $sections}]\n*CONN\n*I $driver O\n*I $receiver I\n*CAP"
    for {set k 1} {$k <= $sections} {incr k} {
      puts $spef "$k n$i:$k $cap"
    }
    puts $spef "*RES"
    set previous $driver
    for {set k 1} {$k <= $sections} {incr k} {
      puts $spef "$k $previous n$i:$k $res"
      set previous n$i:$k
    }
    puts $spef "[expr {$sections + 1}] $previous $receiver 0\n*END\n"
  }
  close $spef
  return $stages
}

# Time each length and split the path into its parts
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach length {1380 4300} {
  set stages [write_chain $work/chain_$length $length]
  read_verilog $work/chain_$length.v
  link_design chain
  read_spef $work/chain_$length.spef
  create_clock -name clk -period 10 [get_ports clk]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  with_output_to_variable report { report_checks -to [get_pins u_capture/D] -digits 3 }
  regexp {([0-9.]+)\s+data arrival time} $report -> arrival
  regexp {([0-9.]+)\s+[0-9.]+ [\^v] u_launch/Q} $report -> clock_to_q
  regexp {(-?[0-9.]+)\s+[0-9.]+\s+library setup time} $report -> setup
  puts [format "length %5.0f um  repeaters %2d  clock-to-Q %.3f ns  wire %.3f ns  setup %.3f ns" \
    $length [expr {$stages - 1}] $clock_to_q [expr {$arrival - $clock_to_q}] [expr {abs($setup)}]]
}
