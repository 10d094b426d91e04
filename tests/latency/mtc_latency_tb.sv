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

  // Handshakes of events and the write strobes after them
  longint handshake_cycle = -1;
  longint last_write_cycle = -1;
  int writes = 0;
  bit watching = 1'b0;
  bit readout_seen = 1'b0;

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
    if (watching && res_tvalid) readout_seen = 1'b1;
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

  // Find the bank that an entry of this lag updates
  function automatic bit bank_of_lag(int lag);
    int offset;
    int level;
    int bin;
    offset = lag - 1;
    if (offset < 8) begin
      bin = offset;
    end else begin
      level = $clog2(offset + 1) - 3;
      bin = 4 * level + (offset >> level);
    end
    return bin[0] ^ bin[1] ^ bin[2];
  endfunction

  function automatic string list_text(int values[$]);
    string text;
    string separator;
    text = $sformatf("%0d", values[0]);
    for (int k = 1; k < values.size(); k++) begin
      separator = (k == values.size() - 1) ? " and " : ", ";
      text = {text, separator, $sformatf("%0d", values[k])};
    end
    return text;
  endfunction

  function automatic string entries_text(int lags[$], int banks[$]);
    if (lags.size() == 1) return $sformatf("lag %0d in bank %0d", lags[0], banks[0]);
    return {"lags ", list_text(lags), " in banks ", list_text(banks)};
  endfunction

  // Tally every event with an update
  int limit;
  int stamp;
  int measured = 0;
  int unmeasured = 0;
  int over_limit = 0;
  int worst = 0;
  int worst_one_bank = 0;
  int partition_worst[4] = '{0, 0, 0, 0};
  int partition_events[4] = '{0, 0, 0, 0};

  // Judge the last event, whose entries have these lags, newest first
  task automatic judge(input int partition, input int pixel, input int lags[$]);
    int banks[$];
    int latency;
    bit one_bank;
    string verdict;

    foreach (lags[k]) banks.push_back(int'(bank_of_lag(lags[k])));
    one_bank = lags.size() == 4;
    foreach (banks[k]) if (banks[k] != banks[0]) one_bank = 1'b0;

    if (handshake_cycle < 0 || last_write_cycle < 0 || writes != lags.size()) begin
      unmeasured++;
      $display("latency: partition %0d pixel %0d, %s, %0d writes of %0d, not measured",
               partition, pixel, entries_text(lags, banks), writes, lags.size());
      $fflush();
      return;
    end

    latency = int'(last_write_cycle - handshake_cycle);
    measured++;
    partition_events[partition]++;
    if (latency > worst) worst = latency;
    if (latency > partition_worst[partition]) partition_worst[partition] = latency;
    if (one_bank && latency > worst_one_bank) worst_one_bank = latency;
    verdict = "";
    if (latency > limit) begin
      over_limit++;
      verdict = ", over the limit";
    end
    $display("latency: partition %0d pixel %0d, %s, last write %0d cycles after the handshake%s",
             partition, pixel, entries_text(lags, banks), latency, verdict);
    $fflush();
  endtask

  // Hit one pixel so that its last event has entries of these lags, newest first, and judge every event with an update
  task automatic hit_pixel(input int partition, input int pixel, input int stream, input int lags[$]);
    int span;
    int hits[$];
    int entry_lags[$];
    bit hit;

    span = lags[lags.size() - 1];
    for (int frame = 0; frame <= span; frame++) begin
      hit = frame == span;
      foreach (lags[k]) if (frame == span - lags[k]) hit = 1'b1;

      // Offer the frame and let the block go quiet, so that every event is alone in flight
      handshake_cycle = -1;
      last_write_cycle = -1;
      writes = 0;
      offer_frame(stamp, hit ? (stream + hits.size()) % 4 : -1, pixel);
      stamp++;
      repeat (60) @(posedge core_clk);
      if (!hit) continue;

      // Take the lags of the history entries that this event finds
      entry_lags = {};
      for (int k = hits.size() - 1; k >= 0 && entry_lags.size() < 4; k--) entry_lags.push_back(frame - hits[k]);
      hits.push_back(frame);
      if (entry_lags.size() != 0) begin
        judge(partition, pixel, entry_lags);
      end else if (writes != 0 || handshake_cycle < 0) begin
        unmeasured++;
        $display("latency: partition %0d pixel %0d, first hit with %0d writes, not measured", partition, pixel, writes);
        $fflush();
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int lags[$];
    int lag;
    int pixel;
    int pixels_used;

    if (!$value$plusargs("limit=%d", limit)) limit = 14;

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
    register_access(1'b1, 16'h0008, 32'd4000, value);
    register_access(1'b1, 16'h000C, 32'd1, value);
    $display("latency: input open");

    // One frame for the alignment to drop
    stamp = 100;
    offer_frame(stamp, 0, 0);
    stamp++;
    repeat (60) @(posedge core_clk);
    watching = 1'b1;

    // Sweep every bank order of one to four entries at each partition, with the smallest lags
    // that give it. Among them are hits in five frames in a row, lags 1, 4, 5 and 8 (two newest
    // entries in bank 0) and lags 1, 4, 6 and 7 (all four in bank 0).
    for (int partition = 0; partition < 4; partition++) begin
      pixels_used = 0;
      for (int entries = 1; entries <= 4; entries++) begin
        for (int order = 0; order < (1 << entries); order++) begin
          lags = {};
          lag = 0;
          for (int k = 0; k < entries; k++) begin
            do lag++; while (lag <= 512 && bank_of_lag(lag) != order[k]);
            lags.push_back(lag);
          end
          if (lag > 512) begin
            unmeasured++;
            $display("latency: no lags up to 512 give bank order %0d of %0d entries", order, entries);
            continue;
          end
          pixel = 64 * (8 + pixels_used / 16) + 4 * (pixels_used % 16) + partition;
          hit_pixel(partition, pixel, pixels_used % 4, lags);
          pixels_used++;
        end
      end
      $display("latency: partition %0d, %0d events, worst %0d cycles", partition, partition_events[partition], partition_worst[partition]);
      $fflush();
    end

    // Report and judge
    if (readout_seen) $display("latency: a readout fell into the measurement");
    $display("FIGURE latency_one_bank_cycles %0d", worst_one_bank);
    $display("FIGURE latency_cycles %0d", worst);
    if (readout_seen || unmeasured != 0 || measured == 0 || over_limit != 0) begin
      $display("LATENCY FAIL: %0d of %0d events over %0d cycles, %0d not measured, worst %0d cycles",
               over_limit, measured, limit, unmeasured, worst);
    end else begin
      $display("LATENCY PASS: %0d cycles over %0d events, limit %0d", worst, measured, limit);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
