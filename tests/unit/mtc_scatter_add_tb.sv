// Scatter-add unit testbench

module mtc_scatter_add_tb;

  import mtc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 256;
  localparam int RECORD_DELAY = 2;
  localparam int DRAIN_LIMIT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.65 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Inputs, driven on the falling edge
  logic                                     flush = 1'b0;
  logic                                     event_issued = 1'b0;
  logic                                     record_valid = 1'b0;
  logic [COUNT_BITS-1:0]                    record_count = '0;
  logic [THRESHOLDS-1:0]                    record_reached = '0;
  logic [HISTORY_DEPTH-1:0]                 record_entry_valid = '0;
  logic [HISTORY_DEPTH-1:0][8:0]            record_lag = '0;
  logic [HISTORY_DEPTH-1:0][COUNT_BITS-1:0] record_entry_count = '0;
  logic                                     readout_valid = 1'b0;
  logic [7:0]                               readout_address = '0;
  logic                                     clear_valid = 1'b0;
  logic [7:0]                               clear_address = '0;

  // Outputs
  logic                                     record_room;
  logic                                     intensity_valid;
  logic [3:0]                               intensity_ring;
  logic [COUNT_BITS-1:0]                    intensity_count;
  logic                                     drained;
  logic [1:0][ACCUM_BITS-1:0]               read_data;
  logic [1:0]                               a_men;
  logic [1:0][7:0]                          a_addr;
  logic [1:0][ACCUM_BITS-1:0]               a_dout;
  logic [1:0]                               b_men;
  logic [1:0][7:0]                          b_addr;
  logic [1:0][ACCUM_BITS-1:0]               b_din;

  mtc_scatter_add dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .event_issued       (event_issued),
    .record_room        (record_room),
    .record_valid       (record_valid),
    .record_count       (record_count),
    .record_reached     (record_reached),
    .record_entry_valid (record_entry_valid),
    .record_lag         (record_lag),
    .record_entry_count (record_entry_count),
    .intensity_valid    (intensity_valid),
    .intensity_ring     (intensity_ring),
    .intensity_count    (intensity_count),
    .drained            (drained),
    .readout_valid      (readout_valid),
    .readout_address    (readout_address),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .read_data          (read_data),
    .a_men              (a_men),
    .a_addr             (a_addr),
    .a_dout             (a_dout),
    .b_men              (b_men),
    .b_addr             (b_addr),
    .b_din              (b_din)
  );

  // Port A reads and port B writes, as in the partition
  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    logic [ACCUM_BITS-1:0] b_dout;

    mtc_sram_tp256x32 u_memory (
      .clk         (clk),
      .a_men       (a_men[bank]),
      .a_wen       (1'b0),
      .a_ren       (1'b1),
      .a_addr      (a_addr[bank]),
      .a_din       ('0),
      .a_dout      (a_dout[bank]),
      .b_men       (b_men[bank]),
      .b_wen       (1'b1),
      .b_ren       (1'b0),
      .b_addr      (b_addr[bank]),
      .b_din       (b_din[bank]),
      .b_dout      (b_dout),
      .bist_en     (1'b0),
      .a_bist_men  (1'b0),
      .a_bist_wen  (1'b0),
      .a_bist_ren  (1'b0),
      .a_bist_addr (8'd0),
      .a_bist_din  (32'd0),
      .b_bist_men  (1'b0),
      .b_bist_wen  (1'b0),
      .b_bist_ren  (1'b0),
      .b_bist_addr (8'd0),
      .b_bist_din  (32'd0)
    );
  end

  // Errors

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 16) $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors == 16) $display("scatter-add: further errors not printed");
  endfunction

  // Model: accumulators by ring and bin, and intensity updates in event order

  typedef struct {
    int count;
    logic [THRESHOLDS-1:0] reached;
    bit valid[HISTORY_DEPTH];
    int lag[HISTORY_DEPTH];
    int entry_count[HISTORY_DEPTH];
  } record_t;

  bit [ACCUM_BITS-1:0] sums[RINGS][BINS];
  int expected_rings[$];
  int expected_counts[$];
  longint updates = 0;
  longint records = 0;
  longint accumulators_checked = 0;
  longint nonzero_checked = 0;

  // Bin of a lag, as the interface specification defines it
  function automatic int bin_of(int lag);
    int m;
    int j;
    m = lag - 1;
    if (m < 8) return m;
    j = $clog2(m + 1) - 1 - 2;
    return 4 * j + (m >> j);
  endfunction

  function automatic int ring_of(logic [THRESHOLDS-1:0] reached);
    return $countones(reached);
  endfunction

  function automatic void apply_record(record_t record);
    int ring;
    ring = ring_of(record.reached);
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      if (record.valid[entry]) begin
        sums[ring][bin_of(record.lag[entry])] += ACCUM_BITS'(record.count * record.entry_count[entry]);
        updates++;
      end
    end
    expected_rings.push_back(ring);
    expected_counts.push_back(record.count);
    records++;
  endfunction

  function automatic void clear_model();
    for (int ring = 0; ring < RINGS; ring++) begin
      for (int bin = 0; bin < BINS; bin++) sums[ring][bin] = '0;
    end
  endfunction

  // Bank and word of an accumulator: bins 2k and 2k+1 share word {ring, k}, in banks k[0]^k[1] and the other
  function automatic int bin_in_bank(int bank, int address);
    int pair;
    pair = address & 15;
    return 2 * pair + (bank ^ (pair & 1) ^ ((pair >> 1) & 1));
  endfunction

  // Records, issued as the history would: one event per cycle, its record two cycles later

  int seed = 1;
  int rounds = 8;
  int events_per_round = 20000;
  int issue_permille = 700;
  int wide_lag_permille = 200;
  int ring_choice[3];
  record_t in_flight[$];
  longint issue_cycle[$];
  int outstanding = 0;

  function automatic record_t random_record();
    record_t record;
    int lags[5];
    int ring;
    lags = '{1, 2, 4, 6, 7};
    record.count = $urandom_range(3, 1);
    record.reached = '0;
    ring = ring_choice[$urandom_range(2)];
    for (int k = 0; k < ring; k++) begin
      int position;
      do position = $urandom_range(THRESHOLDS - 1); while (record.reached[position]);
      record.reached[position] = 1'b1;
    end
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      record.valid[entry] = $urandom_range(99) < 75;
      if ($urandom_range(999) < wide_lag_permille) record.lag[entry] = $urandom_range(MAX_LAG, 1);
      else record.lag[entry] = lags[$urandom_range(4)];
      record.entry_count[entry] = record.valid[entry] ? $urandom_range(3, 1) : $urandom_range(3);
    end
    return record;
  endfunction

  // Monitor: room, intensity updates and the drained flag
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (event_issued && !record_room) fail("event issued without record room");
      if (intensity_valid) begin
        if (expected_rings.size() == 0) begin
          fail("intensity update with no record");
        end else begin
          if (intensity_ring !== 4'(expected_rings[0]) || intensity_count !== COUNT_BITS'(expected_counts[0]))
            fail($sformatf("intensity update ring %0d count %0d, expected ring %0d count %0d", intensity_ring, intensity_count,
                           expected_rings[0], expected_counts[0]));
          void'(expected_rings.pop_front());
          void'(expected_counts.pop_front());
        end
      end
      if (drained && expected_rings.size() != 0) fail($sformatf("drained with %0d records not taken", expected_rings.size()));
    end
  end

  // One cycle of traffic; issue is false to let the records run out
  task automatic drive_cycle(input bit issue);
    record_t record;
    @(negedge clk);
    event_issued = 1'b0;
    record_valid = 1'b0;

    // Record of an event issued two cycles ago
    if (issue_cycle.size() != 0 && cycle - issue_cycle[0] >= RECORD_DELAY) begin
      void'(issue_cycle.pop_front());
      record = in_flight.pop_front();
      record_valid = 1'b1;
      record_count = COUNT_BITS'(record.count);
      record_reached = record.reached;
      for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
        record_entry_valid[entry] = record.valid[entry];
        record_lag[entry] = 9'(record.lag[entry] - 1);
        record_entry_count[entry] = COUNT_BITS'(record.entry_count[entry]);
      end
      apply_record(record);
    end else begin
      record_count = COUNT_BITS'($urandom);
      record_reached = THRESHOLDS'($urandom);
      record_entry_valid = HISTORY_DEPTH'($urandom);
      record_lag = {HISTORY_DEPTH{9'($urandom)}};
    end

    // Next event, when the scatter-add has room
    if (issue && record_room && $urandom_range(999) < issue_permille) begin
      event_issued = 1'b1;
      in_flight.push_back(random_record());
      issue_cycle.push_back(cycle);
    end
  endtask

  // Compare both banks' words at one address, two cycles after its read
  function automatic void check_word(int word);
    int ring;
    int bin;
    ring = word >> 4;
    for (int bank = 0; bank < 2; bank++) begin
      bin = bin_in_bank(bank, word);
      accumulators_checked++;
      if (sums[ring][bin] != 0) nonzero_checked++;
      if (read_data[bank] !== sums[ring][bin])
        fail($sformatf("ring %0d bin %0d (bank %0d word %0d) reads %0d, expected %0d", ring, bin, bank, word, read_data[bank],
                       sums[ring][bin]));
    end
  endfunction

  // Wait for the queues to drain, then read out and clear every word, as the readout does
  task automatic read_out();
    int waited;
    waited = 0;
    while (issue_cycle.size() != 0) drive_cycle(1'b0);
    while (!drained) begin
      drive_cycle(1'b0);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("not drained %0d cycles after the last record", DRAIN_LIMIT));
        break;
      end
    end
    if (expected_rings.size() != 0) fail($sformatf("%0d intensity updates missing", expected_rings.size()));
    for (int step = 0; step < WORDS + 2; step++) begin
      @(negedge clk);
      if (step >= 2) check_word(step - 2);
      readout_valid = step < WORDS;
      readout_address = 8'(step);
    end
    @(negedge clk);
    readout_valid = 1'b0;
    clear_model();
  endtask

  initial begin
    longint phase_end;
    int round_events;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("events=%d", events_per_round));
    void'($urandom(seed));
    $display("scatter-add: seed %0d, %0d rounds of %0d events", seed, rounds, events_per_round);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;

    // Clear both banks, as after a reset
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      clear_valid = 1'b1;
      clear_address = 8'(address);
    end
    @(negedge clk);
    clear_valid = 1'b0;
    clear_model();

    // Rounds over three rings each, with random gaps in phases
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 3; k++) ring_choice[k] = $urandom_range(RINGS - 1);
      round_events = 0;
      phase_end = 0;
      while (round_events < events_per_round) begin
        if (cycle >= phase_end) begin
          issue_permille = $urandom_range(2) == 0 ? 1000 : $urandom_range(1000, 100);
          wide_lag_permille = $urandom_range(400);
          phase_end = cycle + $urandom_range(2000, 200);
        end
        drive_cycle(1'b1);
        if (event_issued) round_events++;
      end
      read_out();
      $display("scatter-add: round %0d, rings %0d, %0d and %0d, read out at cycle %0d", round, ring_choice[0], ring_choice[1],
               ring_choice[2], cycle);
    end

    $display("scatter-add: %0d records, %0d updates, %0d accumulators compared (%0d nonzero)", records, updates,
             accumulators_checked, nonzero_checked);
    if (records == 0 || nonzero_checked == 0) fail("too little traffic for the check to mean anything");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > longint'(rounds) * events_per_round * 20 + 100000) begin
      $display("UNIT FAIL: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

endmodule
