// Memory BIST bench through the TAP

`timescale 1ns/1ps
module bist_gatesim_tb;

  localparam MACROS = 18;
  localparam STATUS_BITS = 2 + 9 * MACROS;
  localparam CYCLE_TIMEOUT = 60000;

  // Clocks at their functional periods
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg tck = 1'b0;
  always #3.65 core_clk = ~core_clk;
  always #10.0 cfg_clk = ~cfg_clk;
  always #25.0 tck = ~tck;

  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  wire tdo;
  wire [3:0] ev_ready;
  wire res_tvalid;
  wire [63:0] res_tdata;
  wire res_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  // Idle data path, scan off
  mtc_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .tck(tck), .trst_n(trst_n),
    .ev0_valid(1'b0), .ev0_ready(ev_ready[0]), .ev0_data(32'd0),
    .ev1_valid(1'b0), .ev1_ready(ev_ready[1]), .ev1_data(32'd0),
    .ev2_valid(1'b0), .ev2_ready(ev_ready[2]), .ev2_data(32'd0),
    .ev3_valid(1'b0), .ev3_ready(ev_ready[3]), .ev3_data(32'd0),
    .res_tvalid(res_tvalid), .res_tready(1'b1), .res_tdata(res_tdata), .res_tlast(res_tlast),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  integer core_cycle = 0;
  always @(posedge core_clk) core_cycle = core_cycle + 1;

`ifdef SDF
  // Annotate the delays before the first clock edge
  // Each partition has a file of its own under its own scope, because Icarus
  // finds every instance by a linear search of the scope that it starts from.
  initial begin
    $display("bist_gatesim: annotating %s/top.sdf", `SDF);
    $sdf_annotate({`SDF, "/top.sdf"}, dut);
    $display("bist_gatesim: annotating %s/u_partition0.sdf", `SDF);
    $sdf_annotate({`SDF, "/u_partition0.sdf"}, dut.u_partition0);
    $display("bist_gatesim: annotating %s/u_partition1.sdf", `SDF);
    $sdf_annotate({`SDF, "/u_partition1.sdf"}, dut.u_partition1);
    $display("bist_gatesim: annotating %s/u_partition2.sdf", `SDF);
    $sdf_annotate({`SDF, "/u_partition2.sdf"}, dut.u_partition2);
    $display("bist_gatesim: annotating %s/u_partition3.sdf", `SDF);
    $sdf_annotate({`SDF, "/u_partition3.sdf"}, dut.u_partition3);
    $display("bist_gatesim: annotated at %0t", $time);
  end

  // Report progress for the rate of the delay run
  always @(posedge core_clk)
    if (core_cycle % 1000 == 0) $display("bist_gatesim: core cycle %0d at %0.1f ns", core_cycle, $realtime);
`endif

  // Time the controller by bist_mode at the first partition
  reg watch_mode = 1'b0;
  integer mode_rise = -1;
  integer mode_fall = -1;
  always @(negedge core_clk) begin
    if (watch_mode && mode_rise < 0 && dut.u_partition0.bist_mode === 1'b1) mode_rise = core_cycle;
    if (mode_rise >= 0 && mode_fall < 0 && dut.u_partition0.bist_mode === 1'b0) mode_fall = core_cycle;
  end

  integer capture_cycle;
  integer update_cycle;
  reg [255:0] captured;
  reg [3:0] captured_ir;
  integer start;
  integer polls;
  integer macro;
  reg done;

  // Move the TAP one state: TMS and TDI change on the falling edge, TDO is taken on the rising one
  task step(input next_tms, input next_tdi, output sampled);
    begin
      @(negedge tck);
      tms = next_tms;
      tdi = next_tdi;
      @(posedge tck);
      sampled = tdo;
    end
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task shift_ir(input [3:0] code);
    integer i;
    reg unused;
    begin
      step(1'b1, 1'b0, unused);
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      for (i = 0; i < 4; i = i + 1) step(i == 3, code[i], captured_ir[i]);
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
    end
  endtask

  // Shift a data register from Run-Test/Idle and return there, least significant bit first
  task shift_dr(input integer length, input [255:0] value);
    integer i;
    reg unused;
    begin
      captured = 256'd0;
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      capture_cycle = core_cycle;
      step(1'b0, 1'b0, unused);
      for (i = 0; i < length; i = i + 1) step(i == length - 1, value[i], captured[i]);
      step(1'b1, 1'b0, unused);
      update_cycle = core_cycle;
      step(1'b0, 1'b0, unused);
    end
  endtask

  initial begin
    // Reset every domain, then let the core clear its memories
    $display("bist_gatesim: resets asserted, clocks running");
    #1000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    $display("bist_gatesim: resets released at %0.1f ns", $realtime);
    repeat (600) @(posedge core_clk);
    watch_mode = 1'b1;

    // Reach Run-Test/Idle and read the identification
    repeat (5) step(1'b1, 1'b0, done);
    step(1'b0, 1'b0, done);
    shift_dr(32, 256'd0);
    $display("RESULT idcode %08h", captured[31:0]);

    // Start the run through BIST_CTRL
    shift_ir(4'b0010);
    shift_dr(1, 256'd1);
    start = update_cycle;
    $display("bist_gatesim: BIST started at core cycle %0d", start);

    // Poll BIST_STATUS until done
    shift_ir(4'b0011);
    done = 1'b0;
    polls = 0;
    while (!done && capture_cycle - start <= CYCLE_TIMEOUT) begin
      shift_dr(STATUS_BITS, 256'd0);
      polls = polls + 1;
      done = captured[0] === 1'b1;
      $display("bist_gatesim: poll %0d at %0d core cycles, done %b", polls, capture_cycle - start, captured[0]);
    end

    // Report the status as read
    $display("RESULT done %b after %0d core cycles", captured[0], capture_cycle - start);
    if (mode_rise >= 0 && mode_fall >= 0)
      $display("RESULT bist_mode %0d core cycles, from %0d to %0d after the start", mode_fall - mode_rise,
               mode_rise - start, mode_fall - start);
    $display("RESULT status %041h", captured[STATUS_BITS-1:0]);
    $display("RESULT pass %b", captured[1]);
    for (macro = 0; macro < MACROS; macro = macro + 1)
      $display("RESULT macro %0d fail %b address %0d", macro, captured[2 + 9 * macro], captured[3 + 9 * macro +: 8]);
    $display("bist_gatesim: finished");
    $finish;
  end

endmodule
