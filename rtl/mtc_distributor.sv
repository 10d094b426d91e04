// Event distributor and credit counters

module mtc_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_event,
  input  logic        in_marker,
  input  logic        in_frame_end,
  input  logic [26:0] in_data,
  output logic        in_take,
  input  logic [3:0]  credit,
  output logic [3:0]  bus_valid,
  output logic        bus_marker,
  output logic        bus_frame_end,
  output logic [26:0] bus_data,
  output logic        cleared
);

  import mtc_pkg::*;

  localparam int CREDIT_BITS = $clog2(INPUT_BUFFER_DEPTH + 1);

  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] count;
  logic [PARTITIONS-1:0]                 available;
  logic [PARTITIONS-1:0]                 returned;
  logic [1:0]                            target;
  logic [PARTITIONS-1:0]                 send;

  // Pick the partition from the low pixel bits
  assign target = in_data[15:14];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      available[p] = count[p] != '0;
    end
  end

  // Send an event against its partition's credit and a marker against all four
  always_comb begin
    if (!in_valid) begin
      in_take = 1'b0;
    end else if (in_marker) begin
      in_take = available == '1;
    end else if (in_event) begin
      in_take = available[target];
    end else begin
      in_take = 1'b1;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      send[p] = in_take & (in_marker | (in_event & (target == p[1:0])));
    end
  end

  // Count credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      returned <= '0;
    end else if (flush) begin
      count <= '0;
      returned <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        count[p] <= count[p] - CREDIT_BITS'(send[p]) + CREDIT_BITS'(credit[p]);
      end
      returned <= returned | credit;
    end
  end

  assign cleared = returned == '1;

  // Drive the event bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= '0;
      bus_marker <= 1'b0;
      bus_frame_end <= 1'b0;
      bus_data <= '0;
    end else if (flush) begin
      bus_valid <= '0;
      bus_frame_end <= 1'b0;
    end else begin
      bus_valid <= send;
      bus_marker <= in_take & in_marker;
      bus_frame_end <= in_take & in_frame_end;
      bus_data <= in_data;
    end
  end

endmodule
