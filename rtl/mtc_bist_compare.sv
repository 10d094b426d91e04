// Memory BIST comparator

module mtc_bist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             read,
  input  logic [7:0]       addr,
  input  logic             value,
  input  logic             checkerboard,
  input  logic [WIDTH-1:0] read_data,
  output logic             fail,
  output logic [7:0]       fail_addr
);

  import mtc_pkg::*;

  logic             read_issued;
  logic             read_returned;
  logic [7:0]       addr_issued;
  logic [7:0]       addr_returned;
  logic [WIDTH-1:0] expected_issued;
  logic [WIDTH-1:0] expected_returned;
  logic [63:0]      pattern;

  assign pattern = bist_pattern(addr, value, checkerboard);

  // Follow each read to the cycle its data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      addr_issued <= '0;
      addr_returned <= '0;
      expected_issued <= '0;
      expected_returned <= '0;
    end else begin
      read_issued <= read;
      read_returned <= read_issued;
      addr_issued <= addr;
      addr_returned <= addr_issued;
      expected_issued <= pattern[WIDTH-1:0];
      expected_returned <= expected_issued;
    end
  end

  // Record the first miscompare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (read_returned && !fail && (read_data != expected_returned)) begin
      fail <= 1'b1;
      fail_addr <= addr_returned;
    end
  end

endmodule
