// Four-phase handshake, requesting side

module mtc_handshake_source #(
  parameter bit HOLD = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic alive,
  input  logic acknowledge,
  output logic request,
  output logic done
);

  logic acknowledge_sync;
  logic start_taken;

  mtc_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Start only after the previous acknowledge has fallen
  assign start_taken = start & !request & !acknowledge_sync;

  // Finish on the acknowledge. Without HOLD, a start that the far side's
  // reset meets is finished unserved; with it, the start is kept and
  // requested again once the far side is alive.
  if (HOLD) begin : g_hold
    assign done = request & acknowledge_sync & alive;
  end else begin : g_drop
    assign done = (request & (acknowledge_sync | !alive)) | (start_taken & !alive);
  end

  // Drop the request when acknowledged, or when the far side is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !(acknowledge_sync | !alive);
    end else begin
      request <= start_taken & alive;
    end
  end

endmodule
