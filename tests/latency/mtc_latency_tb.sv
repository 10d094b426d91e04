// Event latency bench

module mtc_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  longint cycle = 0;

  always #3.65 core_clk = ~core_clk;
  always #10.0 cfg_clk = ~cfg_clk;
  always #25.0 tck = ~tck;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Design
  logic [3:0] ev_valid = '0;
  logic [3:0] ev_ready;
  logic [3:0][31:0] ev_data = '0;
  logic res_tvalid;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tdo;
  logic [15:0] scan_out;

  mtc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .tck        (tck),
    .trst_n     (1'b0),
    .ev0_valid  (ev_valid[0]),
    .ev0_ready  (ev_ready[0]),
    .ev0_data   (ev_data[0]),
    .ev1_valid  (ev_valid[1]),
    .ev1_ready  (ev_ready[1]),
    .ev1_data   (ev_data[1]),
    .ev2_valid  (ev_valid[2]),
    .ev2_ready  (ev_ready[2]),
    .ev2_data   (ev_data[2]),
    .ev3_valid  (ev_valid[3]),
    .ev3_ready  (ev_ready[3]),
    .ev3_data   (ev_data[3]),
    .res_tvalid (res_tvalid),
    .res_tready (1'b1),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Port-B write strobes of the eight accumulator banks
  logic [7:0] accumulator_write;
  assign accumulator_write = {
    dut.u_partition3.u_accum1.b_men & dut.u_partition3.u_accum1.b_wen,
    dut.u_partition3.u_accum0.b_men & dut.u_partition3.u_accum0.b_wen,
    dut.u_partition2.u_accum1.b_men & dut.u_partition2.u_accum1.b_wen,
    dut.u_partition2.u_accum0.b_men & dut.u_partition2.u_accum0.b_wen,
    dut.u_partition1.u_accum1.b_men & dut.u_partition1.u_accum1.b_wen,
    dut.u_partition1.u_accum0.b_men & dut.u_partition1.u_accum0.b_wen,
    dut.u_partition0.u_accum1.b_men & dut.u_partition0.u_accum1.b_wen,
    dut.u_partition0.u_accum0.b_men & dut.u_partition0.u_accum0.b_wen
  };

  // Handshakes of events and the last write strobe after them
  longint handshake_cycle = -1;
  longint last_write_cycle = -1;
  int writes = 0;
  bit watching = 1'b0;

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (watching && ev_valid[s] && ev_ready[s] && ev_data[s][26:25] != 2'd0) begin
        handshake_cycle = cycle;
        last_write_cycle = -1;
        writes = 0;
      end
    end
    if (watching && accumulator_write != '0) begin
      last_write_cycle = cycle;
      writes += $countones(accumulator_write);
    end
  end

  // Words of one frame per stream, offered together
  logic [31:0] pending[4][$];

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (ev_valid[s] && ev_ready[s]) void'(pending[s].pop_front());
      if (!ev_valid[s] || ev_ready[s]) begin
        if (pending[s].size() != 0) begin
          ev_valid[s] <= 1'b1;
          ev_data[s] <= pending[s][0];
        end else begin
          ev_valid[s] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [31:0] word(int stamp, int pixel, int count, bit end_of_frame);
    return {4'd0, end_of_frame, 2'(count), 11'(pixel), 14'(stamp)};
  endfunction

  // Register transfer, driven and sampled on the falling edge of cfg_clk
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] read_value);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    read_value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge cfg_clk); while (reg_ack);
    if (waited >= 100) begin
      $display("LATENCY FAIL: no reg_ack for 0x%04h", address);
      $finish;
    end
  endtask

  // Offer one frame with at most one event, and wait until every word is taken
  task automatic offer_frame(input int stamp, input int stream, input int pixel);
    for (int s = 0; s < 4; s++) begin
      if (s == stream) pending[s].push_back(word(stamp, pixel, 3, 1'b1));
      else pending[s].push_back(word(stamp, 0, 0, 1'b1));
    end
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] value;
    int limit;
    int worst;
    int measured;
    int stamp;
    int pixel;
    int latency;
    int one_bank_worst;
    bit failed;

    if (!$value$plusargs("limit=%d", limit)) limit = 14;
    worst = 0;
    measured = 0;
    failed = 1'b0;

    // Reset after a few cycles of every clock, so that each synchronized reset falls
    #210.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100.0;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("latency: reset released");
    do begin
      repeat (50) @(posedge core_clk);
      register_access(1'b0, 16'h0010, '0, value);
    end while (!value[2] && cycle < 5000);
    if (!value[2]) begin
      $display("LATENCY FAIL: core not ready");
      $finish;
    end

    // Long period, so that no readout falls into the measurement, and open the input
    register_access(1'b1, 16'h0008, 32'd1000, value);
    register_access(1'b1, 16'h000C, 32'd1, value);
    $display("latency: input open");

    // One frame for the alignment to drop
    stamp = 100;
    offer_frame(stamp, 0, 0);
    stamp++;
    repeat (60) @(posedge core_clk);
    watching = 1'b1;

    // Five hits on one pixel of each partition, one event in flight at a time
    for (int partition = 0; partition < 4; partition++) begin
      pixel = 64 * (3 + partition) + 4 * (5 + partition) + partition;
      for (int hit = 0; hit < 5; hit++) begin
        offer_frame(stamp, (hit + partition) % 4, pixel);
        stamp++;
        repeat (60) @(posedge core_clk);
        if (hit == 0) begin
          if (writes != 0) $display("latency: pixel %0d first hit wrote %0d words", pixel, writes);
          continue;
        end
        if (last_write_cycle < 0) begin
          $display("latency: pixel %0d hit %0d with %0d entries gave no accumulator write", pixel, hit + 1, hit);
          failed = 1'b1;
          continue;
        end
        latency = int'(last_write_cycle - handshake_cycle);
        measured++;
        if (latency > worst) worst = latency;
        $display("latency: partition %0d pixel %0d, %0d history entries, %0d writes, last write %0d cycles after the handshake",
                 partition, pixel, hit, writes, latency);
      end
    end

    // Hits at frames 0, 3, 4, 7 and 8 on one pixel of each partition. The last event then
    // has lags 1, 4, 5 and 8, and its two newest entries fall in one bank.
    for (int partition = 0; partition < 4; partition++) begin
      pixel = 64 * (20 + partition) + 4 * (9 + partition) + partition;
      for (int frame = 0; frame <= 8; frame++) begin
        if (frame == 0 || frame == 3 || frame == 4 || frame == 7 || frame == 8) offer_frame(stamp, partition, pixel);
        else offer_frame(stamp, -1, 0);
        stamp++;
        repeat (60) @(posedge core_clk);
      end
      if (last_write_cycle < 0) begin
        $display("latency: pixel %0d gave no accumulator write for its lags 1, 4, 5 and 8", pixel);
        failed = 1'b1;
        continue;
      end
      latency = int'(last_write_cycle - handshake_cycle);
      measured++;
      if (latency > worst) worst = latency;
      $display("latency: partition %0d pixel %0d, lags 1, 4, 5 and 8, %0d writes, last write %0d cycles after the handshake",
               partition, pixel, writes, latency);
    end

    // Hits at frames 0, 1, 3, 6 and 7. The last event has lags 1, 4, 6 and 7, all in bank 0,
    // so its four updates queue for one bank. That is contention, so it is reported only.
    one_bank_worst = 0;
    for (int partition = 0; partition < 4; partition++) begin
      pixel = 64 * (26 + partition) + 4 * (2 + partition) + partition;
      for (int frame = 0; frame <= 7; frame++) begin
        if (frame == 0 || frame == 1 || frame == 3 || frame == 6 || frame == 7) offer_frame(stamp, partition, pixel);
        else offer_frame(stamp, -1, 0);
        stamp++;
        repeat (60) @(posedge core_clk);
      end
      if (last_write_cycle < 0) begin
        $display("latency: pixel %0d gave no accumulator write for its lags 1, 4, 6 and 7", pixel);
        failed = 1'b1;
        continue;
      end
      latency = int'(last_write_cycle - handshake_cycle);
      if (latency > one_bank_worst) one_bank_worst = latency;
      $display("latency: partition %0d pixel %0d, lags 1, 4, 6 and 7 in one bank, %0d writes, last write %0d cycles after the handshake",
               partition, pixel, writes, latency);
    end
    $display("FIGURE latency_one_bank_cycles %0d", one_bank_worst);

    $display("FIGURE latency_cycles %0d", worst);
    if (measured != 20) failed = 1'b1;
    if (failed || worst > limit) $display("LATENCY FAIL: %0d cycles over %0d events, limit %0d", worst, measured, limit);
    else $display("LATENCY PASS: %0d cycles over %0d events, limit %0d", worst, measured, limit);
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
