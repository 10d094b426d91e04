// Scatter-add into the accumulator banks

module mtc_scatter_add
  import mtc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    flush,
  input  logic                                    event_issued,
  output logic                                    record_room,
  input  logic                                    record_valid,
  input  logic [COUNT_BITS-1:0]                   record_count,
  input  logic [THRESHOLDS-1:0]                   record_reached,
  input  logic [HISTORY_DEPTH-1:0]                record_entry_valid,
  input  logic [HISTORY_DEPTH-1:0][8:0]           record_lag,
  input  logic [HISTORY_DEPTH-1:0][COUNT_BITS-1:0] record_entry_count,
  output logic                                    intensity_valid,
  output logic [3:0]                              intensity_ring,
  output logic [COUNT_BITS-1:0]                   intensity_count,
  output logic                                    drained,
  input  logic                                    readout_valid,
  input  logic [7:0]                              readout_address,
  input  logic                                    clear_valid,
  input  logic [7:0]                              clear_address,
  output logic [1:0][ACCUM_BITS-1:0]              read_data,
  output logic [1:0]                              a_men,
  output logic [1:0][7:0]                         a_addr,
  input  logic [1:0][ACCUM_BITS-1:0]              a_dout,
  output logic [1:0]                              b_men,
  output logic [1:0][7:0]                         b_addr,
  output logic [1:0][ACCUM_BITS-1:0]              b_din
);

  localparam int RECORD_DEPTH = 4;
  localparam int COUNT_WIDTH = $clog2(RECORD_DEPTH + 1);
  localparam int ENTRY_INDEX_BITS = $clog2(HISTORY_DEPTH);

  logic [COUNT_WIDTH-1:0]                                   outstanding;
  logic [COUNT_WIDTH-1:0]                                   queue_count;
  logic [RECORD_DEPTH-1:0][COUNT_BITS-1:0]                  queue_event_count;
  logic [RECORD_DEPTH-1:0][THRESHOLDS-1:0]                  queue_reached;
  logic [RECORD_DEPTH-1:0][HISTORY_DEPTH-1:0]               queue_entry_valid;
  logic [RECORD_DEPTH-1:0][HISTORY_DEPTH-1:0]               queue_bank;
  logic [RECORD_DEPTH-1:0][HISTORY_DEPTH-1:0][3:0]          queue_bin;
  logic [RECORD_DEPTH-1:0][HISTORY_DEPTH-1:0][3:0]          queue_product;
  logic [COUNT_WIDTH-1:0]                                   fill;
  logic [HISTORY_DEPTH-1:0]                                 record_bank;
  logic [HISTORY_DEPTH-1:0][3:0]                            record_bin;
  logic [HISTORY_DEPTH-1:0][3:0]                            record_product;

  logic [HISTORY_DEPTH-1:0]                                 done;
  logic [HISTORY_DEPTH-1:0]                                 remaining;
  logic [HISTORY_DEPTH-1:0]                                 taken;
  logic [LANES-1:0]                                         lane_valid;
  logic [LANES-1:0][ENTRY_INDEX_BITS-1:0]                   lane_entry;
  logic [LANES-1:0]                                         lane_bank;
  logic [LANES-1:0][7:0]                                    lane_address;
  logic [LANES-1:0][3:0]                                    lane_product;
  logic                                                     head_valid;
  logic                                                     advance;
  logic                                                     finish;
  logic                                                     pop;
  logic [1:0]                                               bank_space;
  logic [1:0]                                               bank_idle;
  logic [1:0][LANES-1:0]                                    bank_push;
  logic [15:0]                                              head_reached;
  logic [7:0][1:0]                                          pair_count;
  logic [3:0][2:0]                                          quad_count;
  logic [1:0][3:0]                                          octet_count;
  logic [3:0]                                               head_ring;

  // Admit an event only while its record has a place
  assign record_room = outstanding != COUNT_WIDTH'(RECORD_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_WIDTH'(event_issued) - COUNT_WIDTH'(pop);
    end
  end

  // Map each entry's lag to its bank, bin and product as the record arrives, so the lanes only pick
  for (genvar entry = 0; entry < HISTORY_DEPTH; entry++) begin : g_entry
    mtc_lag_lane u_lane (
      .lag_minus_one (record_lag[entry]),
      .new_count     (record_count),
      .old_count     (record_entry_count[entry]),
      .bank          (record_bank[entry]),
      .bin           (record_bin[entry]),
      .product       (record_product[entry])
    );
  end

  // Queue records in event order
  assign head_valid = queue_count != '0;
  assign fill = queue_count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_event_count <= '0;
      queue_reached <= '0;
      queue_entry_valid <= '0;
      queue_bank <= '0;
      queue_bin <= '0;
      queue_product <= '0;
    end else begin
      queue_count <= flush ? '0 : fill + COUNT_WIDTH'(record_valid);
      for (int slot = 0; slot < RECORD_DEPTH; slot++) begin
        if (record_valid && fill == COUNT_WIDTH'(slot)) begin
          queue_event_count[slot] <= record_count;
          queue_reached[slot] <= record_reached;
          queue_entry_valid[slot] <= record_entry_valid;
          queue_bank[slot] <= record_bank;
          queue_bin[slot] <= record_bin;
          queue_product[slot] <= record_product;
        end else if (pop && slot < RECORD_DEPTH - 1) begin
          queue_event_count[slot] <= queue_event_count[(slot + 1) % RECORD_DEPTH];
          queue_reached[slot] <= queue_reached[(slot + 1) % RECORD_DEPTH];
          queue_entry_valid[slot] <= queue_entry_valid[(slot + 1) % RECORD_DEPTH];
          queue_bank[slot] <= queue_bank[(slot + 1) % RECORD_DEPTH];
          queue_bin[slot] <= queue_bin[(slot + 1) % RECORD_DEPTH];
          queue_product[slot] <= queue_product[(slot + 1) % RECORD_DEPTH];
        end
      end
    end
  end

  // Count the thresholds that the head record reached, in a tree of adders
  assign head_reached = 16'(queue_reached[0]);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      pair_count[index] = 2'(head_reached[2*index]) + 2'(head_reached[2*index+1]);
    end
    for (int index = 0; index < 4; index++) begin
      quad_count[index] = 3'(pair_count[2*index]) + 3'(pair_count[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      octet_count[index] = 4'(quad_count[2*index]) + 4'(quad_count[2*index+1]);
    end
  end

  assign head_ring = octet_count[0] + octet_count[1];

  // Give each lane the next entry of the head record
  always_comb begin
    remaining = queue_entry_valid[0] & ~done;
    taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_entry[lane] = '0;
      for (int entry = HISTORY_DEPTH - 1; entry >= 0; entry--) begin
        if (remaining[entry]) begin
          lane_valid[lane] = 1'b1;
          lane_entry[lane] = ENTRY_INDEX_BITS'(entry);
        end
      end
      if (lane_valid[lane]) begin
        remaining[lane_entry[lane]] = 1'b0;
        taken[lane_entry[lane]] = 1'b1;
      end
    end
  end

  // Move on only when both banks can take every lane
  assign advance = head_valid && (&bank_space);
  assign finish = remaining == '0;
  assign pop = advance && finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
    end else if (flush || pop) begin
      done <= '0;
    end else if (advance) begin
      done <= done | taken;
    end
  end

  // Address the accumulator of each lane's update
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_bank[lane] = queue_bank[0][lane_entry[lane]];
    assign lane_address[lane] = {head_ring, queue_bin[0][lane_entry[lane]]};
    assign lane_product[lane] = queue_product[0][lane_entry[lane]];
    assign bank_push[0][lane] = advance && lane_valid[lane] && !lane_bank[lane];
    assign bank_push[1][lane] = advance && lane_valid[lane] && lane_bank[lane];
  end

  // Count the event's photons once, as its record leaves
  assign intensity_valid = pop;
  assign intensity_ring = head_ring;
  assign intensity_count = queue_event_count[0];

  // Banks 0 and 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mtc_accum_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .flush           (flush),
      .push_valid      (bank_push[bank]),
      .push_address    (lane_address),
      .push_value      (lane_product),
      .space           (bank_space[bank]),
      .idle            (bank_idle[bank]),
      .readout_valid   (readout_valid),
      .readout_address (readout_address),
      .clear_valid     (clear_valid),
      .clear_address   (clear_address),
      .read_data       (read_data[bank]),
      .a_men           (a_men[bank]),
      .a_addr          (a_addr[bank]),
      .a_dout          (a_dout[bank]),
      .b_men           (b_men[bank]),
      .b_addr          (b_addr[bank]),
      .b_din           (b_din[bank])
    );
  end

  assign drained = outstanding == '0 && (&bank_idle);

endmodule
