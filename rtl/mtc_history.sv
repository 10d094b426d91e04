// Pixel history pipeline

module mtc_history
  import mtc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    flush,
  input  logic                                    run,
  input  logic                                    clear_valid,
  input  logic [7:0]                              clear_address,
  input  logic                                    head_valid,
  input  logic                                    head_marker,
  input  logic [STAMP_BITS-1:0]                   head_stamp,
  input  logic [LOCAL_PIXEL_BITS-1:0]             head_pixel,
  input  logic [COUNT_BITS-1:0]                   head_count,
  output logic                                    head_pop,
  output logic                                    marker_taken,
  output logic                                    event_issued,
  input  logic                                    record_room,
  input  logic                                    frame_end,
  input  logic [STAMP_BITS-1:0]                   scrub_reference,
  output logic                                    record_valid,
  output logic [COUNT_BITS-1:0]                   record_count,
  output logic [HISTORY_DEPTH-1:0]                record_entry_valid,
  output logic [HISTORY_DEPTH-1:0][8:0]           record_lag,
  output logic [HISTORY_DEPTH-1:0][COUNT_BITS-1:0] record_entry_count,
  output logic [1:0]                              men,
  output logic [1:0]                              wen,
  output logic [1:0]                              ren,
  output logic [1:0][7:0]                         addr,
  output logic [63:0]                             din,
  input  logic [1:0][63:0]                        dout,
  output logic [1:0][63:0]                        read_data
);

  localparam int ENTRY_BITS = STAMP_BITS + COUNT_BITS;
  localparam int SCRUB_LIMIT = 256;
  localparam int PENDING_BITS = $clog2(SCRUB_LIMIT + 1);

  logic                                 head_macro;
  logic [7:0]                           head_word;
  logic                                 issue_valid;
  logic                                 issue_macro;
  logic [1:0]                           fetch_busy;
  logic [1:0]                           fetch_event_busy;
  logic [1:0]                           write_busy;
  logic [1:0]                           update_event_busy;
  logic [PENDING_BITS-1:0]              scrub_pending;
  logic [8:0]                           scrub_pointer;
  logic                                 scrub_macro;
  logic                                 scrub_issue;
  logic                                 scrub_finished;
  logic                                 fetch_replaces;
  logic                                 update_replaces;
  logic                                 fetch_match;
  logic                                 update_match;
  logic                                 last_match;
  logic                                 event_forwarded;
  logic                                 event_issue;
  logic                                 marker_issue;
  logic [7:0]                           issue_word;

  logic                                 fetch_valid;
  logic                                 fetch_event;
  logic                                 fetch_macro;
  logic [7:0]                           fetch_word;
  logic [STAMP_BITS-1:0]                fetch_stamp;
  logic [COUNT_BITS-1:0]                fetch_count;
  logic                                 update_valid;
  logic                                 update_event;
  logic                                 update_macro;
  logic [7:0]                           update_word;
  logic [STAMP_BITS-1:0]                update_stamp;
  logic [COUNT_BITS-1:0]                update_count;
  logic                                 fetch_loads_last;
  logic                                 fetch_from_recent;
  logic                                 fetch_from_last;
  logic                                 update_from_recent;
  logic [1:0]                           update_from_last;
  logic [1:0]                           update_from_read;

  logic [63:0]                          recent_data;
  logic [1:0]                           last_valid;
  logic [1:0][7:0]                      last_word;
  logic [1:0][63:0]                     last_data;

  logic [63:0]                          old_word;
  logic [63:0]                          scrubbed_word;
  logic [63:0]                          new_word;
  logic [HISTORY_DEPTH-1:0][STAMP_BITS-1:0] lag;

  // Local pixel bit 0 picks the memory, bits 8:1 the word
  assign head_macro = head_pixel[0];
  assign head_word = head_pixel[8:1];

  // Skip the read when the word is sure to be forwarded at the update, so a hot pixel costs only its write.
  // The per-memory busy flags are registers of their own, because update_macro also selects the read data.
  assign fetch_replaces = fetch_event_busy[head_macro];
  assign update_replaces = update_event_busy[head_macro];
  assign fetch_match = fetch_busy[head_macro] && fetch_word == head_word;
  assign update_match = update_replaces && update_word == head_word;
  assign last_match = last_valid[head_macro] && last_word[head_macro] == head_word;
  assign event_forwarded = fetch_match || (!fetch_replaces && (update_match || (!update_replaces && last_match)));

  // Scrubs go ahead of events, one memory at a time
  assign scrub_macro = scrub_pointer[0];
  assign scrub_issue = scrub_pending != '0 && !write_busy[scrub_macro] && !clear_valid && !flush;
  assign scrub_finished = scrub_issue && scrub_macro;
  assign event_issue = run && head_valid && !head_marker && record_room && !scrub_issue && (event_forwarded || !write_busy[head_macro]);
  assign marker_issue = run && head_valid && head_marker;

  assign head_pop = event_issue || marker_issue;
  assign marker_taken = marker_issue;
  assign event_issued = event_issue;

  // Count frame ends not yet scrubbed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_pending <= '0;
      scrub_pointer <= '0;
    end else if (flush) begin
      scrub_pending <= '0;
      scrub_pointer <= '0;
    end else begin
      if (frame_end && !scrub_finished && scrub_pending != PENDING_BITS'(SCRUB_LIMIT)) begin
        scrub_pending <= scrub_pending + 1'b1;
      end else if (!frame_end && scrub_finished) begin
        scrub_pending <= scrub_pending - 1'b1;
      end
      if (scrub_issue) begin
        scrub_pointer <= scrub_pointer + 1'b1;
      end
    end
  end

  // Drive the memories: write-back, clear or read
  assign issue_word = scrub_issue ? scrub_pointer[8:1] : head_word;

  for (genvar macro = 0; macro < 2; macro++) begin : g_port
    logic read;

    assign read = (event_issue && !event_forwarded && head_macro == 1'(macro)) || (scrub_issue && scrub_macro == 1'(macro));
    assign men[macro] = (read || write_busy[macro] || clear_valid) && !flush;
    assign wen[macro] = write_busy[macro] || clear_valid;
    assign ren[macro] = read;
    assign addr[macro] = write_busy[macro] ? update_word : (clear_valid ? clear_address : issue_word);
  end

  assign din = clear_valid ? '0 : new_word;

  // Register read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  // Pick the forwarding source one cycle ahead: the operation now updating is next cycle's recent write
  assign fetch_loads_last = update_valid && update_macro == fetch_macro && (update_event || (last_valid[fetch_macro] && last_word[fetch_macro] == update_word));
  assign fetch_from_recent = update_valid && update_macro == fetch_macro && update_word == fetch_word;
  assign fetch_from_last = !fetch_loads_last && last_valid[fetch_macro] && last_word[fetch_macro] == fetch_word;

  // Carry each operation to its update cycle, where its memory writes back
  assign issue_valid = (scrub_issue || event_issue) && !flush;
  assign issue_macro = scrub_issue ? scrub_macro : head_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy <= '0;
      fetch_event_busy <= '0;
      write_busy <= '0;
      update_event_busy <= '0;
    end else begin
      fetch_busy[0] <= issue_valid && !issue_macro;
      fetch_busy[1] <= issue_valid && issue_macro;
      fetch_event_busy[0] <= event_issue && !flush && !head_macro;
      fetch_event_busy[1] <= event_issue && !flush && head_macro;
      write_busy <= fetch_busy & {2{!flush}};
      update_event_busy <= fetch_event_busy & {2{!flush}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_event <= 1'b0;
      fetch_macro <= 1'b0;
      fetch_word <= '0;
      fetch_stamp <= '0;
      fetch_count <= '0;
      update_valid <= 1'b0;
      update_from_recent <= 1'b0;
      update_from_last <= '0;
      update_from_read <= '0;
      update_event <= 1'b0;
      update_macro <= 1'b0;
      update_word <= '0;
      update_stamp <= '0;
      update_count <= '0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_event <= event_issue;
      fetch_macro <= issue_macro;
      fetch_word <= issue_word;
      fetch_stamp <= scrub_issue ? scrub_reference : head_stamp;
      fetch_count <= head_count;
      update_valid <= fetch_valid && !flush;
      update_from_recent <= fetch_from_recent;
      for (int macro = 0; macro < 2; macro++) begin
        update_from_last[macro] <= !fetch_from_recent && fetch_from_last && fetch_macro == 1'(macro);
        update_from_read[macro] <= !fetch_from_recent && !fetch_from_last && fetch_macro == 1'(macro);
      end
      update_event <= fetch_event;
      update_macro <= fetch_macro;
      update_word <= fetch_word;
      update_stamp <= fetch_stamp;
      update_count <= fetch_count;
    end
  end

  // Take the newest copy: last cycle's write, the memory's last event write, or the read.
  // The choice is decoded a cycle early, so no select reaches all 64 bits through update_macro.
  always_comb begin
    old_word = {64{update_from_recent}} & recent_data;
    for (int macro = 0; macro < 2; macro++) begin
      old_word = old_word | ({64{update_from_last[macro]}} & last_data[macro]) | ({64{update_from_read[macro]}} & read_data[macro]);
    end
  end

  // Form lags against the event, or against the scrub reference
  for (genvar entry = 0; entry < HISTORY_DEPTH; entry++) begin : g_entry
    logic [STAMP_BITS-1:0] old_stamp;
    logic [COUNT_BITS-1:0] old_count;
    logic                  recent;
    logic                  expired;

    assign old_stamp = old_word[entry*ENTRY_BITS +: STAMP_BITS];
    assign old_count = old_word[entry*ENTRY_BITS + STAMP_BITS +: COUNT_BITS];

    // Lag minus one, so lags 1 to 512 are exactly the values below 512
    assign lag[entry] = update_stamp + ~old_stamp;
    assign recent = lag[entry][STAMP_BITS-1:9] == '0;
    assign expired = !recent && lag[entry] != '1;

    assign record_entry_valid[entry] = recent && old_count != '0;
    assign record_lag[entry] = lag[entry][8:0];
    assign record_entry_count[entry] = old_count;

    assign scrubbed_word[entry*ENTRY_BITS +: ENTRY_BITS] = {old_count & {COUNT_BITS{!expired}}, old_stamp};
  end

  // Shift the event in as the newest entry, dropping the oldest
  assign new_word = update_event ? {old_word[63-ENTRY_BITS:0], update_count, update_stamp} : scrubbed_word;

  assign record_valid = update_valid && update_event;
  assign record_count = update_count;

  // Keep last cycle's write for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_data <= '0;
    end else begin
      recent_data <= new_word;
    end
  end

  // Keep each memory's last event write, and follow scrubs of that word
  for (genvar macro = 0; macro < 2; macro++) begin : g_last
    logic hit;
    logic load;

    assign hit = last_valid[macro] && last_word[macro] == update_word;
    assign load = update_valid && update_macro == 1'(macro) && (update_event || hit);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_valid[macro] <= 1'b0;
        last_word[macro] <= '0;
        last_data[macro] <= '0;
      end else if (flush || clear_valid) begin
        last_valid[macro] <= 1'b0;
      end else if (load) begin
        last_valid[macro] <= 1'b1;
        last_word[macro] <= update_word;
        last_data[macro] <= new_word;
      end
    end
  end

endmodule
