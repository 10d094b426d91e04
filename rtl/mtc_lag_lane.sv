// Lag lane

module mtc_lag_lane
  import mtc_pkg::*;
(
  input  logic [8:0]            lag_minus_one,
  input  logic [COUNT_BITS-1:0] new_count,
  input  logic [COUNT_BITS-1:0] old_count,
  output logic                  bank,
  output logic [3:0]            bin,
  output logic [3:0]            product
);

  logic [2:0] level;
  logic [1:0] offset;

  // Find the bin level from the leading one
  always_comb begin
    level = 3'd0;
    offset = lag_minus_one[1:0];
    for (int position = 2; position <= 8; position++) begin
      if (lag_minus_one[position]) begin
        level = 3'(position - 1);
        offset = lag_minus_one[position-1 -: 2];
      end
    end
  end

  // Spread bins 2k and 2k+1 over both banks, and address the pair within the ring
  assign bank = offset[0] ^ offset[1] ^ level[0];
  assign bin = {level, offset[1]};

  // Form the count product
  assign product = {2'b00, new_count} * {2'b00, old_count};

endmodule
