// Event stream source

module mtc_tb_stream
  import mtc_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        core_clk,
  input  longint      cycle,
  output logic        valid,
  output logic [31:0] data,
  input  logic        ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Idle cycles between words, per mille, and a hold on new words once this many
  // end-of-frame words have been taken (negative for none)
  int gap_permille = 0;
  int stop_at_frame = -1;

  // Cycle of every accepted end-of-frame word and event
  longint end_cycles[$];
  longint event_cycles[$];

  initial begin
    valid = 1'b0;
    data = '0;
  end

  always @(posedge core_clk) begin
    if (valid && ready) begin
      void'(traffic.words[INDEX].pop_front());
      if (word_end(data)) end_cycles.push_back(cycle);
      if (word_count(data) != 0) event_cycles.push_back(cycle);
    end
    if (!valid || ready) begin
      if ((stop_at_frame < 0 || end_cycles.size() < stop_at_frame) && traffic.words[INDEX].size() > 0
          && $urandom_range(999) >= gap_permille) begin
        valid <= 1'b1;
        data <= traffic.words[INDEX][0];
      end else begin
        valid <= 1'b0;
        data <= '0;
      end
    end
  end

endmodule
