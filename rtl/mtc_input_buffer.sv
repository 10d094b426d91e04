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
  localparam int SLOTS = INPUT_BUFFER_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [ENTRY_BITS-1:0]   incoming;
  logic [ENTRY_BITS-1:0]   head;
  logic [ENTRY_BITS-1:0]   slot [SLOTS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]  count;
  logic                    queue_empty;
  logic                    head_free;
  logic                    head_from_queue;
  logic                    head_from_bus;
  logic                    push;
  logic [STAMP_BITS-1:0]   end_stamp;
  logic [STAMP_BITS-1:0]   current_frame;

  // The head is a register of its own, so the issue decision starts at flip-flops.
  // A new entry is written straight into it when the buffer has nothing older.
  assign incoming = {ev_marker, ev_data[WORD_BITS-1:0]};
  assign queue_empty = count == '0;
  assign head_free = !head_valid || head_pop;
  assign head_from_queue = head_free && !queue_empty;
  assign head_from_bus = head_free && queue_empty && ev_valid;
  assign push = ev_valid && !head_from_bus;

  assign head_marker = head[WORD_BITS];
  assign head_stamp = head[STAMP_LSB +: STAMP_BITS];
  assign head_pixel = head[PIXEL_LSB +: PIXEL_BITS];
  assign head_count = head[COUNT_LSB +: COUNT_BITS];

  // Load the head from the queue, or from the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !queue_empty || ev_valid;
      head <= queue_empty ? incoming : slot[read_pointer];
    end
  end

  // Queue the entries behind the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_from_queue) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(head_from_queue);
    end
  end

  // Write every bus entry into the slot at the write pointer, even one that goes to the head.
  // An arriving entry holds a credit, so at most SLOTS - 1 others wait behind the head and that slot is free.
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[index] <= '0;
      end else if (ev_valid && write_pointer == POINTER_BITS'(index)) begin
        slot[index] <= incoming;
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
      frame_end <= 1'b0;
      end_stamp <= '0;
    end else begin
      frame_end <= ev_frame_end;
      end_stamp <= ev_data[STAMP_LSB +: STAMP_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_frame <= '0;
    end else if (flush) begin
      current_frame <= '0;
    end else if (frame_end) begin
      current_frame <= end_stamp + 1'b1;
    end
  end

  // A scrub must spare every entry that a waiting event can still use
  assign scrub_reference = (head_valid && !head_marker) ? head_stamp : current_frame;

endmodule
