// Four-phase handshake, acknowledging side

module mtc_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic execute,
  output logic acknowledge,
  output logic ready
);

  logic request_sync;

  // Start the synchronizer high, so that a request still high from before
  // this side's reset reads as old until it has been seen low once
  mtc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Arm on the first low request after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!request_sync) begin
      ready <= 1'b1;
    end
  end

  assign execute = ready & request_sync & !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= execute | (acknowledge & request_sync);
    end
  end

endmodule
