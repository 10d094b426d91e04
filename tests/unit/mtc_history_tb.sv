// History loop unit testbench

module mtc_history_tb;

  import mtc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 256;
  localparam int ENTRY_BITS = STAMP_BITS + COUNT_BITS;
  localparam int STAMP_MASK = (1 << STAMP_BITS) - 1;
  localparam int SCRUB_LIMIT = 256;
  localparam int STARVE_LIMIT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.65 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Inputs, driven on the falling edge
  logic                                     flush = 1'b0;
  logic                                     run = 1'b0;
  logic                                     clear_valid = 1'b0;
  logic [7:0]                               clear_address = '0;
  logic                                     head_valid = 1'b0;
  logic                                     head_marker = 1'b0;
  logic [STAMP_BITS-1:0]                    head_stamp = '0;
  logic [LOCAL_PIXEL_BITS-1:0]              head_pixel = '0;
  logic [COUNT_BITS-1:0]                    head_count = '0;
  logic                                     record_room = 1'b0;
  logic                                     frame_end = 1'b0;
  logic [STAMP_BITS-1:0]                    scrub_reference = '0;

  // Outputs
  logic                                     head_pop;
  logic                                     marker_taken;
  logic                                     event_issued;
  logic                                     record_valid;
  logic [COUNT_BITS-1:0]                    record_count;
  logic [HISTORY_DEPTH-1:0]                 record_entry_valid;
  logic [HISTORY_DEPTH-1:0][8:0]            record_lag;
  logic [HISTORY_DEPTH-1:0][COUNT_BITS-1:0] record_entry_count;
  logic [1:0]                               men;
  logic [1:0]                               wen;
  logic [1:0]                               ren;
  logic [1:0][7:0]                          addr;
  logic [63:0]                              din;
  logic [1:0][63:0]                         dout;
  logic [1:0][63:0]                         read_data;

  mtc_history dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .run                (run),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_stamp         (head_stamp),
    .head_pixel         (head_pixel),
    .head_count         (head_count),
    .head_pop           (head_pop),
    .marker_taken       (marker_taken),
    .event_issued       (event_issued),
    .record_room        (record_room),
    .frame_end          (frame_end),
    .scrub_reference    (scrub_reference),
    .record_valid       (record_valid),
    .record_count       (record_count),
    .record_entry_valid (record_entry_valid),
    .record_lag         (record_lag),
    .record_entry_count (record_entry_count),
    .men                (men),
    .wen                (wen),
    .ren                (ren),
    .addr               (addr),
    .din                (din),
    .dout               (dout),
    .read_data          (read_data)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_memory
    mtc_sram_sp256x64 u_memory (
      .clk       (clk),
      .men       (men[macro]),
      .wen       (wen[macro]),
      .ren       (ren[macro]),
      .addr      (addr[macro]),
      .din       (din),
      .dout      (dout[macro]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (8'd0),
      .bist_din  (64'd0)
    );
  end

  // Errors

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 16) $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors == 16) $display("history: further errors not printed");
  endfunction

  // Model of the history words, newest entry first

  typedef struct {
    int stamp[HISTORY_DEPTH];
    int count[HISTORY_DEPTH];
  } word_t;

  typedef struct {
    int count;
    bit valid[HISTORY_DEPTH];
    int lag[HISTORY_DEPTH];
    int entry_count[HISTORY_DEPTH];
  } record_t;

  typedef struct {
    int word;
    word_t content;
    bit is_event;
  } write_t;

  word_t words[2][WORDS];
  record_t expected_records[$];
  write_t expected_writes[2][$];
  int scrub_pending = 0;
  int scrub_index = 0;

  // Interface rule: a lag from 1 to 512 pairs, anything else does not
  function automatic int lag_of(int now, int then);
    return (now - then) & STAMP_MASK;
  endfunction

  function automatic void clear_model();
    for (int macro = 0; macro < 2; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
          words[macro][word].stamp[entry] = 0;
          words[macro][word].count[entry] = 0;
        end
      end
    end
  endfunction

  // Statistics
  longint events = 0;
  longint scrubs = 0;
  longint markers = 0;
  longint skipped_reads = 0;
  longint records_checked = 0;
  longint entries_paired = 0;
  longint entries_expired = 0;
  longint writes_checked = 0;
  longint after_scrub[3] = '{0, 0, 0};
  longint after_event[3] = '{0, 0, 0};
  longint frame_ends = 0;
  longint saturated = 0;

  // Last three operations, for the statistics of back-to-back cases
  int recent_kind[3] = '{0, 0, 0};
  int recent_pixel[3] = '{-1, -1, -1};

  function automatic void note_operation(int kind, int pixel);
    for (int distance = 0; distance < 3; distance++) begin
      if (kind == 1 && recent_pixel[distance] == pixel) begin
        if (recent_kind[distance] == 2) after_scrub[distance]++;
        if (recent_kind[distance] == 1) after_event[distance]++;
      end
    end
  endfunction

  function automatic void shift_recent(int kind, int pixel);
    recent_kind[2] = recent_kind[1];
    recent_pixel[2] = recent_pixel[1];
    recent_kind[1] = recent_kind[0];
    recent_pixel[1] = recent_pixel[0];
    recent_kind[0] = kind;
    recent_pixel[0] = pixel;
  endfunction

  // Replay an issued event: its record, then the event becomes the newest entry
  function automatic void apply_event(int pixel, int stamp, int count);
    int macro;
    int word;
    int lag;
    record_t record;
    write_t write;
    macro = pixel & 1;
    word = pixel >> 1;
    record.count = count;
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      lag = lag_of(stamp, words[macro][word].stamp[entry]);
      record.valid[entry] = words[macro][word].count[entry] != 0 && lag >= 1 && lag <= MAX_LAG;
      record.lag[entry] = lag;
      record.entry_count[entry] = words[macro][word].count[entry];
    end
    expected_records.push_back(record);
    for (int entry = HISTORY_DEPTH - 1; entry > 0; entry--) begin
      words[macro][word].stamp[entry] = words[macro][word].stamp[entry - 1];
      words[macro][word].count[entry] = words[macro][word].count[entry - 1];
    end
    words[macro][word].stamp[0] = stamp;
    words[macro][word].count[0] = count;
    write.word = word;
    write.content = words[macro][word];
    write.is_event = 1'b1;
    expected_writes[macro].push_back(write);
  endfunction

  // Replay a scrub: every entry with a lag over 512 is emptied
  function automatic void apply_scrub(int macro, int word, int reference);
    write_t write;
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      if (words[macro][word].count[entry] != 0 && lag_of(reference, words[macro][word].stamp[entry]) > MAX_LAG) begin
        words[macro][word].count[entry] = 0;
        entries_expired++;
      end
    end
    write.word = word;
    write.content = words[macro][word];
    write.is_event = 1'b0;
    expected_writes[macro].push_back(write);
  endfunction

  // Compare a record with the replayed one; only pairing entries carry a lag and count
  function automatic void check_record();
    record_t expected;
    if (expected_records.size() == 0) begin
      fail("record with no event issued");
      return;
    end
    expected = expected_records.pop_front();
    records_checked++;
    if (record_count !== COUNT_BITS'(expected.count))
      fail($sformatf("record count %0d, expected %0d", record_count, expected.count));
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      if (record_entry_valid[entry] !== expected.valid[entry]) begin
        fail($sformatf("record entry %0d valid %0b, expected %0b (lag %0d, count %0d)", entry, record_entry_valid[entry],
                       expected.valid[entry], expected.lag[entry], expected.entry_count[entry]));
      end else if (expected.valid[entry]) begin
        entries_paired++;
        if (record_lag[entry] !== 9'(expected.lag[entry] - 1))
          fail($sformatf("record entry %0d lag-1 %0d, expected %0d", entry, record_lag[entry], expected.lag[entry] - 1));
        if (record_entry_count[entry] !== COUNT_BITS'(expected.entry_count[entry]))
          fail($sformatf("record entry %0d count %0d, expected %0d", entry, record_entry_count[entry], expected.entry_count[entry]));
      end
    end
  endfunction

  // Compare a write-back with the replayed word; an empty entry's stamp is free
  function automatic void check_write(int macro);
    write_t expected;
    int stamp;
    int count;
    string operation;
    if (expected_writes[macro].size() == 0) begin
      fail($sformatf("memory %0d written at %0d with no operation issued", macro, addr[macro]));
      return;
    end
    expected = expected_writes[macro].pop_front();
    writes_checked++;
    operation = "a scrub";
    if (expected.is_event) operation = "an event";
    if (addr[macro] !== 8'(expected.word))
      fail($sformatf("memory %0d written at %0d, expected %0d", macro, addr[macro], expected.word));
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      stamp = din[entry * ENTRY_BITS +: STAMP_BITS];
      count = din[entry * ENTRY_BITS + STAMP_BITS +: COUNT_BITS];
      if (count != expected.content.count[entry] || (count != 0 && stamp != expected.content.stamp[entry]))
        fail($sformatf("memory %0d word %0d entry %0d written as stamp %0d count %0d after %s, expected stamp %0d count %0d",
                       macro, expected.word, entry, stamp, count, operation,
                       expected.content.stamp[entry], expected.content.count[entry]));
    end
  endfunction

  // Monitor: check write-backs and records, then replay what issues in this cycle

  bit checking = 1'b0;
  bit popped = 1'b0;
  int starved = 0;

  always @(posedge clk) begin
    int scrub_macro;
    bit scrub_read;
    bit scrub_done;
    popped = head_pop;
    if (checking) begin

      // Write-backs of operations issued two cycles ago
      for (int macro = 0; macro < 2; macro++) begin
        if (men[macro] && wen[macro] && !clear_valid) check_write(macro);
      end

      // Records, in issue order
      if (record_valid) check_record();

      // Events that must not issue
      if (event_issued && !record_room) fail("event issued without record room");
      if ((event_issued || marker_taken) && !run) fail("head taken while run is low");
      if (head_pop !== (event_issued || marker_taken)) fail("head_pop differs from the issued event or marker");
      if (marker_taken && !(head_valid && head_marker)) fail("marker taken with no marker at the head");
      if (event_issued && !(head_valid && !head_marker)) fail("event issued with no event at the head");

      // Events
      scrub_read = 1'b0;
      scrub_macro = 0;
      if (event_issued) begin
        if (!ren[head_pixel[0]]) skipped_reads++;
        if (ren[!head_pixel[0]]) fail("event read on the other memory");
        note_operation(1, head_pixel);
        apply_event(head_pixel, head_stamp, head_count);
        shift_recent(1, head_pixel);
        events++;
      end else begin
        for (int macro = 0; macro < 2; macro++) begin
          if (men[macro] && ren[macro]) begin
            if (scrub_read) fail("two scrub reads in one cycle");
            scrub_read = 1'b1;
            scrub_macro = macro;
          end
        end
        if (scrub_read) begin
          if (scrub_macro != scrub_index % 2 || addr[scrub_macro] !== 8'((scrub_index / 2) % WORDS))
            fail($sformatf("scrub %0d read memory %0d word %0d, expected memory %0d word %0d", scrub_index, scrub_macro,
                           addr[scrub_macro], scrub_index % 2, (scrub_index / 2) % WORDS));
          if (scrub_pending == 0) fail("scrub with none pending");
          apply_scrub(scrub_macro, addr[scrub_macro], scrub_reference);
          shift_recent(2, 2 * addr[scrub_macro] + scrub_macro);
          scrub_index++;
          scrubs++;
        end else begin
          shift_recent(0, -1);
        end
      end
      if (marker_taken) markers++;

      // Pending scrubs: one per frame end, up to 256, each a read of both memories
      scrub_done = scrub_read && scrub_macro == 1;
      if (frame_end && !scrub_done && scrub_pending != SCRUB_LIMIT) scrub_pending++;
      else if (!frame_end && scrub_done) scrub_pending--;
      if (frame_end) frame_ends++;
      if (scrub_pending == SCRUB_LIMIT) saturated++;

      // Progress
      if (run && head_valid && record_room && !head_pop && scrub_pending == 0) starved++;
      else starved = 0;
      if (starved > STARVE_LIMIT) begin
        fail($sformatf("no event taken for %0d cycles with room and no scrub pending", STARVE_LIMIT));
        starved = 0;
      end
    end
  end

  // Stimulus

  int seed = 1;
  longint cycles = 200000;
  int frame = 0;
  int frame_end_permille = 100;
  int room_permille = 800;
  int head_gap_permille = 150;
  int last_pixels[$];
  bit traffic = 1'b0;

  // A third of the events hit the next word to scrub or the one just scrubbed, a third a recent pixel
  function automatic int next_pixel();
    int choice;
    choice = $urandom_range(2);
    if (choice == 0) return (scrub_index - $urandom_range(1)) & 9'h1FF;
    if (choice == 1 && last_pixels.size() != 0) return last_pixels[$urandom_range(last_pixels.size() - 1)];
    return $urandom_range(511);
  endfunction

  task automatic drive_cycle();
    @(negedge clk);
    frame_end = 1'b0;
    if (!traffic) return;

    // New head after a pop, or after a gap
    if (popped || !head_valid) begin
      if ($urandom_range(999) < head_gap_permille) begin
        head_valid = 1'b0;
      end else begin
        head_valid = 1'b1;
        head_marker = $urandom_range(99) == 0;
        head_pixel = next_pixel();
        head_count = COUNT_BITS'($urandom_range(3, 1));
        head_stamp = STAMP_BITS'(frame - ($urandom_range(9) == 0 ? $urandom_range(3) : 0));
        if (!head_marker) begin
          last_pixels.push_back(head_pixel);
          if (last_pixels.size() > 4) void'(last_pixels.pop_front());
        end
      end
      popped = 1'b0;
    end

    // Frame ends, room and run
    if ($urandom_range(999) < frame_end_permille) begin
      frame_end = 1'b1;
      frame = frame + 1;
    end
    record_room = $urandom_range(999) < room_permille;
    if (run && $urandom_range(999) == 0) run = 1'b0;
    else if (!run && $urandom_range(9) == 0) run = 1'b1;
    scrub_reference = head_valid && !head_marker ? head_stamp : STAMP_BITS'(frame);
  endtask

  // Stop the traffic and let every pending scrub finish
  task automatic quiesce();
    traffic = 1'b0;
    @(negedge clk);
    run = 1'b0;
    head_valid = 1'b0;
    frame_end = 1'b0;
    repeat (4 * SCRUB_LIMIT + 8) @(negedge clk);
    if (scrub_pending != 0) fail($sformatf("%0d scrubs still pending after the traffic stopped", scrub_pending));
    if (expected_records.size() != 0) fail($sformatf("%0d records never came out", expected_records.size()));
    for (int macro = 0; macro < 2; macro++) begin
      if (expected_writes[macro].size() != 0) fail($sformatf("%0d writes to memory %0d never came", expected_writes[macro].size(), macro));
    end
  endtask

  // Clear both memories, as after a reset or a BIST run
  task automatic clear_memories();
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      clear_valid = 1'b1;
      clear_address = 8'(word);
    end
    @(negedge clk);
    clear_valid = 1'b0;
    clear_model();
  endtask

  initial begin
    longint phase_end;
    bit flushed;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("history: seed %0d, %0d cycles", seed, cycles);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    clear_memories();
    frame = $urandom_range(STAMP_MASK);

    // Traffic in phases of different frame, room and gap rates
    phase_end = 0;
    flushed = 1'b0;
    traffic = 1'b1;
    run = 1'b1;
    while (cycle < cycles) begin
      if (cycle >= phase_end) begin
        case ($urandom_range(4))
          0: frame_end_permille = 0;
          1: frame_end_permille = 20;
          2: frame_end_permille = 150;
          3: frame_end_permille = 333;
          default: frame_end_permille = 480;
        endcase
        room_permille = $urandom_range(1000, 500);
        head_gap_permille = $urandom_range(400);
        phase_end = cycle + $urandom_range(3000, 500);
      end

      // Once in the run, flush and clear as a BIST run would
      if (!flushed && cycle >= cycles / 2) begin
        flushed = 1'b1;
        quiesce();
        $display("history: flush and clear at cycle %0d", cycle);
        @(negedge clk);
        flush = 1'b1;
        repeat (4) @(negedge clk);
        flush = 1'b0;
        scrub_index = 0;
        clear_memories();
        traffic = 1'b1;
        run = 1'b1;
      end
      drive_cycle();
    end
    quiesce();

    $display("history: %0d events (%0d reads skipped), %0d scrub reads, %0d markers, %0d frame ends, %0d cycles with %0d scrubs pending",
             events, skipped_reads, scrubs, markers, frame_ends, saturated, SCRUB_LIMIT);
    $display("history: %0d records and %0d write-backs checked, %0d entries paired, %0d entries emptied by scrubs",
             records_checked, writes_checked, entries_paired, entries_expired);
    $display("history: events on the word of a scrub 1, 2 and 3 operations earlier: %0d, %0d, %0d",
             after_scrub[0], after_scrub[1], after_scrub[2]);
    $display("history: events on the word of an event 1, 2 and 3 operations earlier: %0d, %0d, %0d",
             after_event[0], after_event[1], after_event[2]);
    if (events < cycles / 10 || scrubs < cycles / 10 || entries_paired == 0 || entries_expired == 0)
      fail("too little traffic for the check to mean anything");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 2 * cycles + 20000) begin
      $display("UNIT FAIL: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

endmodule
