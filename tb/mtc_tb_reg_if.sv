// Register port signals

interface mtc_tb_reg_if
  import mtc_tb_pkg::*;
(
  input logic cfg_clk,
  input logic cfg_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack;
  logic [31:0] rdata;

  // Judging starts once the first reset has acted
  bit checking = 1'b0;

  // Check the idle read data and the acknowledge in reset
  always @(posedge cfg_clk) begin
    if (checking && cfg_rst_n && !ack && rdata != '0)
      fail($sformatf("reg_rdata 0x%08h while reg_ack is low", rdata));
    if (checking && !cfg_rst_n && ack)
      fail("reg_ack high while cfg_rst_n is low");
  end

endinterface
