// Partition input buffer

module mtc_input_buffer
  import mtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  ev_valid,
  input  logic                  ev_marker,
  input  logic                  ev_frame_end,
  input  logic [31:0]           ev_data,
  output logic                  ev_credit,
  input  logic                  init_credit,
  output logic                  head_valid,
  output logic                  head_marker,
  output logic [STAMP_BITS-1:0] head_stamp,
  output logic [PIXEL_BITS-1:0] head_pixel,
  output logic [COUNT_BITS-1:0] head_count,
  input  logic                  head_pop,
  output logic                  frame_end,
  output logic [STAMP_BITS-1:0] scrub_reference
);

  localparam int WORD_BITS = COUNT_LSB + COUNT_BITS;
  localparam int ENTRY_BITS = WORD_BITS + 1;
  localparam int COUNT_WIDTH = $clog2(INPUT_BUFFER_DEPTH + 1);

  logic                                          bus_valid;
  logic                                          bus_marker;
  logic [WORD_BITS-1:0]                          bus_word;
  logic [ENTRY_BITS-1:0]                         incoming;
  logic [COUNT_WIDTH-1:0]                        count;
  logic [ENTRY_BITS-1:0]                         slot [INPUT_BUFFER_DEPTH];
  logic                                          buffer_pop;
  logic                                          push;
  logic [COUNT_WIDTH-1:0]                        fill;
  logic [ENTRY_BITS-1:0]                         head;
  logic [STAMP_BITS-1:0]                         current_frame;

  // Register the bus at the partition edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_marker <= 1'b0;
      frame_end <= 1'b0;
      bus_word <= '0;
    end else begin
      bus_valid <= ev_valid;
      bus_marker <= ev_marker;
      frame_end <= ev_frame_end;
      bus_word <= ev_data[WORD_BITS-1:0];
    end
  end

  // Present the oldest entry, or the new one when the buffer is empty
  assign incoming = {bus_marker, bus_word};
  assign head = count != '0 ? slot[0] : incoming;
  assign head_valid = count != '0 || bus_valid;
  assign head_marker = head[WORD_BITS];
  assign head_stamp = head[STAMP_LSB +: STAMP_BITS];
  assign head_pixel = head[PIXEL_LSB +: PIXEL_BITS];
  assign head_count = head[COUNT_LSB +: COUNT_BITS];

  // Keep the new entry unless it leaves at once
  assign buffer_pop = head_pop && count != '0;
  assign push = bus_valid && !(head_pop && count == '0);
  assign fill = count - COUNT_WIDTH'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_WIDTH'(push);
    end
  end

  for (genvar index = 0; index < INPUT_BUFFER_DEPTH; index++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[index] <= '0;
      end else if (push && fill == COUNT_WIDTH'(index)) begin
        slot[index] <= incoming;
      end else if (buffer_pop && index < INPUT_BUFFER_DEPTH - 1) begin
        slot[index] <= slot[(index + 1) % INPUT_BUFFER_DEPTH];
      end
    end
  end

  // Return a credit for each entry that leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_credit <= 1'b0;
    end else begin
      ev_credit <= head_pop || init_credit;
    end
  end

  // Track the current frame from the frame-end strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_frame <= '0;
    end else if (flush) begin
      current_frame <= '0;
    end else if (frame_end) begin
      current_frame <= bus_word[STAMP_LSB +: STAMP_BITS] + 1'b1;
    end
  end

  // A scrub must spare every entry that a waiting event can still use
  assign scrub_reference = (count != '0 && !slot[0][WORD_BITS]) ? slot[0][STAMP_LSB +: STAMP_BITS] : current_frame;

endmodule
