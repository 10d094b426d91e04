// Event bus pipeline stage

module mtc_event_bus_stage #(
  parameter int WAYS = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic [WAYS-1:0] in_valid,
  input  logic            in_marker,
  input  logic            in_frame_end,
  input  logic [26:0]     in_data,
  output logic [WAYS-1:0] out_valid,
  output logic            out_marker,
  output logic            out_frame_end,
  output logic [26:0]     out_data,
  input  logic [WAYS-1:0] credit_in,
  output logic [WAYS-1:0] credit_out
);

  // Carry entries outward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_marker <= 1'b0;
      out_frame_end <= 1'b0;
      out_data <= '0;
    end else if (flush) begin
      out_valid <= '0;
      out_frame_end <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_marker <= in_marker;
      out_frame_end <= in_frame_end;
      out_data <= in_data;
    end
  end

  // Carry credits back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_out <= '0;
    end else begin
      credit_out <= credit_in;
    end
  end

endmodule
