// Test access port signals

interface mtc_tb_tap_if (
  input logic   tck,
  input longint core_cycle
);

  timeunit 1ns;
  timeprecision 1ps;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

endinterface
