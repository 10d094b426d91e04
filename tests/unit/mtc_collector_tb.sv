// Collector unit testbench

module mtc_collector_tb;

  import mtc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HEADER_BEATS = 1;
  localparam int BEATS = HEADER_BEATS + 2 * HALF_WORDS + INTENSITY_WORDS;
  localparam int WORDS = BEATS - HEADER_BEATS;
  localparam int NUMBER_MODULUS = 65536;
  localparam int WORD_LATENCY = 11;
  localparam int READOUT_LIMIT = 20000;
  localparam int MARKER_SPACING = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.65 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Inputs, driven on the falling edge
  logic        flush = 1'b0;
  logic [3:0]  dump_ready = '0;
  logic        set_advance = 1'b0;
  logic        sum_valid = 1'b0;
  logic [63:0] sum = '0;
  logic        res_tready = 1'b0;
  logic        bist_mode = 1'b0;

  // Outputs
  logic        dump_start;
  logic [1:0]  dump_phase;
  logic        readout_done;
  logic        res_tvalid;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic [1:0]  bist_fail;
  logic [15:0] bist_fail_addr;

  mtc_collector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .scan_en        (1'b0),
    .dump_ready     (dump_ready),
    .dump_start     (dump_start),
    .dump_phase     (dump_phase),
    .readout_done   (readout_done),
    .set_advance    (set_advance),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .bist_mode      (bist_mode),
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_port_b    (1'b0),
    .bist_addr      (8'd0),
    .bist_value     (1'b0),
    .bist_checker   (1'b0),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // Errors

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 16) $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors == 16) begin
      $display("UNIT FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Sum word of a readout, distinct for every readout and word
  function automatic logic [63:0] word_value(int serial, int index);
    logic [31:0] low;
    logic [31:0] high;
    low = 32'(serial) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77;
    high = (low ^ (low >> 15)) * 32'h2C1B_3C6D;
    return {high ^ 32'(index << 20), low};
  endfunction

  function automatic logic [63:0] header_value(int period_number, int set_number);
    return {32'd0, 16'(set_number), 16'(period_number)};
  endfunction

  // Packets due: the readout serial and the header numbers of each, oldest first
  int due_serial[$];
  int due_period[$];
  int due_set[$];

  // Numbers of the next packet since the last reset or flush, counted without wrapping
  longint period_count = 0;
  longint set_count = 0;

  // Progress
  longint readouts = 0;
  longint packets_checked = 0;
  longint beats_checked = 0;
  longint header_holds = 0;
  longint header_hold_cycles = 0;
  longint advances = 0;
  longint period_wraps = 0;
  longint set_wraps = 0;
  longint restarts = 0;
  int longest_header_hold = 0;

  // Partition side: one readout at a time, its phases and their words
  int serial = 0;
  bit readout_open = 1'b0;
  int phase_expected = 0;
  int words_left = 0;
  int word_index = 0;
  longint word_cycle = 0;
  bit words_ended = 1'b0;
  bit done_seen = 1'b0;
  bit advance_this = 1'b0;
  longint ready_fell = 0;

  // Result stream position and the beat held at the port
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int held_cycles = 0;
  int beat_index = 0;
  int last_period_seen = -1;
  int last_set_seen = -1;

  // Drop everything in flight, as a core reset or BIST run does
  function automatic void restart();
    beat_index = 0;
    held = 1'b0;
    due_serial.delete();
    due_period.delete();
    due_set.delete();
    period_count = 0;
    set_count = 0;
    readout_open = 1'b0;
    words_left = 0;
    words_ended = 1'b0;
    done_seen = 1'b0;
    restarts++;
  endfunction

  // Period marker: the packet's numbers are fixed here, and a commit applied at the marker
  // raises set_advance until the readout starts
  function automatic void marker(bit advance);
    due_serial.push_back(serial);
    due_period.push_back(int'(period_count % NUMBER_MODULUS));
    due_set.push_back(int'(set_count % NUMBER_MODULUS));
    period_count++;
    if (advance) begin
      set_count++;
      advances++;
    end
    readout_open = 1'b1;
    phase_expected = 0;
    words_ended = 1'b0;
    done_seen = 1'b0;
    word_index = 0;
    advance_this = advance;
    readouts++;
  endfunction

  // Phases and words, seen at the clock edge
  bit judging = 1'b0;

  always @(posedge clk) begin
    if (judging && rst_n && !flush) begin
      if (dump_start) begin
        if (!readout_open) fail("dump_start with no readout open");
        else if (dump_ready != 4'hF) fail($sformatf("dump_start with dump_ready 0b%04b", dump_ready));
        else if (words_left != 0) fail($sformatf("dump_start for phase %0d with %0d words of the previous phase still due", dump_phase, words_left));
        else if (int'(dump_phase) != phase_expected) fail($sformatf("dump_start for phase %0d, expected phase %0d", dump_phase, phase_expected));
        else begin
          words_left = dump_phase == PHASE_INTENSITY ? INTENSITY_WORDS : HALF_WORDS;
          word_cycle = cycle + WORD_LATENCY;
          phase_expected++;
        end
      end
      if (readout_done) begin
        if (!readout_open || !words_ended) fail("readout_done before the last intensity word");
        else if (done_seen) fail("readout_done twice in one readout");
        done_seen = 1'b1;
      end
    end
  end

  // Drive the words of the phase that was started, in one burst
  always @(negedge clk) begin
    if (words_left > 0 && cycle >= word_cycle) begin
      sum_valid = 1'b1;
      sum = word_value(serial, word_index);
      word_index++;
      words_left--;
      if (words_left == 0 && phase_expected == 3) words_ended = 1'b1;
    end else begin
      sum_valid = 1'b0;
      sum = {$urandom, $urandom};
    end
  end

  // Result stream: every beat against the packet due, and the hold of a beat not taken

  function automatic void check_beat(logic [63:0] data, logic last);
    logic [63:0] expected;
    int period_number;
    int set_number;
    if (due_serial.size() == 0) begin
      fail($sformatf("beat 0x%016h with no packet due", data));
      return;
    end
    if (beat_index == 0) begin
      expected = header_value(due_period[0], due_set[0]);
      period_number = int'(data[15:0]);
      set_number = int'(data[31:16]);
      if (data !== expected)
        fail($sformatf("readout %0d header 0x%016h: period %0d set %0d, expected period %0d set %0d", due_serial[0], data,
                       period_number, set_number, due_period[0], due_set[0]));
      if (last_period_seen == NUMBER_MODULUS - 1 && period_number == 0) period_wraps++;
      if (last_set_seen == NUMBER_MODULUS - 1 && set_number == 0) set_wraps++;
      last_period_seen = period_number;
      last_set_seen = set_number;
    end else begin
      expected = word_value(due_serial[0], beat_index - HEADER_BEATS);
      if (data !== expected)
        fail($sformatf("readout %0d beat %0d: got 0x%016h, expected 0x%016h", due_serial[0], beat_index, data, expected));
    end
    if (last !== (beat_index == BEATS - 1)) fail($sformatf("readout %0d beat %0d: res_tlast is %0b", due_serial[0], beat_index, last));
    beats_checked++;
    beat_index++;
    if (beat_index == BEATS) begin
      beat_index = 0;
      packets_checked++;
      void'(due_serial.pop_front());
      void'(due_period.pop_front());
      void'(due_set.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (judging && rst_n && !flush) begin
      if (held && (!res_tvalid || res_tdata !== held_data || res_tlast !== held_last))
        fail($sformatf("beat changed before its transfer: 0x%016h became 0x%016h (valid %0b)", held_data, res_tdata, res_tvalid));
      if (res_tvalid && !res_tready) begin
        held_cycles = held ? held_cycles + 1 : 1;
        if (beat_index == 0 && held_cycles == 1) header_holds++;
        if (beat_index == 0) header_hold_cycles++;
        if (beat_index == 0 && held_cycles > longest_header_hold) longest_header_hold = held_cycles;
      end
      held = res_tvalid && !res_tready;
      held_data = res_tdata;
      held_last = res_tlast;
      if (res_tvalid && res_tready) check_beat(res_tdata, res_tlast);
    end else begin
      held = 1'b0;
    end
  end

  // Back-pressure, with a hold of some length on the next header when asked

  int ready_permille = 1000;
  int header_hold_length = 0;
  int header_hold_left = 0;
  bit header_hold_armed = 1'b0;

  always @(negedge clk) begin
    if (header_hold_armed && beat_index == 0) begin
      res_tready = 1'b0;
      if (res_tvalid) begin
        header_hold_left--;
        if (header_hold_left <= 0) header_hold_armed = 1'b0;
      end
    end else begin
      res_tready = $urandom_range(999) < ready_permille;
    end
  end

  task automatic hold_next_header(input int length);
    header_hold_left = length;
    header_hold_armed = 1'b1;
  endtask

  // One readout: the four partitions raise dump_ready at their own times, the words follow each
  // dump_start, and dump_ready falls after the last intensity word. A reset or BIST run that
  // cuts in ends it. The next marker takes at least MARKER_SPACING cycles to reach the
  // partitions after they lower dump_ready, because it waits behind the readout.
  task automatic readout(input bit advance, input int gap);
    longint start;
    longint restarts_before;
    int raise[4];
    start = cycle;
    restarts_before = restarts;
    while (cycle < ready_fell + MARKER_SPACING) @(negedge clk);
    repeat (gap) @(negedge clk);
    marker(advance);
    set_advance = advance;
    for (int k = 0; k < 4; k++) raise[k] = $urandom_range(8);
    for (int step = 0; step <= 8; step++) begin
      for (int k = 0; k < 4; k++) if (raise[k] == step) dump_ready[k] = 1'b1;
      if (dump_ready == 4'hF) break;
      @(negedge clk);
      if (restarts != restarts_before) break;
    end

    // The commit's flag falls once phase 0 has started, as the configuration clears it
    while (!words_ended && restarts == restarts_before) begin
      @(negedge clk);
      if (phase_expected >= 1) set_advance = 1'b0;
      if (cycle - start > READOUT_LIMIT) begin
        fail($sformatf("readout %0d: phase %0d not finished after %0d cycles", serial, phase_expected, READOUT_LIMIT));
        break;
      end
    end
    for (int k = 0; k < 4; k++) raise[k] = $urandom_range(4, 1);
    for (int step = 1; step <= 4 && restarts == restarts_before; step++) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) if (raise[k] == step) dump_ready[k] = 1'b0;
    end
    ready_fell = cycle;
    while (!done_seen && restarts == restarts_before && cycle - start <= READOUT_LIMIT) @(negedge clk);
    if (restarts != restarts_before) begin
      set_advance = 1'b0;
      dump_ready = '0;
    end else if (!done_seen) begin
      fail($sformatf("readout %0d: no readout_done", serial));
    end
    set_advance = 1'b0;
    readout_open = 1'b0;
    serial++;
  endtask

  // Wait until every packet due has been sent
  task automatic drain();
    longint start;
    start = cycle;
    while (due_serial.size() != 0 && cycle - start < 40000) @(negedge clk);
    if (due_serial.size() != 0) fail($sformatf("%0d packets not sent after 40,000 cycles", due_serial.size()));
  endtask

  // Core reset, asserted between clock edges and released after the falling edge
  task automatic core_reset(input int cycles);
    #($urandom_range(6000) / 1000.0);
    rst_n = 1'b0;
    dump_ready = '0;
    set_advance = 1'b0;
    restart();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // BIST run as the collector sees it: flush around a test mode window
  task automatic bist_run(input int cycles);
    @(negedge clk);
    flush = 1'b1;
    dump_ready = '0;
    set_advance = 1'b0;
    restart();
    repeat (2) @(negedge clk);
    bist_mode = 1'b1;
    repeat (cycles) @(negedge clk);
    bist_mode = 1'b0;
    repeat (2) @(negedge clk);
    flush = 1'b0;
  endtask

  // Readouts of which one is cut by a reset or BIST run, which loses the packets in progress.
  // The cut comes within the first 250 cycles of that readout, before its last word.
  task automatic interrupted(input int count, input bit use_flush);
    int cut;
    string what;
    what = use_flush ? "BIST run" : "core reset";
    cut = $urandom_range(count - 1);
    for (int i = 0; i < count; i++) begin
      if (i == cut) begin
        fork
          readout($urandom_range(1), $urandom_range(3));
          begin
            repeat ($urandom_range(250, 5)) @(negedge clk);
            if (use_flush) bist_run($urandom_range(40, 4));
            else core_reset($urandom_range(6, 1));
          end
        join
        $display("collector: %s in readout %0d at cycle %0d", what, serial - 1, cycle);
      end else begin
        readout($urandom_range(1), $urandom_range(3));
      end
    end
  endtask

  initial begin
    int seed;
    int wrap_readouts;
    int lagging;
    seed = 1;
    wrap_readouts = NUMBER_MODULUS + 200;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wrap_readouts=%d", wrap_readouts));
    void'($urandom(seed));
    $display("collector: seed %0d, %0d readouts for the wrap", seed, wrap_readouts);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    judging = 1'b1;

    // Ready held high, then random back-pressure, with commits at random markers
    for (int i = 0; i < 6; i++) readout($urandom_range(1), $urandom_range(20));
    ready_permille = 500;
    for (int i = 0; i < 12; i++) readout($urandom_range(1), $urandom_range(3));
    ready_permille = 100;
    for (int i = 0; i < 6; i++) readout($urandom_range(1), 0);
    ready_permille = 950;
    drain();
    $display("collector: %0d packets after back-pressure at cycle %0d", packets_checked, cycle);

    // Holds on the header beat, short and past the whole collection of the next readout
    hold_next_header(1);
    readout(1'b1, 2);
    hold_next_header(3);
    readout(1'b0, 2);
    hold_next_header(700);
    readout(1'b1, 2);
    readout(1'b0, 0);
    hold_next_header(320);
    readout(1'b1, 0);
    drain();
    if (longest_header_hold < 700) fail($sformatf("the longest hold on a header was %0d cycles, 700 asked", longest_header_hold));
    $display("collector: %0d holds on a header beat, %0d cycles, the longest %0d", header_holds, header_hold_cycles, longest_header_hold);

    // Core reset and BIST run between packets and within readouts; an access in the first
    // cycle after each: the next marker comes at once and its packet numbers start from 0
    core_reset(3);
    readout(1'b1, 0);
    readout(1'b0, 0);
    drain();
    ready_permille = 600;
    interrupted(6, 1'b0);
    bist_run(30);
    readout(1'b0, 0);
    readout(1'b1, 1);
    interrupted(6, 1'b1);
    ready_permille = 300;
    interrupted(5, 1'b0);
    interrupted(5, 1'b1);
    ready_permille = 950;
    drain();
    $display("collector: %0d packets after resets and BIST runs at cycle %0d", packets_checked, cycle);

    // Both numbers across 65,535: the set number lags by the markers without a commit
    core_reset(2);
    lagging = 0;
    for (int i = 0; i < wrap_readouts; i++) begin
      if (i < 150) begin
        readout($urandom_range(1), 0);
      end else begin
        if (period_count % NUMBER_MODULUS == NUMBER_MODULUS - 1 || set_count % NUMBER_MODULUS == NUMBER_MODULUS - 1)
          hold_next_header($urandom_range(200, 20));
        readout(1'b1, 0);
      end
      if (i == 149) lagging = int'(period_count - set_count);
      if (i % 8192 == 8191) $display("collector: %0d readouts for the wrap at cycle %0d", i + 1, cycle);
    end
    drain();
    $display("collector: the set number lagged the period number by %0d", lagging);
    if (wrap_readouts >= NUMBER_MODULUS + lagging + 1) begin
      if (period_wraps != 1) fail($sformatf("the period number wrapped %0d times, expected once", period_wraps));
      if (set_wraps != 1) fail($sformatf("the set number wrapped %0d times, expected once", set_wraps));
      if (lagging == 0) fail("the set number never lagged the period number");
    end

    $display("collector: %0d readouts, %0d packets and %0d beats checked, %0d commits counted, %0d restarts", readouts,
             packets_checked, beats_checked, advances, restarts);
    $display("collector: period number wrapped %0d times, set number %0d times", period_wraps, set_wraps);
    if (packets_checked == 0) fail("no packet checked");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 40_000_000) begin
      $display("UNIT FAIL: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

endmodule
