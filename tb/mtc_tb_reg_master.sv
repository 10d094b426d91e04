// Register port master

module mtc_tb_reg_master
  import mtc_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // Judging starts once the first reset has acted
  bit checking = 1'b0;

  // One request at a time, served by the process below
  bit request = 1'b0;
  bit request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_value = '0;
  int request_limit = 0;
  logic [31:0] reply_value = '0;
  bit reply_completed = 1'b0;

  // Rising edges of cfg_clk from the one that first samples reg_req to the one that raises reg_ack
  int last_latency = 0;

  // Cycles for which reg_req stays high after reg_ack has risen
  int hold_cycles = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Check the idle read data and the acknowledge in reset
  always @(negedge cfg_clk) begin
    if (checking && cfg_rst_n && !reg_ack && reg_rdata != '0)
      fail($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
    if (checking && !cfg_rst_n && reg_ack)
      fail("reg_ack high while cfg_rst_n is low");
  end

  // Acknowledge bound of an address
  function automatic int ack_limit(logic [15:0] address);
    int offset;
    offset = int'(address) - int'(ADDR_THRESHOLD1);
    if (address == ADDR_CENTER_X || address == ADDR_CENTER_Y || address == ADDR_PERIOD) return ACK_LOCAL_CYCLES;
    if (offset >= 0 && offset < 4 * THRESHOLDS && offset % 4 == 0) return ACK_LOCAL_CYCLES;
    return ACK_CORE_CYCLES;
  endfunction

  // Four-phase transfers; a transfer that cfg_rst_n cuts off is not completed.
  // Drive and sample on the falling edge of cfg_clk, clear of the design's rising edge,
  // because a timed process that writes on the sampling edge races the design in Verilator.
  initial begin
    int waited;
    int limit;
    string kind;
    forever begin
      wait (request);
      kind = request_write ? "write" : "read";
      limit = request_limit < 0 ? ack_limit(request_address) : request_limit;
      reply_completed = 1'b0;
      reply_value = '0;
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_value;

      // Wait for the acknowledge
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (cfg_rst_n && !reg_ack && waited <= 4 * limit + 8);
      last_latency = waited;
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
      end else if (!reg_ack) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h after %0d cycles", kind, request_address, waited));
        reg_req = 1'b0;
      end else begin
        if (last_latency > limit)
          fail($sformatf("reg_ack for the %s of 0x%04h after %0d cycles, limit %0d", kind, request_address, last_latency, limit));
        reply_value = reg_rdata;

        // Keep the request up for a while; the acknowledge and read data must hold
        for (int i = 0; i < hold_cycles && cfg_rst_n; i++) begin
          @(negedge cfg_clk);
          if (cfg_rst_n && (reg_ack !== 1'b1 || reg_rdata !== reply_value))
            fail($sformatf("reg_ack %0b, reg_rdata 0x%08h while the request for 0x%04h is held, after 0x%08h", reg_ack, reg_rdata, request_address, reply_value));
        end
        reg_req = 1'b0;

        // Wait for the acknowledge to fall
        waited = 0;
        do begin
          @(negedge cfg_clk);
          waited++;
        end while (cfg_rst_n && reg_ack && waited <= 4 * limit + 8);
        if (cfg_rst_n && reg_ack) fail($sformatf("reg_ack stays high after the request for 0x%04h fell", request_address));
        reply_completed = cfg_rst_n;
      end
      request = 1'b0;
    end
  end

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] value, input int limit,
                          output logic [31:0] read_value, output bit completed);
    request_write = write;
    request_address = address;
    request_value = value;
    request_limit = limit;
    request = 1'b1;
    wait (!request);
    read_value = reply_value;
    completed = reply_completed;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    transfer(1'b1, address, value, -1, unused, completed);
    if (!completed) fail($sformatf("write of 0x%04h did not complete", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bit completed;
    transfer(1'b0, address, '0, -1, value, completed);
    if (!completed) fail($sformatf("read of 0x%04h did not complete", address));
  endtask

  task automatic expect_value(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

endmodule
