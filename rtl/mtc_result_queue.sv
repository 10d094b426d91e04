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

  localparam int CAPACITY = 4;
  localparam int DEPTH = CAPACITY - 2;

  logic [2:0]                   outstanding;
  logic [2:0]                   issued;
  logic [1:0]                   port_valid;
  logic [1:0][63:0]             port_data;
  logic [1:0][2:0]              port_end;
  logic                         port_select;
  logic [2:0]                   out_end;
  logic                         fill_select;
  logic                         transfer;
  logic                         fill_free;
  logic                         fill;
  logic                         queued;
  logic                         from_queue;
  logic                         push;
  logic [DEPTH-1:0][63:0]       entry_data;
  logic [DEPTH-1:0][2:0]        entry_end;
  logic                         head;
  logic                         tail;
  logic [1:0]                   count;
  logic [DEPTH-1:0]             entry_load;
  logic [DEPTH-1:0]             entry_clk;

  // Present the two port registers in turn
  // res_tready only flips the select and clears a valid flag. Every other decision here
  // is taken from registers, so that the input reaches a few flip-flops through two gates.
  assign res_tvalid = port_valid[port_select];
  assign res_tdata = port_data[port_select];
  assign out_end = port_end[port_select];
  assign res_tlast = out_end[2];
  assign transfer = res_tvalid & res_tready;
  assign sent = transfer ? out_end : 3'd0;

  // Count beats issued but not yet accepted, so that every read finds a place
  assign issued = outstanding + 3'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else begin
      outstanding <= transfer ? issued - 3'd1 : issued;
    end
  end

  assign space = outstanding < 3'(CAPACITY);

  // Fill the port registers in turn, each once it has been sent
  assign fill_free = !port_valid[fill_select];
  assign queued = count != 2'd0;
  assign fill = fill_free & (queued | in_valid);
  assign from_queue = fill_free & queued;
  assign push = in_valid & !(fill_free & !queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_select <= 1'b0;
      fill_select <= 1'b0;
    end else if (flush) begin
      port_valid <= '0;
      port_select <= 1'b0;
      fill_select <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fill && fill_select == 1'(index)) begin
          port_valid[index] <= 1'b1;
        end else if (transfer && port_select == 1'(index)) begin
          port_valid[index] <= 1'b0;
        end
      end
      port_select <= port_select ^ transfer;
      fill_select <= fill_select ^ fill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_end <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fill && fill_select == 1'(index)) begin
          port_data[index] <= queued ? entry_data[head] : in_data;
          port_end[index] <= queued ? entry_end[head] : in_end;
        end
      end
    end
  end

  // Queue the beats that land while both port registers are full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= '0;
    end else if (flush) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= '0;
    end else begin
      head <= head ^ from_queue;
      tail <= tail ^ push;
      count <= count + 2'(push) - 2'(from_queue);
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e] = push & (tail == 1'(e));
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
