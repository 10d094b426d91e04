// Input monitor and result checker

module mtc_tb_scoreboard
  import mtc_tb_pkg::*;
  import mtc_tb_model_pkg::*;
(
  input logic                         core_clk,
  input logic                         core_rst_n,
  input logic [STREAMS-1:0]           ev_valid,
  input logic [STREAMS-1:0]           ev_ready,
  input logic [STREAMS-1:0][31:0]     ev_data,
  input logic                         res_tvalid,
  input logic                         res_tready,
  input logic [63:0]                  res_tdata,
  input logic                         res_tlast
);

  timeunit 1ns;
  timeprecision 1ps;

  mtc_model model = new();

  // Judging starts once the first reset has acted
  bit checking = 1'b0;

  // Set from the start of a BIST run in mid-traffic until the run is seen active: words and
  // beats that still pass meanwhile belong to traffic in flight, which the run loses
  bit dropping = 1'b0;

  // Packet being received
  int beat_index = 0;
  int beat_index_seen = 0;
  period_c packet_period = null;
  int candidates = 0;
  int candidate_serial[2];
  logic [63:0] candidate_beat[2][BEATS];
  bit live[2];
  bit packet_failed = 1'b0;

  // Header of every packet, by period index
  int header_period[int];
  int header_set[int];

  // Progress
  int packets_started = 0;
  int packets_checked = 0;
  int last_packet_index = -1;
  int packets_undecided_earlier = 0;
  int packets_undecided_later = 0;
  int applied_from[int];

  // Beats between res_tlast, counted at the port alone
  int port_beats = 0;
  int packet_beats_min = 0;
  int packet_beats_max = 0;

  // Held beat
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  // Readout stall of each period end. It is the longest run of cycles, from the period's
  // last end-of-frame word to the end of the next frame, in which a stream offers a word and
  // no stream transfers one. A cycle with nothing offered neither counts nor ends a run. The
  // input registers still take up to two words a stream after that word, so the run starts a
  // few cycles after it. Period ends at which the bench holds the inputs for a commit are left out.
  bit watching_stall = 1'b0;
  bit inputs_held = 1'b0;
  bit stall_open = 1'b0;
  bit stall_held = 1'b0;
  int stall_period = 0;
  int stall_run = 0;
  int stall_longest = 0;
  longint stall_frame = 0;
  int stall_cycles[$];
  int stall_held_periods = 0;

  // Input hold at each period end (Interface, section Periods). After the period's last
  // end-of-frame word the merge takes no word until the readout of that period has finished,
  // so each stream's input register takes at most INPUT_HOLD_WORDS more words. The readout
  // cannot have finished before the period's header beat is transferred while res_tready stays
  // high, so the words are counted from the cycle after the end-of-frame word to that beat. A
  // period end at which res_tready falls first is counted as not judged.
  localparam int INPUT_HOLD_WORDS = 2;
  bit hold_open = 1'b0;
  bit hold_ready = 1'b0;
  int hold_period = 0;
  int hold_words[STREAMS];
  int hold_judged = 0;
  int hold_unjudged = 0;
  int hold_words_max = 0;

  // Drop everything in flight, as a core reset or BIST run does
  function automatic void lose_all();
    model.reset();
    beat_index = 0;
    beat_index_seen = 0;
    packet_period = null;
    packet_failed = 1'b0;
    held = 1'b0;
    port_beats = 0;
    packets_started = model.period_index;
    hold_open = 1'b0;
  endfunction

  // Packets that are closed in the model but not yet fully received
  function automatic int packets_due();
    return model.expected.size() + (packet_period != null ? 1 : 0);
  endfunction

  function automatic void start_packet();
    config_t definite;
    config_t alternative;
    int alternatives;
    int serial;
    packet_period = model.expected.pop_front();
    packets_started = packet_period.index + 1;
    model.settings_for(packet_period.index, definite, alternatives, alternative, serial);
    packet_period.packet(definite, model.set_number(packet_period.index, serial, 1'b0), candidate_beat[0]);
    candidate_serial[0] = 0;
    live[0] = 1'b1;
    candidates = 1;
    if (alternatives != 0) begin
      packet_period.packet(alternative, model.set_number(packet_period.index, serial, 1'b1), candidate_beat[1]);
      candidate_serial[1] = serial;
      live[1] = 1'b1;
      candidates = 2;
    end
    packet_failed = 1'b0;
  endfunction

  function automatic void finish_packet();
    int serial;
    packets_checked++;
    if (candidates == 2 && !packet_failed) begin
      serial = candidate_serial[1];
      if (live[1] && !live[0]) begin
        packets_undecided_later++;
        if (!applied_from.exists(serial) || applied_from[serial] > packet_period.index) applied_from[serial] = packet_period.index;
        model.resolve(serial, packet_period.index, 1'b1);
        note($sformatf("period %0d used the set committed near its marker", packet_period.index));
      end else if (live[0] && !live[1]) begin
        packets_undecided_earlier++;
        if (applied_from.exists(serial) && applied_from[serial] < packet_period.index)
          fail($sformatf("period %0d went back to the set in force before period %0d", packet_period.index, applied_from[serial]));
        model.resolve(serial, packet_period.index, 1'b0);
        note($sformatf("period %0d kept the set in force before the commit near its marker", packet_period.index));
      end
    end
    if (!packet_failed)
      note($sformatf("period %0d checked: %0d beats, header period %0d set %0d, %0d events, %0d frames", packet_period.index, BEATS,
                     header_period[packet_period.index], header_set[packet_period.index], packet_period.events, packet_period.frames));
    last_packet_index = packet_period.index;
    packet_period = null;
    beat_index = 0;
  endfunction

  function automatic void finish_stall();
    stall_open = 1'b0;
    if (stall_held) begin
      stall_held_periods++;
      note($sformatf("period %0d end: inputs held for a commit, stall not counted", stall_period));
    end else begin
      stall_cycles.push_back(stall_longest);
      note($sformatf("period %0d end: input stalled for %0d cycles", stall_period, stall_longest));
    end
  endfunction

  function automatic void measure_stall(int periods_before, logic [STREAMS-1:0] offered, logic [STREAMS-1:0] taken);
    if (stall_open) begin
      if (inputs_held) stall_held = 1'b1;
      if (taken != '0) begin
        stall_run = 0;
      end else if (offered != '0) begin
        stall_run++;
        if (stall_run > stall_longest) stall_longest = stall_run;
      end
      if (model.frame_number != stall_frame) finish_stall();
    end

    // Open a window at the period's last end-of-frame word
    if (model.period_index != periods_before) begin
      stall_open = 1'b1;
      stall_held = inputs_held;
      stall_period = periods_before;
      stall_run = 0;
      stall_longest = 0;
      stall_frame = model.frame_number;
    end
  endfunction

  // Count the words taken after a period's last end-of-frame word, and open a window at that word
  function automatic void watch_hold(int periods_before, logic [STREAMS-1:0] taken, logic ready);
    if (hold_open) begin
      if (!ready) hold_ready = 1'b0;
      for (int s = 0; s < STREAMS; s++) hold_words[s] += int'(taken[s]);
    end else if (model.period_index != periods_before) begin
      hold_open = 1'b1;
      hold_ready = ready;
      hold_period = periods_before;
      for (int s = 0; s < STREAMS; s++) hold_words[s] = 0;
    end
  endfunction

  // Judge the window when the period's header beat is transferred
  function automatic void judge_hold(int index);
    if (!hold_open || index != hold_period) return;
    hold_open = 1'b0;
    if (!hold_ready) begin
      hold_unjudged++;
      return;
    end
    hold_judged++;
    for (int s = 0; s < STREAMS; s++) begin
      if (hold_words[s] > hold_words_max) hold_words_max = hold_words[s];
      if (hold_words[s] > INPUT_HOLD_WORDS)
        fail($sformatf("period %0d end: stream %0d transferred %0d words between the period's last end-of-frame word and its header beat, at most %0d may enter the input register before the readout has finished",
                       hold_period, s, hold_words[s], INPUT_HOLD_WORDS));
    end
  endfunction

  function automatic void check_beat(logic [63:0] data, logic last);
    bit any;
    if (beat_index == 0) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("result beat 0x%016h with no period closed at the inputs", data));
        return;
      end
      start_packet();
    end
    if (beat_index == 0) begin
      judge_hold(packet_period.index);
      header_period[packet_period.index] = int'(data[15:0]);
      header_set[packet_period.index] = int'(data[31:16]);
    end
    any = 1'b0;
    for (int c = 0; c < candidates; c++) begin
      if (live[c] && candidate_beat[c][beat_index] != data) live[c] = 1'b0;
      any |= live[c];
    end
    if (!any && !packet_failed) begin
      packet_failed = 1'b1;
      if (beat_index == 0)
        fail($sformatf("period %0d header 0x%016h: period number %0d, set number %0d, bits 63:32 0x%08h, expected period number %0d, set number %0d%s and bits 63:32 zero",
                       packet_period.index, data, data[15:0], data[31:16], data[63:32], candidate_beat[0][0][15:0], candidate_beat[0][0][31:16],
                       candidates == 1 ? "" : $sformatf(" or %0d", candidate_beat[1][0][31:16])));
      else if (candidates == 1)
        fail($sformatf("period %0d beat %0d: got 0x%016h, expected 0x%016h", packet_period.index, beat_index, data, candidate_beat[0][beat_index]));
      else
        fail($sformatf("period %0d beat %0d: got 0x%016h, expected 0x%016h or 0x%016h (one ring map for the whole period)", packet_period.index, beat_index, data, candidate_beat[0][beat_index], candidate_beat[1][beat_index]));
    end
    if (last != (beat_index == LAST_BEAT)) fail($sformatf("period %0d beat %0d: res_tlast is %0b", packet_period.index, beat_index, last));
    beat_index++;
    if (beat_index == BEATS) finish_packet();
  endfunction

  always @(posedge core_clk) begin
    int periods_before;
    periods_before = model.period_index;
    if (checking && !core_rst_n) begin
      if (ev_ready != '0) fail($sformatf("evN_ready 0b%04b while core_rst_n is low", ev_ready));
      if (res_tvalid) fail("res_tvalid high while core_rst_n is low");
    end

    // Accepted words
    for (int s = 0; s < STREAMS; s++) begin
      if (checking && !dropping && ev_valid[s] && ev_ready[s]) begin
        if (!model.opened) fail($sformatf("stream %0d word 0x%08h accepted while the input is closed", s, ev_data[s]));
        else model.push(s, ev_data[s]);
      end
    end

    // Input hold and readout stall
    if (checking && core_rst_n && !dropping) watch_hold(periods_before, ev_valid & ev_ready, res_tready);
    else hold_open = 1'b0;
    if (watching_stall && checking && core_rst_n && !dropping) measure_stall(periods_before, ev_valid, ev_valid & ev_ready);

    // Result beats
    if (checking && core_rst_n && !dropping) begin
      if (held && (!res_tvalid || res_tdata != held_data || res_tlast != held_last))
        fail($sformatf("result beat changed before its transfer: 0x%016h became 0x%016h (valid %0b)", held_data, res_tdata, res_tvalid));
      held = res_tvalid && !res_tready;
      held_data = res_tdata;
      held_last = res_tlast;
      if (res_tvalid && res_tready) begin
        port_beats++;
        if (res_tlast) begin
          if (packet_beats_max == 0 || port_beats < packet_beats_min) packet_beats_min = port_beats;
          if (port_beats > packet_beats_max) packet_beats_max = port_beats;
          port_beats = 0;
        end
        check_beat(res_tdata, res_tlast);
      end
    end
    beat_index_seen <= beat_index;
  end

endmodule
