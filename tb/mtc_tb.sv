// Correlator top-level testbench

module mtc_tb;

  import mtc_tb_pkg::*;
  import mtc_tb_model_pkg::*;
  import mtc_tb_memory_fault_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  real core_period_ns = 7.30;
  real cfg_period_ns = 20.0;
  real tck_period_ns = 50.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // Stop tck low while tck_running is clear, as a JTAG adapter that idles in Run-Test/Idle
  // does. It resumes on its own grid.
  bit tck_running = 1'b1;

  initial begin
    #11.0;
    forever begin
      #(tck_period_ns / 2.0);
      if (tck || tck_running) tck = ~tck;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Ports of the design
  logic [STREAMS-1:0] ev_valid;
  logic [STREAMS-1:0] ev_ready;
  logic [STREAMS-1:0][31:0] ev_data;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic [15:0] scan_out;

  mtc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .tck        (tck),
    .trst_n     (trst_n),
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
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Bench components
  mtc_tb_stream #(.INDEX(0)) u_stream0 (.core_clk(core_clk), .cycle(cycle), .valid(ev_valid[0]), .data(ev_data[0]), .ready(ev_ready[0]));
  mtc_tb_stream #(.INDEX(1)) u_stream1 (.core_clk(core_clk), .cycle(cycle), .valid(ev_valid[1]), .data(ev_data[1]), .ready(ev_ready[1]));
  mtc_tb_stream #(.INDEX(2)) u_stream2 (.core_clk(core_clk), .cycle(cycle), .valid(ev_valid[2]), .data(ev_data[2]), .ready(ev_ready[2]));
  mtc_tb_stream #(.INDEX(3)) u_stream3 (.core_clk(core_clk), .cycle(cycle), .valid(ev_valid[3]), .data(ev_data[3]), .ready(ev_ready[3]));

  mtc_tb_scoreboard u_scoreboard (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast)
  );

  mtc_tb_reg_master regs (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  mtc_tb_tap tap (.tck(tck), .core_cycle(cycle), .tms(tms), .tdi(tdi), .tdo(tdo));

  // Mark a core reset in effect for the memory models, from its assertion to the second
  // core_clk edge after its release, as the design's reset synchronizer holds it
  logic [1:0] core_reset_stages = 2'b00;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_stages <= 2'b00;
    else core_reset_stages <= {core_reset_stages[0], 1'b1};
  end

  always @(core_reset_stages) mtc_tb_memory_fault_pkg::core_reset_active = core_reset_stages != 2'b11;

  // Acknowledge of a crossing access against the core reset
  realtime reg_ack_rise_ns = 0.0;
  bit ack_in_core_reset = 1'b0;

  always @(posedge reg_ack) begin
    reg_ack_rise_ns = $realtime;
    if (!core_rst_n) ack_in_core_reset = 1'b1;
  end

  // Openings of the input, seen as rises of evN_ready while no stream offers a word
  int ready_rises = 0;
  logic ready_before = 1'b0;

  always @(posedge core_clk) begin
    if (ev_ready[0] && !ready_before) ready_rises++;
    ready_before = ev_ready[0];
  end

  // Result stream back-pressure

  int ready_permille = 1000;

  // Hold on the next header beat: ready falls as the last beat of a packet is taken, or in a
  // cycle with no packet in progress and no beat offered, so that the next beat offered is a
  // header, and rises once that beat has waited the length
  localparam int HEADER_HOLD_IDLE = 0;
  localparam int HEADER_HOLD_ARMED = 1;
  localparam int HEADER_HOLD_ACTIVE = 2;
  int header_hold_state = HEADER_HOLD_IDLE;
  int header_hold_length = 0;
  int header_hold_cycles = 0;
  logic [63:0] header_hold_data = '0;

  bit stall_armed = 1'b0;
  int stall_length = 600;
  int stall_left = 0;
  bit stall_done = 1'b0;
  int stall_due_periods = 0;

  always @(posedge core_clk) begin
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) begin
        stall_done = 1'b1;
        stall_due_periods = u_scoreboard.model.expected.size();
      end
      res_tready <= 1'b0;
    end else if (stall_armed && res_tvalid && res_tready && u_scoreboard.beat_index_seen == FIRST_INTENSITY_BEAT - 1) begin
      stall_armed = 1'b0;
      stall_left = stall_length;
      res_tready <= 1'b0;
    end else if (header_hold_state == HEADER_HOLD_ARMED
                 && ((res_tvalid && res_tready && res_tlast) || (!res_tvalid && u_scoreboard.beat_index_seen == 0))) begin
      header_hold_state = HEADER_HOLD_ACTIVE;
      header_hold_cycles = 0;
      res_tready <= 1'b0;
    end else if (header_hold_state == HEADER_HOLD_ACTIVE) begin
      if (res_tvalid) begin
        if (u_scoreboard.beat_index_seen != 0) fail($sformatf("bench: the beat held for the header is beat %0d", u_scoreboard.beat_index_seen));
        if (header_hold_cycles == 0) header_hold_data = res_tdata;
        header_hold_cycles++;
      end
      if (header_hold_cycles >= header_hold_length) begin
        header_hold_state = HEADER_HOLD_IDLE;
        res_tready <= 1'b1;
      end else begin
        res_tready <= 1'b0;
      end
    end else begin
      res_tready <= $urandom_range(999) < ready_permille;
    end
  end

  // Traffic

  bit feeding = 1'b0;
  int feed_events = 64;
  int feed_pixels[$];

  function automatic int ends_accepted(int stream);
    case (stream)
      0: return u_stream0.end_cycles.size();
      1: return u_stream1.end_cycles.size();
      2: return u_stream2.end_cycles.size();
      default: return u_stream3.end_cycles.size();
    endcase
  endfunction

  function automatic longint end_cycle(int stream, int frame);
    case (stream)
      0: return u_stream0.end_cycles[frame];
      1: return u_stream1.end_cycles[frame];
      2: return u_stream2.end_cycles[frame];
      default: return u_stream3.end_cycles[frame];
    endcase
  endfunction

  // Hold every stream after the frame that the furthest one is in, or release them
  function automatic void set_pause(bit value);
    int frame;
    frame = -1;
    if (value) begin
      for (int s = 0; s < STREAMS; s++) if (ends_accepted(s) + 1 > frame) frame = ends_accepted(s) + 1;
    end
    u_stream0.stop_at_frame = frame;
    u_stream1.stop_at_frame = frame;
    u_stream2.stop_at_frame = frame;
    u_stream3.stop_at_frame = frame;
    u_scoreboard.inputs_held = value;
  endfunction

  function automatic void set_gaps(int permille);
    u_stream0.gap_permille = permille;
    u_stream1.gap_permille = permille;
    u_stream2.gap_permille = permille;
    u_stream3.gap_permille = permille;
  endfunction

  // Keep a few frames queued while feeding is on
  always @(posedge core_clk) begin
    int least;
    if (feeding) begin
      least = ends_accepted(0);
      for (int s = 1; s < STREAMS; s++) if (ends_accepted(s) < least) least = ends_accepted(s);
      if (traffic.next_frame - least < 4) begin
        if (feed_pixels.size() != 0) traffic.push_stacked_frame(feed_pixels);
        else traffic.push_random_frame(feed_events);
      end
    end
  end

  // Rate figures

  // Cycle at which every stream had handed over the end of a frame
  function automatic longint frame_done(int frame);
    longint latest;
    latest = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (frame >= ends_accepted(s)) begin
        fail($sformatf("bench: stream %0d has not handed over frame %0d for the rate", s, frame));
        return 0;
      end
      if (end_cycle(s, frame) > latest) latest = end_cycle(s, frame);
    end
    return latest;
  endfunction

  // Accepted events of all streams, in time order
  function automatic void event_times(output longint times[$]);
    times.delete();
    foreach (u_stream0.event_cycles[i]) times.push_back(u_stream0.event_cycles[i]);
    foreach (u_stream1.event_cycles[i]) times.push_back(u_stream1.event_cycles[i]);
    foreach (u_stream2.event_cycles[i]) times.push_back(u_stream2.event_cycles[i]);
    foreach (u_stream3.event_cycles[i]) times.push_back(u_stream3.event_cycles[i]);
    times.sort();
  endfunction

  // Events accepted per 1,000 cycles inside each period, from the end of its first
  // frame to the end of its last frame but one, so that no readout stall is counted
  function automatic longint rate_permille(int first_frame, int frames, int periods, output longint events, output longint cycles);
    longint times[$];
    longint from;
    longint to;
    int start;
    event_times(times);
    events = 0;
    cycles = 0;
    for (int p = 0; p < periods; p++) begin
      start = first_frame + p * frames;
      from = frame_done(start);
      to = frame_done(start + frames - 2);
      cycles += to - from;
      foreach (times[i]) if (times[i] > from && times[i] <= to) events++;
    end
    return cycles == 0 ? 0 : events * 1000 / cycles;
  endfunction

  // Cycles per event between two accepted events, counted over all streams
  function automatic longint event_span_centi(int first, int last);
    longint times[$];
    event_times(times);
    if (last >= times.size()) begin
      fail($sformatf("bench: only %0d events accepted, %0d needed for the rate", times.size(), last + 1));
      return 0;
    end
    return (times[last] - times[first]) * 100 / (last - first);
  endfunction

  // Least and greatest readout stall over the period ends that a frame followed
  function automatic void report_stall();
    int stalls[$];
    stalls = u_scoreboard.stall_cycles;
    if (stalls.size() == 0) begin
      fail("bench: no period end was followed by a frame, so no readout stall was measured");
      return;
    end
    stalls.sort();
    note($sformatf("packets of %0d to %0d beats, counted from res_tlast to res_tlast", u_scoreboard.packet_beats_min, u_scoreboard.packet_beats_max));
    $display("FIGURE packet_beats %0d", u_scoreboard.packet_beats_max);
    note($sformatf("readout stall at %0d period ends: %0d to %0d cycles, %0d period ends held for a commit",
                   stalls.size(), stalls[0], stalls[$], u_scoreboard.stall_held_periods));
    $display("FIGURE readout_stall_cycles_min %0d", stalls[0]);
    $display("FIGURE readout_stall_cycles_max %0d", stalls[$]);
  endfunction

  function automatic string centi(longint value);
    return $sformatf("%0d.%02d", value / 100, value % 100);
  endfunction

  // Common steps

  config_t staging;

  // Run every clock with the resets high first, so that each synchronized reset falls.
  // Flops on gated clocks take their reset value only on that edge in a two-state
  // simulation that starts from zero.
  task automatic start_up(input bit release_tap);
    repeat (4) @(posedge tck);
    #2.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    u_scoreboard.checking = 1'b1;
    regs.checking = 1'b1;
    #3.1 cfg_rst_n = 1'b1;
    #5.3 core_rst_n = 1'b1;
    if (release_tap) begin
      @(negedge tck);
      #7.0 trst_n = 1'b1;
      tap.checking = 1'b1;
    end
    staging = '0;
    staging.period = 16'd1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic read_status(output logic [31:0] value);
    regs.read(ADDR_STATUS, value);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 4000) begin
        fail($sformatf("STATUS core ready not set after %0d cycles (0x%08h)", cycle - start, status));
        return;
      end
    end while (!status[STATUS_READY]);
    note($sformatf("core ready after %0d cycles", cycle - start));
  endtask

  // Staging registers, with random data in the unused bits
  task automatic write_config(input config_t settings);
    regs.write(ADDR_CENTER_X, {20'($urandom), settings.center_x});
    regs.write(ADDR_CENTER_Y, {20'($urandom), settings.center_y});
    regs.write(ADDR_PERIOD, {16'($urandom), settings.period});
    for (int k = 0; k < THRESHOLDS; k++) regs.write(ADDR_THRESHOLD1 + 16'(4 * k), {8'($urandom), settings.threshold[k]});
    staging = settings;
  endtask

  task automatic expect_status(input logic [2:0] bits, input string when);
    logic [31:0] status;
    read_status(status);
    if (status !== {29'd0, bits}) fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", status, when, {29'd0, bits}));
  endtask

  // First commit after reset or BIST: loads the staging set and opens the input
  task automatic open_input();
    u_scoreboard.model.open(staging);
    regs.write(ADDR_CONTROL, 32'd1);
    expect_status(3'b110, "after the opening commit");
  endtask

  // Commit while running; first and last bound the period the staging set applies from
  task automatic commit(output int first, output int last);
    int serial;
    first = u_scoreboard.packets_started + 1;
    regs.write(ADDR_CONTROL, 32'd1);
    last = u_scoreboard.model.period_index + 1;
    serial = u_scoreboard.model.commit(staging, first, last);
    if (first == last) note($sformatf("commit %0d applies from period %0d", serial, first));
    else note($sformatf("commit %0d applies from period %0d or %0d", serial, first, last));
  endtask

  // Commit that must apply from exactly the period after the next marker
  task automatic commit_decided();
    int first;
    int last;
    commit(first, last);
    if (first != last) fail($sformatf("bench: commit meant to be decided may apply from period %0d to %0d", first, last));
  endtask

  // Hold the inputs at the next frame end, and wait until they are idle and every closed period
  // has begun its packet
  task automatic settle_inputs();
    longint start;
    start = cycle;
    set_pause(1'b1);
    while (ev_valid != '0 || ends_accepted(0) < u_stream0.stop_at_frame || ends_accepted(1) < u_stream0.stop_at_frame
           || ends_accepted(2) < u_stream0.stop_at_frame || ends_accepted(3) < u_stream0.stop_at_frame
           || u_scoreboard.packets_started != u_scoreboard.model.period_index) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("inputs did not settle for a commit: valid 0b%04b, %0d packets started, %0d periods closed, %0d frames into the open one, words unmerged %0d/%0d/%0d/%0d",
                       ev_valid, u_scoreboard.packets_started, u_scoreboard.model.period_index, u_scoreboard.model.frames_in_period,
                       u_scoreboard.model.words[0].size(), u_scoreboard.model.words[1].size(), u_scoreboard.model.words[2].size(), u_scoreboard.model.words[3].size()));
        break;
      end
    end
  endtask

  // Commit with the inputs held at a frame end and every closed period in readout
  task automatic commit_quiet();
    settle_inputs();
    commit_decided();
    set_pause(1'b0);
  endtask

  // Hold the inputs at a frame end inside a period, or at a period end once the packet of the
  // closed period has begun, which shows that its marker has passed
  task automatic hold_inputs_at(input bit period_end);
    int target;
    longint start;
    start = cycle;
    forever begin
      settle_inputs();
      if ((u_scoreboard.model.frames_in_period == 0) == period_end) return;

      // Let one more frame in
      target = ends_accepted(0) + 1;
      set_pause(1'b0);
      while (ends_accepted(0) < target || ends_accepted(1) < target || ends_accepted(2) < target || ends_accepted(3) < target) begin
        @(posedge core_clk);
        if (cycle - start > 20000) begin
          fail($sformatf("bench: no %s reached to hold the inputs at", period_end ? "period end" : "frame end inside a period"));
          return;
        end
      end
    end
  endtask

  // Header of a received packet, by period index
  function automatic void expect_header(input int index, input int period_number, input int set_number, input string when);
    if (!u_scoreboard.header_period.exists(index)) begin
      fail($sformatf("no header received for period %0d %s", index, when));
    end else if (u_scoreboard.header_period[index] != period_number || u_scoreboard.header_set[index] != set_number) begin
      fail($sformatf("period %0d header %s: period number %0d, set number %0d, expected %0d and %0d", index, when,
                     u_scoreboard.header_period[index], u_scoreboard.header_set[index], period_number, set_number));
    end else begin
      note($sformatf("period %0d header %s: period number %0d, set number %0d", index, when, period_number, set_number));
    end
  endfunction

  // Wait until the header of a period has been received
  task automatic wait_header(input int index, input int limit_cycles);
    longint start;
    start = cycle;
    while (!u_scoreboard.header_period.exists(index)) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("no header of period %0d after %0d cycles", index, limit_cycles));
        return;
      end
    end
  endtask

  // Hold ready low on the next header beat for a number of cycles
  task automatic hold_header(input int length);
    longint start;
    start = cycle;
    header_hold_length = length;
    header_hold_state = HEADER_HOLD_ARMED;
    while (header_hold_state != HEADER_HOLD_IDLE) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("bench: no header beat held for %0d cycles", length));
        header_hold_state = HEADER_HOLD_IDLE;
        return;
      end
    end
    note($sformatf("header 0x%016h held for %0d cycles with res_tvalid high", header_hold_data, header_hold_cycles));
  endtask

  // Wait until the checker has seen count more packets
  task automatic wait_packets(input int count, input int limit_cycles);
    int target;
    longint start;
    target = u_scoreboard.packets_checked + count;
    start = cycle;
    while (u_scoreboard.packets_checked < target) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d of %0d packets after %0d cycles", u_scoreboard.packets_checked - (target - count), count, limit_cycles));
        return;
      end
    end
  endtask

  // Wait for the streams to empty and every closed period to be read out
  task automatic drain(input int limit_cycles);
    longint start;
    start = cycle;
    while (!traffic.empty() || ev_valid != '0 || u_scoreboard.packets_due() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("not drained after %0d cycles: words left %0d/%0d/%0d/%0d, packets due %0d", limit_cycles,
                       traffic.words[0].size(), traffic.words[1].size(), traffic.words[2].size(), traffic.words[3].size(), u_scoreboard.packets_due()));
        return;
      end
    end
  endtask

  // Wait until the model is inside a frame of the open period
  task automatic wait_frame_of_period(input int frame, input int limit_cycles);
    longint start;
    start = cycle;
    while (u_scoreboard.model.frames_in_period != frame || u_scoreboard.packets_started != u_scoreboard.model.period_index) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("bench: frame %0d of a period not reached", frame));
        return;
      end
    end
  endtask

  task automatic expect_packets(input int count);
    if (u_scoreboard.packets_checked < count)
      fail($sformatf("%0d packets checked, at least %0d expected", u_scoreboard.packets_checked, count));
  endtask

  // Read BIST_STATUS until done; the instruction must be BIST_STATUS
  task automatic poll_bist(input longint start, output logic [255:0] captured);
    captured = '0;
    while (captured[0] !== 1'b1) begin
      tap.shift_dr(BIST_STATUS_LENGTH, '0, captured);
      if (tap.capture_cycle - start > 60000) begin
        fail("BIST not done after 60,000 core cycles");
        return;
      end
    end
    note($sformatf("BIST done after %0d core cycles", tap.capture_cycle - start));
  endtask

  // Stuck cells of +memory_fault, by macro number
  function automatic void read_stuck_cells(output stuck_cell_t cells[$]);
    string setting;
    string entries[$];
    string fields[$];
    stuck_cell_t item;
    cells.delete();
    if (!$value$plusargs("memory_fault=%s", setting)) return;
    split(setting, ",", entries);
    foreach (entries[i]) begin
      split(entries[i], ":", fields);
      if (fields.size() < 3 || fields.size() > 4 || !is_number(fields[1]) || !is_number(fields[2])) begin
        fail($sformatf("bench: cannot read the fault '%s'", entries[i]));
        continue;
      end
      item.macro = -1;
      for (int m = 0; m < MACROS; m++) begin
        if (plain_path(fields[0]) == plain_path(macro_name(m))) item.macro = m;
      end
      if (item.macro < 0) begin
        fail($sformatf("bench: the fault '%s' names none of the 18 macros", entries[i]));
        continue;
      end
      item.address = fields[1].atoi();
      item.bit_index = fields[2].atoi();
      item.value = fields.size() == 4 && fields[3] == "1";
      if (item.address >= MACRO_WORDS || item.bit_index >= macro_width(item.macro))
        fail($sformatf("bench: the fault '%s' lies outside its macro", entries[i]));
      cells.push_back(item);
    end
  endfunction

  // Compare BIST_STATUS with the March C- outcome of the stuck cells
  function automatic void check_bist_status(input logic [255:0] captured, input stuck_cell_t cells[$]);
    int address;
    bit failed;
    bit any;
    any = 1'b0;
    if (captured[0] !== 1'b1) fail("BIST_STATUS done is 0");
    for (int m = 0; m < MACROS; m++) begin
      address = first_failing_address(m, cells);
      failed = address >= 0;
      any |= failed;
      if (captured[2 + 9 * m] !== failed)
        fail($sformatf("BIST macro %0d (%s) fail flag %0b, expected %0b", m, macro_name(m), captured[2 + 9 * m], failed));
      else if (captured[3 + 9 * m +: 8] !== (failed ? 8'(address) : 8'd0))
        fail($sformatf("BIST macro %0d (%s) first failing address %0d, expected %0d", m, macro_name(m), captured[3 + 9 * m +: 8], failed ? address : 0));
      else if (failed)
        note($sformatf("BIST macro %0d (%s) failed first at address %0d", m, macro_name(m), address));
    end
    if (captured[1] !== !any) fail($sformatf("BIST_STATUS pass is %0b with %0d stuck cells", captured[1], cells.size()));
    if (captured[255:BIST_STATUS_LENGTH] != '0) fail("bench: status scan too long");
  endfunction

  // Tests

  // Sustained traffic on evenly spread pixels
  task automatic test_workload();
    localparam int FRAMES = 8;
    localparam int PERIODS = 5;
    config_t settings;
    longint events;
    longint cycles;
    longint rate;
    settings = settings_c::standard(FRAMES);
    start_up(1'b0);
    wait_ready();
    write_config(settings);
    for (int f = 0; f < 1 + FRAMES * PERIODS; f++) traffic.push_random_frame(128);
    u_scoreboard.watching_stall = 1'b1;
    open_input();
    drain(40000);
    expect_packets(PERIODS);
    rate = rate_permille(1, FRAMES, PERIODS, events, cycles);
    note($sformatf("%0d events in %0d cycles between period ends", events, cycles));
    $display("FIGURE event_rate_permille %0d", rate);
    report_stall();
    if (u_scoreboard.hold_judged < PERIODS)
      fail($sformatf("bench: the input hold was judged at %0d of %0d period ends", u_scoreboard.hold_judged, PERIODS));
  endtask

  // Every event to one partition, distinct pixels each hit in every frame
  task automatic test_partition();
    localparam int FRAMES = 12;
    localparam int PIXELS_USED = 128;
    config_t settings;
    int pixels[$];
    longint span;
    settings = settings_c::standard(FRAMES);
    for (int i = 0; i < PIXELS_USED; i++) pixels.push_back(4 * i + 1);
    start_up(1'b0);
    wait_ready();
    write_config(settings);
    for (int f = 0; f < 1 + FRAMES; f++) traffic.push_pixel_frame(pixels);
    open_input();
    drain(40000);
    expect_packets(1);
    span = event_span_centi(PIXELS_USED * 6, PIXELS_USED * 12);
    note($sformatf("partition 1 alone: %s cycles per event over frames 6 to 11", centi(span)));
    $display("FIGURE partition_cycles_per_event %s", centi(span));
  endtask

  // A run of events on one pixel, from all four streams in consecutive frames
  task automatic test_hot();
    localparam int FRAMES = 64;
    localparam int HOT_PIXEL = 1001;
    localparam int SINGLE_BASE = 1000;
    localparam int SINGLE_FRAMES = 64;
    config_t settings;
    longint span;
    longint single;
    int first_single;
    event_t events[$];
    event_t item;
    int nearby[$];
    nearby = '{-8, -4, 0, 4, 8, 16};
    settings = settings_c::standard(FRAMES);
    start_up(1'b0);
    wait_ready();
    write_config(settings);
    for (int f = 0; f < 1 + FRAMES; f++) traffic.push_hot_frame(HOT_PIXEL);

    // A second period of nearby pixels on both memories of the partition, in short frames
    // that keep the scrub busy, so that a pixel comes back after a few other events while
    // its last write may still be waiting
    for (int f = 0; f < FRAMES; f++) begin
      events.delete();
      foreach (nearby[i]) begin
        if ($urandom_range(99) < (f < FRAMES / 2 ? 60 : 25)) begin
          item.stream = $urandom_range(STREAMS - 1);
          item.pixel = HOT_PIXEL + nearby[i];
          item.count = $urandom_range(3, 1);
          events.push_back(item);
          if ($urandom_range(99) < 30) begin
            item.stream = (item.stream + 1 + $urandom_range(STREAMS - 2)) % STREAMS;
            item.count = $urandom_range(3, 1);
            events.push_back(item);
          end
        end
      end
      traffic.push_frame(events);
    end

    // Eight periods of one pixel each, one in each memory of each partition, hit once per
    // frame. A scrub pair then comes between every two events, so the next event must take
    // its word from the last-write register.
    first_single = 0;
    foreach (traffic.frame_events[f]) first_single += traffic.frame_events[f];
    for (int run = 0; run < 8; run++) begin
      for (int f = 0; f < SINGLE_FRAMES; f++) begin
        events.delete();
        item.stream = f % STREAMS;
        item.pixel = SINGLE_BASE + run;
        item.count = $urandom_range(3, 1);
        events.push_back(item);
        traffic.push_frame(events);
      end
    end

    open_input();
    drain(40000);
    expect_packets(10);
    span = event_span_centi(4 * 9, 4 * 57);
    note($sformatf("hot pixel: %s cycles per event over frames 9 to 56", centi(span)));
    $display("FIGURE hot_pixel_cycles_per_event %s", centi(span));

    // Hold every single-pixel run to the hot-pixel limit, once its partition's buffer is full
    for (int run = 0; run < 8; run++) begin
      single = event_span_centi(first_single + run * SINGLE_FRAMES + 16, first_single + run * SINGLE_FRAMES + SINGLE_FRAMES - 2);
      note($sformatf("pixel %0d once per frame: %s cycles per event", SINGLE_BASE + run, centi(single)));
      if (single > 400) fail($sformatf("pixel %0d once per frame takes %s cycles per event, limit 4.00", SINGLE_BASE + run, centi(single)));
    end
  endtask

  // TAP instructions, memory BIST, and a checked period after it
  task automatic test_bist();
    localparam int FRAMES = 6;
    config_t settings;
    logic [255:0] captured;
    logic [255:0] pattern;
    logic [3:0] ir;
    logic [31:0] status;
    longint start;
    longint bist_cycles;
    bit done;
    bit second_start;
    logic [255:0] walk_tms;
    logic [255:0] walk_tdi;
    logic [255:0] expected_tdo;
    int walk_bits[$];

    // TMS high at these edges: Select-DR, Exit1-DR at once, Exit2-DR, Exit1-DR after 12 bits,
    // Exit2-DR, Exit1-DR after 20 bits, Exit2-DR and Update-DR
    walk_bits = '{0, 2, 5, 18, 20, 41, 43, 44};

    start_up(1'b1);
    wait_ready();

    // Identification, then every instruction and two unused codes, each register's length and
    // capture value, with a 1 at Update-DR except for BIST_CTRL
    tap.idle(2);
    tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after reset reads 0x%08h", captured[31:0]));
    tap.check_data_register(IR_IDCODE, "IDCODE", 32, 256'(IDCODE_VALUE), 1'b1);
    tap.check_data_register(IR_BYPASS, "BYPASS", 1, '0, 1'b1);
    tap.check_data_register(4'b0110, "unused code", 1, '0, 1'b1);
    tap.check_data_register(4'b0000, "unused code", 1, '0, 1'b1);
    tap.check_data_register(IR_BIST_STATUS, "BIST_STATUS", BIST_STATUS_LENGTH, '0, 1'b1);
    tap.check_data_register(IR_BIST_CTRL, "BIST_CTRL", 1, '0, 1'b0);
    wait_cycles(64);
    expect_status(3'b100, "after scans that must not start BIST");

    // Load IDCODE over BYPASS through Exit1-IR, Pause-IR and Exit2-IR, shifting after a pause
    tap.check_ir_capture(IR_BYPASS);
    walk_tms = 256'b0110_1000_0100_1011;
    walk_tdi = '0;
    walk_tdi[11:8] = IR_IDCODE;
    expected_tdo = '0;
    expected_tdo[11:8] = IR_CAPTURE;
    tap.walk(16, walk_tms, walk_tdi, captured);
    if (captured[15:0] !== expected_tdo[15:0]) fail($sformatf("instruction scan with pauses: tdo 0b%016b, expected 0b%016b", captured[15:0], expected_tdo[15:0]));

    // Read IDCODE in two parts with a pause between, leaving through Pause-DR and Exit2-DR
    walk_tms = '0;
    foreach (walk_bits[i]) walk_tms[walk_bits[i]] = 1'b1;
    expected_tdo = '0;
    expected_tdo[18:7] = IDCODE_VALUE[11:0];
    expected_tdo[41:22] = IDCODE_VALUE[31:12];
    tap.walk(46, walk_tms, '0, captured);
    if (captured[45:0] !== expected_tdo[45:0]) fail($sformatf("IDCODE scan with pauses: tdo 0x%012h, expected 0x%012h", captured[45:0], expected_tdo[45:0]));

    // Status before any run
    tap.check_ir_capture(IR_BIST_STATUS);
    tap.shift_dr(BIST_STATUS_LENGTH, '0, captured);
    if (captured[BIST_STATUS_LENGTH-1:0] != '0) fail($sformatf("BIST_STATUS before the first run reads 0x%0h", captured[BIST_STATUS_LENGTH-1:0]));

    // One period of traffic, then a commit left pending with the input idle
    settings = settings_c::random(FRAMES);
    write_config(settings);
    for (int f = 0; f < 1 + FRAMES; f++) traffic.push_random_frame(64);
    open_input();
    drain(20000);
    expect_packets(1);
    write_config(settings_c::random(FRAMES));
    commit_decided();
    expect_status(3'b111, "with a commit pending before BIST");

    // Start the run with the input idle
    tap.check_ir_capture(IR_BIST_CTRL);
    tap.shift_dr(1, 256'd1, captured);
    start = tap.update_cycle;
    u_scoreboard.lose_all();
    if (captured[0] !== 1'b0) fail("BIST_CTRL Capture-DR did not load 0");
    note("BIST run started");

    // Mark the run's window for the power run
    $display("FIGURE bist_start_ns %0d", longint'($realtime));

    // Let the start cross into the core, then expect core ready low and a commit ignored
    wait_cycles(64);
    expect_status(3'b000, "during BIST");
    regs.write(ADDR_CONTROL, 32'd1);

    // Streams offer words that the closed input must not take
    settings = settings_c::standard(FRAMES);
    for (int f = 0; f < 1 + FRAMES; f++) traffic.push_random_frame(64);

    // Reset the TAP during the run; the run must go on
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    @(negedge tck);
    #5.0 trst_n = 1'b1;
    tap.idle(3);

    tap.shift_ir(IR_BIST_STATUS, ir);

    // Poll until done. Halfway through the run a second start comes, which the active run
    // must drop, so done must still come one status scan after the controller's 10,259 cycles.
    done = 1'b0;
    second_start = 1'b0;
    while (!done) begin
      if (!second_start && tap.capture_cycle - start > 4000) begin
        second_start = 1'b1;
        tap.check_ir_capture(IR_BIST_CTRL);
        tap.shift_dr(1, 256'd1, captured);
        tap.check_ir_capture(IR_BIST_STATUS);
      end
      tap.shift_dr(BIST_STATUS_LENGTH, '0, captured);
      done = captured[0];
      if (tap.capture_cycle - start > 60000) begin
        fail("BIST not done after 60,000 core cycles");
        break;
      end
    end
    bist_cycles = tap.capture_cycle - start;
    note($sformatf("BIST done after %0d core cycles", bist_cycles));
    if (bist_cycles > BIST_RUN_CYCLES + BIST_POLL_CYCLES)
      fail($sformatf("BIST done after %0d core cycles, more than %0d and a status scan; the second start must not restart the run",
                     bist_cycles, BIST_RUN_CYCLES));
    $display("FIGURE bist_cycles %0d", bist_cycles);
    $display("FIGURE bist_done_ns %0d", longint'($realtime));
    if (done) begin
      if (captured[1] !== 1'b1) fail("BIST pass bit is 0");
      for (int m = 0; m < MACROS; m++) begin
        if (captured[2 + 9 * m] !== 1'b0) fail($sformatf("BIST macro %0d failed at address %0d", m, captured[3 + 9 * m +: 8]));
        else if (captured[3 + 9 * m +: 8] !== 8'd0) fail($sformatf("BIST macro %0d passed with failing address %0d", m, captured[3 + 9 * m +: 8]));
      end
      if (captured[255:BIST_STATUS_LENGTH] != '0) fail("bench: status scan too long");
    end

    // Registers after the run: BIST_CTRL shifting 0 starts nothing, BIST_STATUS keeps done and pass
    tap.check_data_register(IR_BIST_CTRL, "BIST_CTRL", 1, '0, 1'b0);
    tap.check_data_register(IR_BIST_STATUS, "BIST_STATUS", BIST_STATUS_LENGTH, 256'b11, 1'b1);

    // Memories cleared, the pending commit lost, and the input still closed after the commit during the run
    wait_ready();
    expect_status(3'b100, "after BIST");
    wait_cycles(100);

    // One checked period
    write_config(settings);
    open_input();
    drain(40000);
    expect_packets(2);

    // Results stay readable
    tap.shift_dr(BIST_STATUS_LENGTH, '0, captured);
    if (captured[1:0] !== 2'b11) fail($sformatf("BIST_STATUS after traffic reads done %0b pass %0b", captured[0], captured[1]));
  endtask

  // Stuck cells in the memory models, then a clean BIST run started in mid-traffic
  task automatic test_bist_fault();
    localparam int FRAMES = 6;
    localparam int PIXELS_EACH = 16;
    stuck_cell_t cells[$];
    stuck_cell_t none[$];
    logic [255:0] captured;
    logic [31:0] status;
    config_t settings;
    bit used[PIXELS];
    int base;
    int runs;
    int target;
    int first;
    int last;
    longint start;

    read_stuck_cells(cells);
    if (cells.size() == 0) fail("bench: +memory_fault gives no stuck cell");
    if (!$value$plusargs("memory_fault_runs=%d", runs) || runs != 1)
      fail("bench: the run needs +memory_fault_runs=1, so that the traffic and the second run see whole memories");

    start_up(1'b1);
    wait_ready();
    tap.idle(2);

    // First run, with the input idle
    tap.check_ir_capture(IR_BIST_CTRL);
    tap.shift_dr(1, 256'd1, captured);
    start = tap.update_cycle;
    u_scoreboard.lose_all();
    note($sformatf("BIST run with %0d stuck cells started", cells.size()));
    tap.check_ir_capture(IR_BIST_STATUS);
    poll_bist(start, captured);
    check_bist_status(captured, cells);
    wait_ready();
    expect_status(3'b100, "after the run with stuck cells");

    // Pixels of partitions 0 and 1, each in all four streams, so that both partitions
    // fall behind the input and hold events in their buffers
    for (int p = 0; p < PIXELS; p++) used[p] = 1'b0;
    for (int i = 0; i < PIXELS_EACH; i++) begin
      do base = 4 * $urandom_range(PIXELS / 4 - 1); while (used[base]);
      used[base] = 1'b1;
      feed_pixels.push_back(base);
      feed_pixels.push_back(base + 1);
    end
    feed_pixels.sort();
    settings = settings_c::random(FRAMES);
    write_config(settings);
    feeding = 1'b1;
    open_input();
    wait_packets(1, 20000);

    // Second run, in mid-period with events in flight and offered throughout
    tap.check_ir_capture(IR_BIST_CTRL);
    wait_frame_of_period(FRAMES / 2, 6000);
    tap.shift_dr(1, 256'd1, captured);
    start = tap.update_cycle;
    u_scoreboard.lose_all();
    u_scoreboard.dropping = 1'b1;
    note("BIST run started in mid-traffic");

    // Until STATUS shows the run, words may still pass into traffic that the run loses
    do begin
      read_status(status);
      if (cycle - start > 2000) begin
        fail($sformatf("STATUS still 0x%08h %0d cycles after the BIST start", status, cycle - start));
        break;
      end
    end while (status[STATUS_READY]);
    u_scoreboard.dropping = 1'b0;
    if (status !== 32'd0) fail($sformatf("STATUS 0x%08h during BIST, expected 0", status));
    note($sformatf("run active after %0d cycles", cycle - start));

    // Records cleared as the run starts, and no failure with whole memories
    tap.check_ir_capture(IR_BIST_STATUS);
    poll_bist(start, captured);
    check_bist_status(captured, none);
    wait_ready();
    expect_status(3'b100, "after the run in mid-traffic");

    // The same staging set restarts the block
    open_input();
    wait_packets(2, 20000);

    // Third run, while a commit applied at a marker waits for its readout. The sink holds off
    // the packet before it, so that readout cannot start, and the run must drop both.
    settings = settings_c::random(FRAMES);
    write_config(settings);
    wait_frame_of_period(1, 6000);
    start = cycle;
    while (u_scoreboard.packets_due() != 0 && cycle - start < 20000) @(posedge core_clk);
    ready_permille = 0;
    target = u_scoreboard.model.period_index + 1;
    while (!(u_scoreboard.model.period_index == target && u_scoreboard.model.frames_in_period >= 1) && cycle - start < 20000)
      @(posedge core_clk);
    commit(first, last);
    target++;
    while (u_scoreboard.model.period_index < target && cycle - start < 20000) @(posedge core_clk);
    wait_cycles(200);
    if (u_scoreboard.packets_due() != 2)
      fail($sformatf("bench: %0d packets due before the third run, expected the held one and the waiting one", u_scoreboard.packets_due()));
    tap.check_ir_capture(IR_BIST_CTRL);
    tap.shift_dr(1, 256'd1, captured);
    start = tap.update_cycle;
    u_scoreboard.lose_all();
    u_scoreboard.dropping = 1'b1;
    note("BIST run started with a committed set waiting for its readout");
    do begin
      read_status(status);
      if (cycle - start > 2000) begin
        fail($sformatf("STATUS still 0x%08h %0d cycles after the BIST start", status, cycle - start));
        break;
      end
    end while (status[STATUS_READY]);
    u_scoreboard.dropping = 1'b0;
    tap.check_ir_capture(IR_BIST_STATUS);
    poll_bist(start, captured);
    check_bist_status(captured, none);
    ready_permille = 1000;
    wait_ready();
    expect_status(3'b100, "after the run that met a waiting readout");
    open_input();
    wait_packets(2, 20000);
    feeding = 1'b0;
    drain(20000);
  endtask

  // Core resets against the crossings

  // Longest wait for a CONTROL write or STATUS read that a core reset of up to 300 core
  // cycles holds off, in cfg_clk cycles
  localparam int HELD_ACK_CYCLES = 160;

  // Hold core_rst_n low for a number of core cycles, from and to a random phase of core_clk
  task automatic core_reset(input int hold, output longint release_cycle);
    @(posedge core_clk);
    #(core_period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b0;
    u_scoreboard.lose_all();
    wait_cycles(hold);
    #(core_period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Poll STATUS until core ready; gives the core cycles since a start, or -1 past the limit
  task automatic cycles_to_ready(input longint from, input int limit, output int cycles);
    logic [31:0] status;
    cycles = -1;
    do begin
      read_status(status);
      if (cycle - from > limit) return;
    end while (!status[STATUS_READY]);
    cycles = int'(cycle - from);
  endtask

  // Judge the acknowledge of an access that a core reset met. It must not rise while
  // core_rst_n is low nor before the port's synchronizer has seen the release, and must
  // come within the crossing's bound plus that synchronizer. An empty string passes.
  function automatic string held_ack_fault(input bit completed, input realtime release_ns);
    realtime delay;
    delay = reg_ack_rise_ns - release_ns;
    if (!completed) return "the access did not complete";
    if (ack_in_core_reset) return $sformatf("reg_ack rose at %0t, while core_rst_n was low", reg_ack_rise_ns);
    if (delay <= cfg_period_ns) return $sformatf("reg_ack rose %0.1f ns after the release, before the port's synchronizer had seen it", delay);
    if (delay > (ACK_CORE_CYCLES + 2) * cfg_period_ns)
      return $sformatf("reg_ack rose %0.1f ns after the release, later than %0d cfg_clk cycles", delay, ACK_CORE_CYCLES + 2);
    return "";
  endfunction

  // Issue a CONTROL write or STATUS read while core_rst_n is low, and release the reset
  // 20 to 300 core cycles after reg_req rises
  task automatic access_in_core_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                      output logic [31:0] read_value, output bit completed, output realtime release_ns);
    int hold;
    hold = $urandom_range(300, 20);
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    u_scoreboard.lose_all();
    wait_cycles(2);
    ack_in_core_reset = 1'b0;
    fork
      regs.transfer(write, address, data, HELD_ACK_CYCLES, read_value, completed);
      begin
        wait (reg_req);
        wait_cycles(hold);
        #(core_period_ns * 0.52);
        core_rst_n = 1'b1;
        release_ns = $realtime;
      end
    join
  endtask

  // A BIST start still requested when tck stops in Run-Test/Idle. The core runs it once, and
  // core resets with tck still stopped give only the clear and lose the results.
  task automatic bist_start_with_tck_stopped();
    localparam int RESETS = 4;
    logic [255:0] captured;
    longint start;
    longint release_cycle;
    int edges;
    int hold;
    int cycles;
    int restarts;
    string gaps;

    // Start a run and stop tck two or three rising edges later, while the request is still high
    tap.check_ir_capture(IR_BIST_CTRL);
    tap.shift_dr(1, 256'd1, captured);
    start = tap.update_cycle;
    u_scoreboard.lose_all();
    edges = $urandom_range(3, 2);
    repeat (edges) @(posedge tck);
    tck_running = 1'b0;
    note($sformatf("BIST started, tck stopped in Run-Test/Idle %0d rising edges after Update-DR", edges));

    // Wait for the run and its clear
    cycles_to_ready(start, BIST_RUN_CYCLES + 2 * READY_AFTER_RESET_CYCLES, cycles);
    if (cycles < 0) fail("core ready not back after the BIST run started with tck stopped");
    else if (cycles < BIST_RUN_CYCLES) fail($sformatf("core ready %0d cycles after a BIST start with tck stopped, so no run took place", cycles));
    else note($sformatf("BIST run with tck stopped: core ready again %0d cycles after Update-DR", cycles));

    // Reset the core several times with tck still stopped
    restarts = 0;
    gaps = "";
    for (int i = 0; i < RESETS; i++) begin
      hold = $urandom_range(300, 4);
      core_reset(hold, release_cycle);
      cycles_to_ready(release_cycle, BIST_RUN_CYCLES + 2 * READY_AFTER_RESET_CYCLES, cycles);
      note($sformatf("core reset of %0d cycles with tck stopped: core ready %0d cycles after the release", hold, cycles));
      if (cycles < 0 || cycles > READY_AFTER_RESET_CYCLES) restarts++;
      gaps = {gaps, $sformatf(" %0d", cycles)};
    end
    if (restarts != 0)
      fail($sformatf("%0d of %0d core resets with tck stopped started the BIST run again: core ready after%s cycles, limit %0d",
                     restarts, RESETS, gaps, READY_AFTER_RESET_CYCLES));
    expect_status(3'b100, "after the core resets with tck stopped");

    // Resume tck; the resets lost both the run and the start
    tck_running = 1'b1;
    tap.idle(4);
    tap.check_ir_capture(IR_BIST_STATUS);
    tap.shift_dr(BIST_STATUS_LENGTH, '0, captured);
    if (captured[BIST_STATUS_LENGTH-1:0] != '0)
      fail($sformatf("BIST_STATUS reads done %0b pass %0b after core resets with tck stopped, expected all zero", captured[0], captured[1]));
    wait_cycles(200);
    expect_status(3'b100, "after tck resumed");
    note("BIST start with tck stopped done");
  endtask

  // BIST starts that a core reset of 4 cycles cuts 10 to 24 core cycles after the falling
  // tck edge in Update-DR. The release must give only the clear, never a run.
  task automatic bist_starts_cut_by_core_reset();
    localparam int ATTEMPTS = 100;
    logic [255:0] captured;
    longint release_cycle;
    real after_update;
    int cycles;
    int restarts;
    int slowest;

    restarts = 0;
    slowest = 0;
    tap.check_ir_capture(IR_BIST_CTRL);
    for (int i = 0; i < ATTEMPTS; i++) begin
      tap.shift_dr(1, 256'd1, captured);

      // The scan returns at the rising edge that leaves Update-DR, half a tck period after its falling edge
      after_update = $urandom_range(2400, 1000) / 100.0;
      #(after_update * core_period_ns - tck_period_ns / 2.0);
      core_rst_n = 1'b0;
      u_scoreboard.lose_all();
      #(4.0 * core_period_ns);
      core_rst_n = 1'b1;
      release_cycle = cycle;

      cycles_to_ready(release_cycle, BIST_RUN_CYCLES + 2 * READY_AFTER_RESET_CYCLES, cycles);
      if (cycles < 0 || cycles > READY_AFTER_RESET_CYCLES) begin
        restarts++;
        note($sformatf("start %0d, core reset %0.2f core cycles after Update-DR: core ready %0d cycles after the release", i, after_update, cycles));
      end else if (cycles > slowest) begin
        slowest = cycles;
      end
      if (i % 25 == 24) note($sformatf("%0d BIST starts cut by core_rst_n, %0d runs started again", i + 1, restarts));
    end
    if (restarts != 0)
      fail($sformatf("%0d of %0d BIST starts cut by core_rst_n ran after the release", restarts, ATTEMPTS));
    else
      note($sformatf("%0d BIST starts cut by core_rst_n: core ready at most %0d cycles after each release", ATTEMPTS, slowest));

    // The last reset lost the results
    tap.check_ir_capture(IR_BIST_STATUS);
    tap.shift_dr(BIST_STATUS_LENGTH, '0, captured);
    if (captured[BIST_STATUS_LENGTH-1:0] != '0)
      fail($sformatf("BIST_STATUS reads done %0b pass %0b after BIST starts cut by core_rst_n, expected all zero", captured[0], captured[1]));
  endtask

  // Commits raised at the first cfg_clk edge after core_rst_n rises, each after a core reset
  // of 4 to 300 cycles. Each must be taken and open the input after the clear.
  task automatic commits_after_core_release();
    localparam int ATTEMPTS = 6;
    logic [31:0] value;
    logic [31:0] lost_value;
    logic [STREAMS-1:0] lost_ready;
    bit completed;
    int lost;

    lost = 0;
    lost_value = '0;
    lost_ready = '0;
    for (int i = 0; i < ATTEMPTS; i++) begin
      @(posedge core_clk);
      #(core_period_ns * 0.29);
      core_rst_n = 1'b0;
      u_scoreboard.lose_all();
      wait_cycles($urandom_range(300, 4));

      // Release between a rising edge of cfg_clk and the falling edge at which reg_req rises
      @(posedge cfg_clk);
      #(cfg_period_ns * $urandom_range(45, 5) / 100.0);
      core_rst_n = 1'b1;
      u_scoreboard.model.open(staging);
      regs.transfer(1'b1, ADDR_CONTROL, 32'd1, ACK_CORE_CYCLES + 2, value, completed);
      if (!completed) fail("CONTROL write in the first cfg_clk cycle after core reset did not complete");
      wait_ready();
      read_status(value);
      @(posedge core_clk);
      if (value !== 32'd6 || ev_ready !== '1) begin
        lost++;
        lost_value = value;
        lost_ready = ev_ready;
      end
    end
    if (lost != 0)
      fail($sformatf("%0d of %0d commits raised at the first cfg_clk edge after core_rst_n rose were lost: STATUS 0x%08h after the clear, evN_ready 0b%04b",
                     lost, ATTEMPTS, lost_value, lost_ready));
    else
      note($sformatf("%0d commits raised at the first cfg_clk edge after core_rst_n rose opened the input", ATTEMPTS));
  endtask

  // A STATUS read and then a CONTROL write, each issued while core_rst_n is low. Both wait
  // for the release and then complete: the read gives the core's STATUS, and the write
  // commits and opens the input after the clear.
  task automatic accesses_in_core_reset();
    logic [31:0] value;
    logic [31:0] clearing;
    bit completed;
    realtime release_ns;
    string fault;

    // STATUS read; the core is still clearing its memories when it answers
    access_in_core_reset(1'b0, ADDR_STATUS, '0, value, completed, release_ns);
    fault = held_ack_fault(completed, release_ns);
    if (fault != "") fail({"STATUS read issued in core reset: ", fault});
    else if (value !== 32'd0) fail($sformatf("STATUS read issued in core reset returns 0x%08h, expected 0 during the clear", value));
    else note($sformatf("STATUS read issued in core reset acknowledged %0.1f ns after the release", reg_ack_rise_ns - release_ns));
    wait_ready();

    // CONTROL write of 1
    access_in_core_reset(1'b1, ADDR_CONTROL, 32'd1, value, completed, release_ns);
    u_scoreboard.model.open(staging);
    fault = held_ack_fault(completed, release_ns);
    if (fault != "") fail({"CONTROL write issued in core reset: ", fault});
    else note($sformatf("CONTROL write issued in core reset acknowledged %0.1f ns after the release", reg_ack_rise_ns - release_ns));
    read_status(clearing);
    wait_ready();
    read_status(value);
    @(posedge core_clk);
    if (clearing !== 32'd1 || value !== 32'd6 || ev_ready !== '1)
      fail($sformatf("after a commit issued in core reset STATUS reads 0x%08h during the clear and 0x%08h after it, evN_ready 0b%04b; expected 0x00000001, 0x00000006 and 0b1111",
                     clearing, value, ev_ready));
  endtask

  // Commits whose crossing a core reset pulse of 0.5 to 5 ns meets, 55 to 95 ns after
  // reg_req rises. Each must be carried out once after the pulse, and the headers of the
  // last one's first two packets must show one commit.
  task automatic commits_cut_by_reset_pulse();
    localparam int ATTEMPTS = 10;
    logic [31:0] value;
    longint release_cycle;
    realtime pulse_ns;
    realtime release_ns;
    realtime ack_ns;
    real offset;
    real width;
    bit completed;
    bit before_pulse;
    string fault;
    int rises;
    int once;
    int taken_before;
    int wrong;
    int base;

    once = 0;
    taken_before = 0;
    wrong = 0;
    for (int i = 0; i < ATTEMPTS; i++) begin
      // Close the input
      core_reset($urandom_range(20, 4), release_cycle);
      wait_ready();

      // Commit, and pulse core_rst_n during its crossing
      offset = $urandom_range(950, 550) / 10.0;
      width = $urandom_range(50, 5) / 10.0;
      ack_in_core_reset = 1'b0;
      rises = ready_rises;
      fork
        regs.transfer(1'b1, ADDR_CONTROL, 32'd1, 2 * ACK_CORE_CYCLES, value, completed);
        begin
          wait (reg_req);
          #(offset);
          core_rst_n = 1'b0;
          pulse_ns = $realtime;
          u_scoreboard.lose_all();
          #(width);
          core_rst_n = 1'b1;
          release_ns = $realtime;
        end
      join
      u_scoreboard.model.open(staging);
      ack_ns = reg_ack_rise_ns;
      before_pulse = completed && !ack_in_core_reset && ack_ns < pulse_ns;
      fault = before_pulse ? "" : held_ack_fault(completed, release_ns);

      // Count the openings well after the clear
      wait_ready();
      wait_cycles(100);
      read_status(value);
      @(posedge core_clk);
      rises = ready_rises - rises;
      note($sformatf("commit %0d, pulse of %0.1f ns %0.1f ns after reg_req: reg_ack %0.1f ns after the pulse, STATUS 0x%08h, input opened %0d times%s",
                     i, width, offset, ack_ns - pulse_ns, value, rises, fault == "" ? "" : {", ", fault}));

      // A commit acknowledged before the pulse is lost with the core state
      if (before_pulse && value === 32'd4 && rises == 0) taken_before++;
      else if (!before_pulse && fault == "" && value === 32'd6 && rises == 1) once++;
      else wrong++;
    end
    if (wrong != 0)
      fail($sformatf("%0d of %0d commits met by a core reset pulse were not carried out exactly once after it", wrong, ATTEMPTS));
    else
      note($sformatf("commits met by a core reset pulse: %0d carried out once after it, %0d acknowledged before it and lost", once, taken_before));

    // Two periods from the last commit, with set number 0 in both headers
    if (value === 32'd4) begin
      u_scoreboard.model.open(staging);
      regs.write(ADDR_CONTROL, 32'd1);
    end
    feeding = 1'b1;
    wait_packets(2, 12000);
    base = u_scoreboard.model.open_index;
    expect_header(base, 0, 0, "of the first packet after a commit met by a reset pulse");
    expect_header(base + 1, 1, 0, "of the second packet after a commit met by a reset pulse");
    feeding = 1'b0;
    drain(12000);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    localparam int FRAMES = 3;
    config_t first_set;
    config_t second_set;
    logic [255:0] captured;
    logic [255:0] walk_tms;
    logic [255:0] expected_tdo;
    logic [31:0] value;
    logic [3:0] ir;
    logic [31:0] clearing;
    bit completed;
    realtime release_ns;
    string fault;
    int packets_before;
    int base;
    int applied;
    int index;

    first_set = settings_c::standard(FRAMES);
    second_set = settings_c::random(FRAMES);
    traffic.noise_permille = 50;
    start_up(1'b1);
    wait_ready();
    write_config(first_set);
    feed_events = 48;
    feeding = 1'b1;
    open_input();
    wait_packets(2, 8000);

    // Register port reset, right after a commit that the core has taken
    write_config(second_set);
    wait_frame_of_period(1, 4000);
    commit_decided();
    fork
      regs.transfer(1'b0, ADDR_STATUS, '0, ACK_CORE_CYCLES, value, completed);
      begin
        wait (reg_req);
        @(posedge cfg_clk);
        #4.0 cfg_rst_n = 1'b0;
      end
    join
    if (completed) fail("a STATUS read completed through cfg_rst_n");
    repeat (5) @(posedge cfg_clk);
    #6.0 cfg_rst_n = 1'b1;
    regs.transfer(1'b0, ADDR_CENTER_X, '0, ACK_LOCAL_CYCLES + 2, value, completed);
    if (!completed || value !== 32'd0) fail($sformatf("CENTER_X after cfg_rst_n: completed %0b, 0x%08h", completed, value));
    note($sformatf("first access after cfg_rst_n acknowledged after %0d cycles", regs.last_latency));

    // Released 4 ns before the request is raised, the two-flop synchronizer frees the port
    // only at the second rising edge, so the request is first seen at the third
    if (regs.last_latency < 3) fail($sformatf("the first access after cfg_rst_n was acknowledged after %0d cycles, before the synchronizer released the port", regs.last_latency));
    regs.expect_value(ADDR_PERIOD, 32'd1);
    regs.expect_value(ADDR_THRESHOLD1 + 16'd8, 32'd0);
    read_status(value);
    if (value[2:1] !== 2'b11) fail($sformatf("STATUS 0x%08h after cfg_rst_n, the core must keep running", value));
    staging = '0;
    staging.period = 16'd1;
    note("cfg_rst_n done");
    wait_packets(3, 8000);

    // The numbers go on, and the commit taken ahead of the reset counts
    base = u_scoreboard.model.open_index;
    applied = u_scoreboard.model.changes[$].first;
    expect_header(applied - 1, applied - 1 - base, 0, "before the commit taken ahead of cfg_rst_n");
    expect_header(applied, applied - base, 1, "after cfg_rst_n, with the commit taken ahead of it");

    // Test reset in the middle of an instruction scan
    fork
      tap.shift_ir(IR_BYPASS, ir);
      begin
        repeat (6) @(posedge tck);
        #13.0 trst_n = 1'b0;
      end
    join
    repeat (2) @(posedge tck);
    @(negedge tck);
    #9.0 trst_n = 1'b1;
    tap.idle(3);
    tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads 0x%08h", captured[31:0]));

    // Release trst_n just after a rising edge and start a scan in the first cycle. The TAP
    // stays in Test-Logic-Reset for the synchronizer's two edges, so it must ignore TMS 0, 1
    // there and read IDCODE with the sequence that follows from Test-Logic-Reset.
    @(negedge tck);
    #4.0 trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #7.0 trst_n = 1'b1;
    walk_tms = '0;
    walk_tms[1] = 1'b1;
    walk_tms[3] = 1'b1;
    walk_tms[38:37] = 2'b11;
    expected_tdo = '0;
    expected_tdo[37:6] = IDCODE_VALUE;
    tap.walk(40, walk_tms, '0, captured);
    if (captured[39:0] !== expected_tdo[39:0])
      fail($sformatf("scan from the first cycle after trst_n: tdo 0x%010h, expected 0x%010h", captured[39:0], expected_tdo[39:0]));
    note("trst_n done");
    wait_packets(2, 8000);
    index = u_scoreboard.last_packet_index;
    expect_header(index, index - base, 1, "after trst_n");

    // Core reset in mid-period, while the request of a commit is high at the core. The port
    // holds the commit over the reset and carries it out after the release, so the input
    // opens again once the clear is done. A BIST start in the reset is dropped.
    write_config(first_set);
    wait_frame_of_period(1, 4000);
    wait_cycles($urandom_range(40));
    packets_before = u_scoreboard.packets_checked;
    ack_in_core_reset = 1'b0;
    fork
      regs.transfer(1'b1, ADDR_CONTROL, 32'd1, HELD_ACK_CYCLES, value, completed);
      begin
        wait (reg_req);
        repeat (2) @(posedge cfg_clk);
        #3.0;
        core_rst_n = 1'b0;
        u_scoreboard.lose_all();
        #0.5;
        if (ev_ready != '0 || res_tvalid) fail($sformatf("evN_ready 0b%04b res_tvalid %0b just after core_rst_n fell", ev_ready, res_tvalid));
        tap.check_ir_capture(IR_BIST_CTRL);
        tap.shift_dr(1, 256'd1, captured);
        wait_cycles(10);

        // Release with events offered
        @(posedge core_clk);
        #1.0 core_rst_n = 1'b1;
        release_ns = $realtime;
      end
    join
    u_scoreboard.model.open(staging);
    fault = held_ack_fault(completed, release_ns);
    if (fault != "") fail({"commit cut by core_rst_n: ", fault});
    else note($sformatf("commit cut by core_rst_n acknowledged %0.1f ns after the release", reg_ack_rise_ns - release_ns));
    if (u_scoreboard.packets_checked != packets_before) fail("a packet was completed across core_rst_n");

    // The commit waits for the clear, and no BIST run comes before the input opens
    read_status(clearing);
    wait_ready();
    read_status(value);
    if (clearing !== 32'd1 || value !== 32'd6)
      fail($sformatf("STATUS reads 0x%08h during the clear and 0x%08h after it, following a commit cut by core_rst_n; expected 0x00000001 and 0x00000006",
                     clearing, value));

    // Commit again to go on if the commit was lost
    if (value === 32'd4) begin
      regs.write(ADDR_CONTROL, 32'd1);
      expect_status(3'b110, "after the second commit");
    end
    note("core_rst_n done");
    wait_packets(2, 12000);

    // Both numbers start again from the commit that reopens the input
    base = u_scoreboard.model.open_index;
    expect_header(base, 0, 0, "of the first packet after core_rst_n");
    expect_header(base + 1, 1, 0, "of the second packet after core_rst_n");

    // Core reset that leaves stream 0 one frame ahead, and a commit in the first cfg_clk
    // cycle after the release, which must open the input after the clear
    wait_frame_of_period(2, 4000);
    #(core_period_ns * 0.61);
    core_rst_n = 1'b0;
    u_scoreboard.lose_all();
    traffic.skip_next_frame(0);
    wait_cycles(12);
    @(negedge cfg_clk);
    #3.0 core_rst_n = 1'b1;
    u_scoreboard.model.open(staging);
    regs.transfer(1'b1, ADDR_CONTROL, 32'd1, ACK_CORE_CYCLES + 2, value, completed);
    if (!completed) fail("CONTROL write just after core reset did not complete");
    wait_ready();
    read_status(value);
    if (value !== 32'd6) fail($sformatf("STATUS reads 0x%08h after a commit in the first cycle after core reset, expected 0x00000006", value));

    // Commit again to go on if the commit was lost
    if (value === 32'd4) begin
      regs.write(ADDR_CONTROL, 32'd1);
      expect_status(3'b110, "after the second commit");
    end
    note("second core_rst_n done, stream 0 one frame ahead");
    wait_packets(2, 12000);
    base = u_scoreboard.model.open_index;
    expect_header(base, 0, 0, "of the first packet after the second core_rst_n");
    expect_header(base + 1, 1, 0, "of the second packet after the second core_rst_n");
    feeding = 1'b0;
    drain(12000);
    if (u_scoreboard.model.words_discarded == 0) fail("bench: alignment discarded nothing");

    // Core resets against the crossings from tck and cfg_clk
    bist_start_with_tck_stopped();
    bist_starts_cut_by_core_reset();
    commits_after_core_release();
    accesses_in_core_reset();
    commits_cut_by_reset_pulse();
  endtask

  // Register map, staging, and where commits take effect
  task automatic test_registers();
    localparam int FRAMES = 4;
    config_t settings;
    config_t later;
    logic [31:0] value;
    logic [15:0] unmapped[$];
    logic [31:0] written[THRESHOLDS];
    int first;
    int last;
    int attempt;
    int applied;

    start_up(1'b0);
    wait_ready();

    // Reset values
    regs.expect_value(ADDR_CENTER_X, 32'd0);
    regs.expect_value(ADDR_CENTER_Y, 32'd0);
    regs.expect_value(ADDR_PERIOD, 32'd1);
    regs.expect_value(ADDR_CONTROL, 32'd0);
    expect_status(3'b100, "after reset");
    for (int k = 0; k < THRESHOLDS; k++) regs.expect_value(ADDR_THRESHOLD1 + 16'(4 * k), 32'd0);

    // Writing 0 to CONTROL is no commit
    regs.write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_status(3'b100, "after writing 0 to CONTROL bit 0");

    // Read-back, unused bits dropped
    regs.write(ADDR_CENTER_X, 32'hFFFF_F800);
    regs.write(ADDR_CENTER_Y, 32'h1234_5ABC);
    regs.write(ADDR_PERIOD, 32'hDEAD_0000);
    for (int k = 0; k < THRESHOLDS; k++) begin
      written[k] = $urandom;
      regs.write(ADDR_THRESHOLD1 + 16'(4 * k), written[k]);
    end
    regs.expect_value(ADDR_CENTER_X, 32'h0000_0800);
    regs.expect_value(ADDR_CENTER_Y, 32'h0000_0ABC);
    regs.expect_value(ADDR_PERIOD, 32'h0000_0000);
    regs.expect_value(ADDR_CONTROL, 32'd0);
    for (int k = 0; k < THRESHOLDS; k++) regs.expect_value(ADDR_THRESHOLD1 + 16'(4 * k), {8'd0, written[k][23:0]});

    // Requests held up after the acknowledge
    regs.hold_cycles = 3;
    regs.expect_value(ADDR_CENTER_Y, 32'h0000_0ABC);
    regs.write(ADDR_THRESHOLD1, written[0]);
    expect_status(3'b100, "with the request held");
    regs.hold_cycles = 0;

    // Unmapped addresses
    unmapped = '{16'h0002, 16'h0014, 16'h0018, 16'h003C, 16'h0041, 16'h007C, 16'h0080, 16'h00C0,
                 16'h0100, 16'h1000, 16'h1040, 16'h8008, 16'hFFFC};
    foreach (unmapped[i]) regs.write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) regs.expect_value(unmapped[i], 32'd0);
    regs.expect_value(ADDR_CENTER_X, 32'h0000_0800);
    regs.expect_value(ADDR_CENTER_Y, 32'h0000_0ABC);
    regs.expect_value(ADDR_PERIOD, 32'h0000_0000);
    for (int k = 0; k < THRESHOLDS; k++) regs.expect_value(ADDR_THRESHOLD1 + 16'(4 * k), {8'd0, written[k][23:0]});
    expect_status(3'b100, "after writes to unmapped addresses");

    // First period uses the set written before traffic
    settings = settings_c::random(FRAMES);
    write_config(settings);
    feed_events = 64;
    feeding = 1'b1;
    open_input();
    wait_packets(1, 6000);

    // Rewrite the ring map in mid-period
    later = settings_c::random(FRAMES);
    write_config(later);
    wait_frame_of_period(1, 4000);
    commit_decided();
    read_status(value);
    if (u_scoreboard.model.period_index + 1 == u_scoreboard.model.changes[$].last && value[2:0] !== 3'b111)
      fail($sformatf("STATUS 0x%08h with a commit pending", value));
    wait_packets(3, 8000);
    expect_status(3'b110, "after the pending commit was applied");

    // Staging writes alone change nothing, and nor does CONTROL written with 0
    write_config(settings_c::random(FRAMES));
    regs.write(ADDR_CONTROL, 32'd0);
    expect_status(3'b110, "after writing 0 to CONTROL while running");
    wait_packets(2, 8000);

    // Commits close to a marker: either outcome, one map per period
    attempt = 0;
    repeat (3) begin
      settings = settings_c::random(FRAMES);
      write_config(settings);
      wait_frame_of_period(FRAMES - 1, 6000);
      note($sformatf("near-marker attempt %0d", attempt));
      wait_cycles(25 + 20 * attempt + $urandom_range(10));
      commit(first, last);
      wait_packets(2, 8000);
      attempt++;
    end
    note($sformatf("commits near a marker: %0d applied a period later, %0d at once", u_scoreboard.packets_undecided_earlier, u_scoreboard.packets_undecided_later));

    // A new period length
    settings = settings_c::random(3);
    write_config(settings);
    commit_quiet();
    wait_packets(3, 8000);

    // A second commit replaces the first
    settings = settings_c::random(3);
    later = settings;
    later.center_x = settings.center_x + 12'd37;
    later.center_y = settings.center_y - 12'd23;
    write_config(settings);
    wait_frame_of_period(1, 4000);
    commit_decided();
    regs.write(ADDR_CENTER_X, {20'd0, later.center_x});
    regs.write(ADDR_CENTER_Y, {20'd0, later.center_y});
    staging = later;
    commit_decided();
    wait_packets(3, 8000);
    applied = u_scoreboard.model.changes[$].first;
    expect_header(applied, applied - u_scoreboard.model.open_index, u_scoreboard.header_set[applied - 1] + 1,
                  "after two commits in one period, which count once");
    expect_status(3'b110, "at the end");
    feeding = 1'b0;
    drain(12000);
  endtask

  // Short periods under random back-pressure, and one long stall
  task automatic test_backpressure();
    config_t settings;
    settings = settings_c::standard(2);
    traffic.noise_permille = 50;
    start_up(1'b0);
    wait_ready();
    write_config(settings);
    feed_events = 24;
    feeding = 1'b1;
    set_gaps(150);
    ready_permille = 500;
    u_scoreboard.watching_stall = 1'b1;
    open_input();
    wait_packets(4, 12000);

    settings.period = 16'd1;
    write_config(settings);
    commit_quiet();
    wait_packets(4, 12000);

    settings = settings_c::random(3);
    write_config(settings);
    commit_quiet();
    wait_packets(1, 8000);

    // Hold the first intensity beat while the next period closes
    stall_armed = 1'b1;
    wait (stall_done);
    if (stall_due_periods == 0) fail("bench: no period was due at the end of the long stall");
    note($sformatf("long stall of %0d cycles done, %0d periods due", stall_length, stall_due_periods));
    wait_packets(3, 12000);
    feeding = 1'b0;
    drain(20000);
    report_stall();
  endtask

  // Silent pixels across a stamp wrap, and the scrub while events wait
  task automatic test_wrap();
    localparam int FRAMES = 5600;
    localparam int PERIODS = 3;
    localparam int HOT_PIXEL = 4 * 5 + 2;
    config_t settings;
    event_t plan[int][$];
    event_t item;
    int silent[$];
    int bases[$];
    bit used[PIXELS];
    int pixel;
    int base;
    int early[$];
    int late[$];

    for (int p = 0; p < PIXELS; p++) used[p] = 1'b0;
    used[HOT_PIXEL] = 1'b1;

    // Pixels silent across the wrap, hit again at stamp 10
    for (int i = 0; i < 32; i++) begin
      do pixel = $urandom_range(PIXELS - 1); while (used[pixel]);
      used[pixel] = 1'b1;
      silent.push_back(pixel);
    end
    foreach (silent[i]) begin
      item.stream = $urandom_range(STREAMS - 1);
      item.pixel = silent[i];
      for (int f = 1; f <= 3; f++) begin
        item.count = $urandom_range(3, 1);
        plan[f].push_back(item);
      end
      for (int f = STAMP_MODULUS + 10; f <= STAMP_MODULUS + 11; f++) begin
        item.count = $urandom_range(3, 1);
        plan[f].push_back(item);
      end
    end

    // Lags of 512 and 513 behind a backed-up partition
    bases = '{1000, 3000, 6000, 9000, 12000};
    foreach (bases[b]) begin
      base = bases[b];
      early.delete();
      late.delete();
      for (int i = 0; i < 8; i++) begin
        do pixel = 4 * $urandom_range(511, 8) + 2; while (used[pixel]);
        used[pixel] = 1'b1;
        if (i < 4) late.push_back(pixel);
        else early.push_back(pixel);
      end
      foreach (late[i]) begin
        item.stream = $urandom_range(STREAMS - 1);
        item.pixel = late[i];
        item.count = $urandom_range(3, 1);
        plan[base].push_back(item);
        item.count = $urandom_range(3, 1);
        plan[base + 512].push_back(item);
        item.count = $urandom_range(3, 1);
        plan[base + 513].push_back(item);
      end
      foreach (early[i]) begin
        item.stream = $urandom_range(STREAMS - 1);
        item.pixel = early[i];
        item.count = $urandom_range(3, 1);
        plan[base - 1].push_back(item);
        item.count = $urandom_range(3, 1);
        plan[base + 512].push_back(item);
      end
      for (int f = base + 506; f <= base + 512; f += 2) begin
        for (int s = 0; s < STREAMS; s++) begin
          item.stream = s;
          item.pixel = HOT_PIXEL;
          item.count = $urandom_range(3, 1);
          plan[f].push_back(item);
        end
      end
    end

    settings = settings_c::standard(FRAMES);
    start_up(1'b0);
    wait_ready();
    write_config(settings);
    for (int f = 0; f < 1 + FRAMES * PERIODS; f++) begin
      if (plan.exists(f)) traffic.push_frame(plan[f]);
      else traffic.push_empty_frame();
    end
    open_input();
    drain(60000);
    expect_packets(PERIODS);
  endtask

  // Pixels hit in every second frame
  task automatic test_alternate();
    localparam int FRAMES = 8;
    localparam int PERIODS = 4;
    config_t settings;
    int even_pixels[$];
    int odd_pixels[$];
    bit used[PIXELS];
    int pixel;
    longint events;
    longint cycles;
    longint rate;
    for (int p = 0; p < PIXELS; p++) used[p] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      do pixel = $urandom_range(PIXELS - 1); while (used[pixel]);
      used[pixel] = 1'b1;
      if (i < 128) even_pixels.push_back(pixel);
      else odd_pixels.push_back(pixel);
    end
    settings = settings_c::random(FRAMES);
    start_up(1'b0);
    wait_ready();
    write_config(settings);
    for (int f = 0; f < 1 + FRAMES * PERIODS; f++) traffic.push_pixel_frame(f % 2 == 0 ? even_pixels : odd_pixels);
    open_input();
    drain(40000);
    expect_packets(PERIODS);
    rate = rate_permille(1, FRAMES, PERIODS, events, cycles);
    note($sformatf("%0d events in %0d cycles between period ends", events, cycles));
    $display("FIGURE alternate_rate_permille %0d", rate);
  endtask

  // Header numbers across commits on either side of a marker, holds on the header beat, and a
  // BIST run between packets
  task automatic test_header();
    localparam int FRAMES = 2;
    localparam int RACE_ATTEMPTS = 12;
    int holds[$];
    logic [255:0] captured;
    longint start;
    int base;
    int period;
    int set_before;
    int first;
    int last;
    int offset;
    int outcomes[2];
    int undecided;
    bit taken_first;
    string release_text;
    string outcome_text;

    holds = '{1, 3, 40, 600};
    start_up(1'b1);
    wait_ready();
    tap.idle(2);
    write_config(settings_c::random(FRAMES));
    feed_events = 12;
    feeding = 1'b1;
    open_input();
    wait_packets(3, 6000);
    base = u_scoreboard.model.open_index;
    for (int k = 0; k < 3; k++) expect_header(base + k, k, 0, "after the opening commit");

    // Back-pressure on the header beat, up to past the collection of the period behind it
    foreach (holds[i]) hold_header(holds[i]);
    wait_packets(2, 8000);

    // Commit taken before the marker: the inputs are held inside the period, so the marker
    // cannot pass until they are released
    write_config(settings_c::random(FRAMES));
    hold_inputs_at(1'b0);
    period = u_scoreboard.model.period_index;
    set_before = u_scoreboard.header_set[period - 1];
    commit_decided();
    set_pause(1'b0);
    wait_header(period + 1, 8000);
    expect_header(period, period - base, set_before, "ending at the marker after a commit");
    expect_header(period + 1, period + 1 - base, set_before + 1, "after a commit taken before the marker");

    // Commit taken after the marker: the inputs are held at the period end until its packet
    // has begun
    write_config(settings_c::random(FRAMES));
    hold_inputs_at(1'b1);
    period = u_scoreboard.model.period_index;
    set_before = u_scoreboard.header_set[period - 1];
    commit_decided();
    set_pause(1'b0);
    wait_header(period + 1, 8000);
    expect_header(period - 1, period - 1 - base, set_before, "ending at the marker before a commit");
    expect_header(period, period - base, set_before, "after a commit taken after the marker");
    expect_header(period + 1, period + 1 - base, set_before + 1, "one period later");

    // The race itself: the inputs are held before the period's last frame and released from
    // 24 cycles after to 20 cycles before the commit starts, until both outcomes are seen. The
    // header of the next packet shows which came first.
    outcomes = '{0, 0};
    undecided = 0;
    for (int attempt = 0; attempt < RACE_ATTEMPTS && (outcomes[0] == 0 || outcomes[1] == 0); attempt++) begin
      offset = 24 - 4 * attempt;
      write_config(settings_c::random(FRAMES));
      hold_inputs_at(1'b0);
      while (u_scoreboard.model.frames_in_period != FRAMES - 1) begin
        set_pause(1'b0);
        hold_inputs_at(1'b0);
      end
      period = u_scoreboard.model.period_index;
      set_before = u_scoreboard.header_set[period - 1];
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          commit(first, last);
        end
        begin
          if (offset > 0) wait_cycles(offset);
          set_pause(1'b0);
        end
      join
      if (first != last) undecided++;
      wait_header(period + 2, 12000);
      taken_first = u_scoreboard.header_set[period + 1] == set_before + 1;
      outcomes[taken_first]++;
      release_text = offset >= 0 ? $sformatf("%0d cycles after", offset) : $sformatf("%0d cycles before", -offset);
      outcome_text = taken_first ? "before" : "after";
      note($sformatf("race attempt %0d, inputs released %s the commit began: taken %s the marker of period %0d", attempt,
                     release_text, outcome_text, period));
      expect_header(period, period - base, set_before, "ending at the raced marker");
      expect_header(period + 1, period + 1 - base, taken_first ? set_before + 1 : set_before, "after the raced marker");
      expect_header(period + 2, period + 2 - base, set_before + 1, "one period after the raced marker");
    end
    note($sformatf("commit race: %0d taken before the marker, %0d after, %0d left open by the bench until the header", outcomes[1],
                   outcomes[0], undecided));
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the commit race did not give both outcomes");

    // BIST run between packets: the numbers start again from the next commit
    feeding = 1'b0;
    drain(20000);
    period = u_scoreboard.last_packet_index;
    if (u_scoreboard.header_period[period] == 0 || u_scoreboard.header_set[period] == 0)
      fail("bench: the numbers before the BIST run are still 0, so a restart would not show");
    tap.check_ir_capture(IR_BIST_CTRL);
    tap.shift_dr(1, 256'd1, captured);
    start = tap.update_cycle;
    u_scoreboard.lose_all();
    note("BIST run between packets started");
    tap.check_ir_capture(IR_BIST_STATUS);
    poll_bist(start, captured);
    if (captured[1:0] !== 2'b11) fail($sformatf("BIST_STATUS reads done %0b pass %0b", captured[0], captured[1]));
    wait_ready();
    expect_status(3'b100, "after the BIST run between packets");
    write_config(settings_c::random(FRAMES));
    feeding = 1'b1;
    open_input();
    wait_packets(2, 8000);
    base = u_scoreboard.model.open_index;
    expect_header(base, 0, 0, "of the first packet after the BIST run");
    expect_header(base + 1, 1, 0, "of the second packet after the BIST run");
    write_config(settings_c::random(FRAMES));
    commit_quiet();
    period = u_scoreboard.model.changes[$].first;
    wait_header(period, 8000);
    expect_header(period - 1, period - 1 - base, 0, "before the first commit after the BIST run");
    expect_header(period, period - base, 1, "after the first commit after the BIST run");
    feeding = 1'b0;
    drain(20000);
  endtask

  // Case files against the Python model and against the scoreboard

  logic [64:0] vector_beats[$];
  bit vector_checking = 1'b0;
  int vector_beats_seen = 0;

  always @(posedge core_clk) begin
    logic [64:0] expected;
    if (vector_checking && core_rst_n && res_tvalid && res_tready) begin
      if (vector_beats.size() == 0) begin
        fail($sformatf("case: beat %0d beyond expected.hex", vector_beats_seen));
      end else begin
        expected = vector_beats.pop_front();
        if ({res_tlast, res_tdata} !== expected)
          fail($sformatf("case: beat %0d is %0b 0x%016h, expected.hex has %0b 0x%016h", vector_beats_seen, res_tlast, res_tdata, expected[64], expected[63:0]));
      end
      vector_beats_seen++;
    end
  end

  // Read one hex value per line; a missing file or unparsed line fails
  task automatic read_hex(input string path, input int digits, output logic [67:0] values[$]);
    int fd;
    int code;
    logic [67:0] value;
    string line;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) break;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[line.len() - 1] == "\r") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line.len() != digits || $sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s: cannot read line '%s'", path, line));
        break;
      end
      values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic run_case(input string folder_root, input string name, input bit first_case);
    string folder;
    logic [67:0] counts[$];
    logic [67:0] settings_values[$];
    logic [67:0] words[$];
    logic [67:0] beats[$];
    config_t settings;
    int packets_before;

    folder = {folder_root, "/", name, "/"};
    read_hex({folder, "counts.hex"}, 8, counts);
    read_hex({folder, "config.hex"}, 8, settings_values);
    read_hex({folder, "expected.hex"}, 17, beats);
    if (counts.size() != 5 || settings_values.size() != 18) begin
      fail($sformatf("case %s: counts.hex has %0d lines, config.hex %0d", name, counts.size(), settings_values.size()));
      return;
    end
    if (beats.size() != int'(counts[4])) fail($sformatf("case %s: expected.hex has %0d beats, counts.hex says %0d", name, beats.size(), counts[4]));
    if (beats.size() % BEATS != 0) fail($sformatf("case %s: %0d beats is not whole packets", name, beats.size()));

    settings = '0;
    settings.center_x = settings_values[0][11:0];
    settings.center_y = settings_values[1][11:0];
    settings.period = settings_values[2][15:0];
    for (int k = 0; k < THRESHOLDS; k++) settings.threshold[k] = settings_values[3 + k][23:0];
    regs.write(ADDR_CENTER_X, settings_values[0][31:0]);
    regs.write(ADDR_CENTER_Y, settings_values[1][31:0]);
    regs.write(ADDR_PERIOD, settings_values[2][31:0]);
    for (int k = 0; k < THRESHOLDS; k++) regs.write(ADDR_THRESHOLD1 + 16'(4 * k), settings_values[3 + k][31:0]);
    staging = settings;

    // Restart the core between cases; the second commit then falls into the memory clear
    if (!first_case) begin
      #(core_period_ns * 0.41);
      core_rst_n = 1'b0;
      u_scoreboard.lose_all();
    end

    for (int s = 0; s < STREAMS; s++) begin
      read_hex({folder, $sformatf("stream%0d.hex", s)}, 8, words);
      if (words.size() != int'(counts[s])) fail($sformatf("case %s: stream%0d.hex has %0d words, counts.hex says %0d", name, s, words.size(), counts[s]));
      foreach (words[i]) traffic.words[s].push_back(words[i][31:0]);
    end
    foreach (beats[i]) begin
      if (beats[i][67:65] != 3'd0) fail($sformatf("case %s: expected.hex line %0d has tlast digit %0h", name, i + 1, beats[i][67:64]));
      vector_beats.push_back(beats[i][64:0]);
    end

    if (!first_case) begin
      wait_cycles(8);
      #1.0 core_rst_n = 1'b1;
      wait_cycles(40);
    end

    packets_before = u_scoreboard.packets_checked;
    vector_beats_seen = 0;
    vector_checking = 1'b1;
    if (first_case) begin
      open_input();
    end else begin
      u_scoreboard.model.open(staging);
      regs.write(ADDR_CONTROL, 32'd1);
      wait_ready();
      expect_status(3'b110, "after a commit during the memory clear");
    end
    drain(200000);
    vector_checking = 1'b0;
    if (vector_beats.size() != 0) fail($sformatf("case %s: %0d beats of expected.hex not seen", name, vector_beats.size()));
    if ((u_scoreboard.packets_checked - packets_before) * BEATS != beats.size())
      fail($sformatf("case %s: scoreboard checked %0d packets, expected.hex holds %0d beats", name, u_scoreboard.packets_checked - packets_before, beats.size()));
    vector_beats.delete();
    note($sformatf("case %s: %0d beats match expected.hex and the scoreboard", name, beats.size()));
  endtask

  // The cases are read from +cases, so that a patched copy of the sources can give its own
  task automatic test_vectors();
    string folder_root;
    if (!$value$plusargs("cases=%s", folder_root)) folder_root = "tests/cases";
    note($sformatf("cases from %s", folder_root));
    start_up(1'b0);
    wait_ready();
    run_case(folder_root, "mixed", 1'b1);
    run_case(folder_root, "wrap", 1'b0);
  endtask

  // Run selection

  initial begin
    string test;
    int seed;
    real watchdog_us;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_us = 400.0;
    if (test == "wrap" || test == "vectors") watchdog_us = 1500.0;
    if (test == "resets") watchdog_us = 2500.0;
    if (test == "bist" || test == "bist_fault" || test == "header") watchdog_us = 800.0;

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR at %0t: watchdog after %0.0f us", $realtime, watchdog_us);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    note($sformatf("test %s, seed %0d, core_clk %0.2f ns", test, seed, core_period_ns));
    case (test)
      "workload": test_workload();
      "partition": test_partition();
      "hot": test_hot();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "resets": test_resets();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "wrap": test_wrap();
      "alternate": test_alternate();
      "vectors": test_vectors();
      "header": test_header();
      default: fail($sformatf("unknown test %s", test));
    endcase

    note($sformatf("%0d packets checked, %0d cycles", u_scoreboard.packets_checked, cycle));
    note($sformatf("input hold at %0d period ends with res_tready high: at most %0d words a stream after the last end-of-frame word, %0d period ends not judged (res_tready low)",
                   u_scoreboard.hold_judged, u_scoreboard.hold_words_max, u_scoreboard.hold_unjudged));
    if (error_count() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count());
    $finish;
  end

endmodule
