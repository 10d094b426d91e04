// Lag lane

module mtc_lag_lane
  import mtc_pkg::*;
(
  input  logic [8:0]            lag_minus_one,
  input  logic [COUNT_BITS-1:0] new_count,
  input  logic [COUNT_BITS-1:0] old_count,
  input  logic [3:0]            ring,
  output logic                  bank,
  output logic [7:0]            address,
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

  // Spread bins 2k and 2k+1 over both banks
  assign bank = offset[0] ^ offset[1] ^ level[0];
  assign address = {ring, level, offset[1]};

  // Form the count product
  assign product = {2'b00, new_count} * {2'b00, old_count};

endmodule
