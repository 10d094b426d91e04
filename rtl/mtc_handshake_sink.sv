// Four-phase handshake, acknowledging side

module mtc_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic execute,
  output logic acknowledge
);

  logic request_sync;
  logic armed;

  mtc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Ignore a request left high from before this side's reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign execute = armed & request_sync & !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= execute | (acknowledge & request_sync);
    end
  end

endmodule
