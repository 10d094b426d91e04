// Result stream output queue

module mtc_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        issue,
  output logic        space,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_end,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic [2:0]  sent
);

  localparam int DEPTH = 3;
  localparam int CAPACITY = DEPTH + 1;

  logic [2:0]                   outstanding;
  logic [DEPTH-1:0][63:0]       entry_data;
  logic [DEPTH-1:0][2:0]        entry_end;
  logic [1:0]                   head;
  logic [1:0]                   tail;
  logic [1:0]                   count;
  logic [2:0]                   out_end;
  logic                         transfer;
  logic                         out_free;
  logic                         from_queue;
  logic                         push;
  logic [DEPTH-1:0]             entry_load;
  logic [DEPTH-1:0]             entry_clk;

  assign transfer = res_tvalid & res_tready;
  assign out_free = !res_tvalid | res_tready;
  assign from_queue = out_free & (count != 2'd0);
  assign push = in_valid & !(out_free & (count == 2'd0));
  assign res_tlast = out_end[2];
  assign sent = transfer ? out_end : 3'd0;

  // Count beats issued but not yet accepted, so that every read finds a place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(transfer);
    end
  end

  assign space = outstanding < 3'(CAPACITY);

  // Hold the beat on the port until it is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      out_end <= '0;
    end else if (flush) begin
      res_tvalid <= 1'b0;
      out_end <= '0;
    end else if (out_free) begin
      res_tvalid <= from_queue | in_valid;
      out_end <= from_queue ? entry_end[head] : in_end;
      if (from_queue || in_valid) begin
        res_tdata <= from_queue ? entry_data[head] : in_data;
      end
    end
  end

  // Queue the beats that land while the port is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (from_queue) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      count <= count + 2'(push) - 2'(from_queue);
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e] = push & (tail == 2'(e));
    end
  end

  for (genvar g = 0; g < DEPTH; g++) begin : gen_entry
    mtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[g]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[g])
    );

    logic [63:0] data;
    logic [2:0]  last_of;

    always_ff @(posedge entry_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        last_of <= '0;
      end else begin
        data <= in_data;
        last_of <= in_end;
      end
    end

    assign entry_data[g] = data;
    assign entry_end[g] = last_of;
  end

endmodule
