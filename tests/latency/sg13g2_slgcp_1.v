// Clock gate cell, behavioural

// Stands in for the kit's sg13g2_slgcp_1, whose model is built from UDPs that a
// build with Verilator does not take. It models the function only, with no timing:
// a latch that is open while CLK is low holds GATE | SCE, and GCLK is CLK and that
// value.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
