// Accumulator bank pipeline

module mtc_accum_bank
  import mtc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [LANES-1:0]           push_valid,
  input  logic [LANES-1:0][7:0]      push_address,
  input  logic [LANES-1:0][3:0]      push_value,
  output logic                       space,
  output logic                       idle,
  input  logic                       readout_valid,
  input  logic [7:0]                 readout_address,
  input  logic                       clear_valid,
  input  logic [7:0]                 clear_address,
  output logic [ACCUM_BITS-1:0]      read_data,
  output logic                       a_men,
  output logic [7:0]                 a_addr,
  input  logic [ACCUM_BITS-1:0]      a_dout,
  output logic                       b_men,
  output logic [7:0]                 b_addr,
  output logic [ACCUM_BITS-1:0]      b_din
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_WIDTH-1:0]            queue_count;
  logic [QUEUE_DEPTH-1:0][7:0]       queue_address;
  logic [QUEUE_DEPTH-1:0][3:0]       queue_value;
  logic                              pop;
  logic                              bypass;
  logic [7:0]                        head_address;
  logic [3:0]                        head_value;
  logic [COUNT_WIDTH-1:0]            fill;
  logic [COUNT_WIDTH-1:0]            pushes;
  logic [COUNT_WIDTH-1:0]            position;
  logic [QUEUE_DEPTH-1:0][7:0]       next_address;
  logic [QUEUE_DEPTH-1:0][3:0]       next_value;

  logic                              issue_valid;
  logic [7:0]                        issue_address;
  logic                              collision;

  logic                              read_valid;
  logic                              read_clear;
  logic [7:0]                        read_address;
  logic [3:0]                        read_value;
  logic                              add_valid;
  logic                              add_clear;
  logic [7:0]                        add_address;
  logic [3:0]                        add_value;
  logic                              add_from_recent;
  logic                              add_from_older;
  logic                              recent_valid;
  logic [7:0]                        recent_address;
  logic [ACCUM_BITS-1:0]             recent_data;
  logic [ACCUM_BITS-1:0]             older_data;

  logic [ACCUM_BITS-1:0]             base;
  logic [ACCUM_BITS-1:0]             write_data;

  // Drain one update per cycle from the head
  // An empty queue issues the first lane push in the cycle that it arrives.
  // Its fill then wraps to all ones, a slot number that no push is written
  // to, so the next push takes slot 0.
  assign bypass = (queue_count == '0) && (|push_valid);
  assign pop = (queue_count != '0) || bypass;
  assign fill = queue_count - COUNT_WIDTH'(pop);

  always_comb begin
    head_address = queue_address[0];
    head_value = queue_value[0];
    if (queue_count == '0) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (push_valid[lane]) begin
          head_address = push_address[lane];
          head_value = push_value[lane];
        end
      end
    end
  end

  // Room for a full set of lane pushes after this cycle's pop
  assign space = queue_count <= COUNT_WIDTH'(QUEUE_DEPTH - LANES + 1);

  // Place lane pushes in lane order behind the survivors
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      next_address[slot] = queue_address[slot];
      next_value[slot] = queue_value[slot];
      if (pop && slot < QUEUE_DEPTH - 1) begin
        next_address[slot] = queue_address[(slot + 1) % QUEUE_DEPTH];
        next_value[slot] = queue_value[(slot + 1) % QUEUE_DEPTH];
      end
    end
    position = fill;
    for (int lane = 0; lane < LANES; lane++) begin
      if (push_valid[lane]) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if (position == COUNT_WIDTH'(slot)) begin
            next_address[slot] = push_address[lane];
            next_value[slot] = push_value[lane];
          end
        end
        position = position + 1'b1;
      end
    end
    pushes = position - fill;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_address <= '0;
      queue_value <= '0;
    end else begin
      queue_count <= flush ? '0 : fill + pushes;
      queue_address <= next_address;
      queue_value <= next_value;
    end
  end

  // Read port A, except for the address that port B writes now
  assign issue_valid = pop || readout_valid;
  assign issue_address = readout_valid ? readout_address : head_address;
  assign collision = add_valid && (add_address == issue_address);
  assign a_men = issue_valid && !collision && !flush;
  assign a_addr = issue_address;

  // Register read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= a_dout;
    end
  end

  // Follow each read to its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_clear <= 1'b0;
      read_address <= '0;
      read_value <= '0;
      add_valid <= 1'b0;
      add_from_recent <= 1'b0;
      add_from_older <= 1'b0;
      add_clear <= 1'b0;
      add_address <= '0;
      add_value <= '0;
      recent_valid <= 1'b0;
      recent_address <= '0;
      recent_data <= '0;
      older_data <= '0;
    end else begin
      read_valid <= issue_valid && !flush;
      read_clear <= readout_valid;
      read_address <= issue_address;
      read_value <= head_value;
      add_valid <= read_valid && !flush;
      add_from_recent <= add_valid && add_address == read_address;
      add_from_older <= recent_valid && recent_address == read_address;
      add_clear <= read_clear;
      add_address <= read_address;
      add_value <= read_value;
      recent_valid <= add_valid && !flush;
      recent_address <= add_address;
      recent_data <= write_data;
      older_data <= recent_data;
    end
  end

  // Take the newest value of the address from the two writes still in flight, compared a cycle ahead
  always_comb begin
    if (add_from_recent) begin
      base = recent_data;
    end else if (add_from_older) begin
      base = older_data;
    end else begin
      base = read_data;
    end
  end

  // Add, or write zero behind a readout
  assign write_data = add_clear ? '0 : base + ACCUM_BITS'(add_value);

  assign b_men = (add_valid || clear_valid) && !flush;
  assign b_addr = clear_valid ? clear_address : add_address;
  assign b_din = clear_valid ? '0 : write_data;

  assign idle = (queue_count == '0) && !read_valid && !add_valid;

endmodule
