// Readout reduction stage

module mtc_reduction_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_sum,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        out_valid,
  output logic [63:0] out_sum
);

  logic        local_valid;
  logic [63:0] local_data;

  // Register the partition's word at the strip, so that the add starts from a local flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      local_data <= '0;
    end else begin
      local_valid <= res_valid;
      local_data <= res_data;
    end
  end

  // Add this partition's pair of sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sum <= '0;
    end else begin
      out_valid <= in_valid & local_valid;
      out_sum[31:0] <= in_sum[31:0] + local_data[31:0];
      out_sum[63:32] <= in_sum[63:32] + local_data[63:32];
    end
  end

endmodule
