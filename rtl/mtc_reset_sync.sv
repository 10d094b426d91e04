// Reset synchronizer

module mtc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic released;

  // Assert at once, release after two edges
  mtc_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Let the tester drive the reset directly in scan test
  assign rst_n_sync = scan_mode ? rst_n : released;

endmodule
