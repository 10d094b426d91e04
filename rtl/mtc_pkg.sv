// Correlator constants

package mtc_pkg;

  // Event word fields
  localparam int STAMP_BITS = 14;
  localparam int PIXEL_BITS = 11;
  localparam int COUNT_BITS = 2;
  localparam int STAMP_LSB = 0;
  localparam int PIXEL_LSB = 14;
  localparam int COUNT_LSB = 25;
  localparam int EOF_BIT = 27;

  // Partitions and pixels
  localparam int PARTITIONS = 4;
  localparam int LOCAL_PIXEL_BITS = 9;

  // Correlation
  localparam int RINGS = 16;
  localparam int THRESHOLDS = 15;
  localparam int BINS = 32;
  localparam int MAX_LAG = 512;
  localparam int HISTORY_DEPTH = 4;
  localparam int ACCUM_BITS = 32;
  localparam int CENTER_BITS = 12;
  localparam int RADIUS_BITS = 24;

  // Lag lanes per partition (1 to 4)
  localparam int LANES = 2;

  // Event bus and credit link
  localparam int INPUT_BUFFER_DEPTH = 8;

  // Readout
  localparam int HALF_WORDS = 128;
  localparam int INTENSITY_WORDS = 8;
  localparam int RES_LATENCY = 5;
  localparam logic [1:0] PHASE_HALF0 = 2'd0;
  localparam logic [1:0] PHASE_HALF1 = 2'd1;
  localparam logic [1:0] PHASE_INTENSITY = 2'd2;

  // Partition configuration addresses
  localparam logic [4:0] CFG_CENTER_X = 5'd0;
  localparam logic [4:0] CFG_CENTER_Y = 5'd1;
  localparam logic [4:0] CFG_THRESHOLD1 = 5'd2;

  // Register map (byte addresses)
  localparam logic [15:0] REG_CENTER_X = 16'h0000;
  localparam logic [15:0] REG_CENTER_Y = 16'h0004;
  localparam logic [15:0] REG_PERIOD = 16'h0008;
  localparam logic [15:0] REG_CONTROL = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_THRESHOLD1 = 16'h0040;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h24D5_4001;

  // Memory BIST
  localparam int MACROS = 18;
  localparam int BIST_STATUS_BITS = 2 + MACROS * 9;

  // March data background: bit i of address a is inverted where i + a is odd
  function automatic logic [63:0] bist_pattern(input logic [7:0] addr, input logic value, input logic checkerboard);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = value ^ (checkerboard & (addr[0] ^ i[0]));
    end
    return word;
  endfunction

endpackage
