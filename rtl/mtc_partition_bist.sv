// Partition memory BIST access

module mtc_partition_bist
  import mtc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_mode,
  input  logic                       bist_en,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_port_b,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_value,
  input  logic                       bist_checker,
  output logic                       mode,
  output logic                       macro_en,
  output logic                       history_men,
  output logic                       accum_a_men,
  output logic                       accum_b_men,
  output logic                       write,
  output logic                       read,
  output logic [7:0]                 address,
  output logic [63:0]                data,
  input  logic [1:0][63:0]           history_data,
  input  logic [1:0][ACCUM_BITS-1:0] accum_a_data,
  input  logic [1:0][ACCUM_BITS-1:0] accum_b_dout,
  output logic [3:0]                 fail,
  output logic [31:0]                fail_addr
);

  logic                       mode_before;
  logic                       enable;
  logic                       operation;
  logic                       port_b;
  logic                       value;
  logic                       checkerboard;
  logic                       port_b_issued;
  logic                       port_b_returned;
  logic                       clear;
  logic                       compare;
  logic [1:0][ACCUM_BITS-1:0] accum_b_data;

  // Register the controller's bus at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      mode_before <= 1'b0;
      enable <= 1'b0;
      operation <= 1'b0;
      write <= 1'b0;
      port_b <= 1'b0;
      address <= '0;
      value <= 1'b0;
      checkerboard <= 1'b0;
    end else begin
      mode <= bist_mode;
      mode_before <= mode;
      enable <= bist_en;
      operation <= bist_men;
      write <= bist_wen;
      port_b <= bist_port_b;
      address <= bist_addr;
      value <= bist_value;
      checkerboard <= bist_checker;
    end
  end

  // Drive the BIST pins, port A then port B on the two-port macros
  assign macro_en = enable;
  assign history_men = operation;
  assign accum_a_men = operation && !port_b;
  assign accum_b_men = operation && port_b;
  assign read = !write;
  assign data = bist_pattern(address, value, checkerboard);

  // Register port B read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_b_data <= '0;
      port_b_issued <= 1'b0;
      port_b_returned <= 1'b0;
    end else begin
      accum_b_data <= accum_b_dout;
      port_b_issued <= port_b;
      port_b_returned <= port_b_issued;
    end
  end

  // Compare every read, and clear the records as a run starts
  assign clear = mode && !mode_before;
  assign compare = enable && operation && !write;

  for (genvar macro = 0; macro < 2; macro++) begin : g_history
    mtc_bist_compare #(.WIDTH(64)) u_compare (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .read         (compare),
      .addr         (address),
      .value        (value),
      .checkerboard (checkerboard),
      .read_data    (history_data[macro]),
      .fail         (fail[macro]),
      .fail_addr    (fail_addr[8*macro +: 8])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_accum
    mtc_bist_compare #(.WIDTH(ACCUM_BITS)) u_compare (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .read         (compare),
      .addr         (address),
      .value        (value),
      .checkerboard (checkerboard),
      .read_data    (port_b_returned ? accum_b_data[macro] : accum_a_data[macro]),
      .fail         (fail[2 + macro]),
      .fail_addr    (fail_addr[8*(2 + macro) +: 8])
    );
  end

endmodule
