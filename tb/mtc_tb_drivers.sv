// Register port master and TAP driver

package mtc_tb_drivers_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mtc_tb_pkg::*;

  class reg_master_c;

    virtual mtc_tb_reg_if port;

    // Cycles from the edge that first samples reg_req to the edge that samples reg_ack
    int last_latency;

    function new(virtual mtc_tb_reg_if port_value);
      port = port_value;
      last_latency = 0;
    endfunction

    // Acknowledge bound of an address
    static function int ack_limit(logic [15:0] address);
      int offset;
      offset = int'(address) - int'(ADDR_THRESHOLD1);
      if (address == ADDR_CENTER_X || address == ADDR_CENTER_Y || address == ADDR_PERIOD) return ACK_LOCAL_CYCLES;
      if (offset >= 0 && offset < 4 * THRESHOLDS && offset % 4 == 0) return ACK_LOCAL_CYCLES;
      return ACK_CORE_CYCLES;
    endfunction

    // One four-phase transfer; completed is 0 when cfg_rst_n cut it off
    task transfer(input bit write, input logic [15:0] address, input logic [31:0] value, input int limit,
                  output logic [31:0] read_value, output bit completed);
      int waited;
      string kind;
      kind = write ? "write" : "read";
      if (limit < 0) limit = ack_limit(address);
      completed = 1'b0;
      read_value = '0;
      @(posedge port.cfg_clk);
      port.req <= 1'b1;
      port.write <= write;
      port.addr <= address;
      port.wdata <= value;

      // Wait for the acknowledge
      waited = 0;
      do begin
        @(posedge port.cfg_clk);
        waited++;
      end while (port.cfg_rst_n && !port.ack && waited <= 4 * limit + 8);
      last_latency = waited - 1;
      if (!port.cfg_rst_n) begin
        port.req <= 1'b0;
        return;
      end
      if (!port.ack) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h after %0d cycles", kind, address, waited));
        port.req <= 1'b0;
        return;
      end
      if (last_latency > limit)
        fail($sformatf("reg_ack for the %s of 0x%04h after %0d cycles, limit %0d", kind, address, last_latency, limit));
      read_value = port.rdata;
      port.req <= 1'b0;

      // Wait for the acknowledge to fall
      waited = 0;
      do begin
        @(posedge port.cfg_clk);
        waited++;
      end while (port.cfg_rst_n && port.ack && waited <= 4 * limit + 8);
      if (!port.cfg_rst_n) return;
      if (port.ack) fail($sformatf("reg_ack stays high after the request for 0x%04h fell", address));
      completed = 1'b1;
    endtask

    task write(input logic [15:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit completed;
      transfer(1'b1, address, value, -1, unused, completed);
      if (!completed) fail($sformatf("write of 0x%04h did not complete", address));
    endtask

    task read(input logic [15:0] address, output logic [31:0] value);
      bit completed;
      transfer(1'b0, address, '0, -1, value, completed);
      if (!completed) fail($sformatf("read of 0x%04h did not complete", address));
    endtask

    task expect_value(input logic [15:0] address, input logic [31:0] expected);
      logic [31:0] value;
      read(address, value);
      if (value !== expected) fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value, expected));
    endtask

  endclass

  class tap_driver_c;

    virtual mtc_tb_tap_if port;

    // Core cycle at the last Capture-DR and Update-DR
    longint capture_cycle;
    longint update_cycle;

    function new(virtual mtc_tb_tap_if port_value);
      port = port_value;
      capture_cycle = 0;
      update_cycle = 0;
    endfunction

    // TMS and TDI change on the falling edge, TDO is taken on the rising edge
    task step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge port.tck);
      port.tms = tms_value;
      port.tdi = tdi_value;
      @(posedge port.tck);
      tdo_value = port.tdo;
    endtask

    task idle(input int cycles);
      bit unused;
      for (int i = 0; i < cycles; i++) step(1'b0, 1'b0, unused);
    endtask

    // Shift from Shift-xR, leave on the last bit, update and return to Run-Test/Idle
    task shift(input int length, input logic [255:0] value, output logic [255:0] captured);
      bit out;
      bit unused;
      captured = '0;
      for (int i = 0; i < length; i++) begin
        step(i == length - 1, value[i], out);
        captured[i] = out;
      end
      step(1'b1, 1'b0, unused);
      update_cycle = port.core_cycle;
      step(1'b0, 1'b0, unused);
    endtask

    // Instruction scan from Run-Test/Idle, least significant bit first
    task shift_ir(input logic [3:0] code, output logic [3:0] captured);
      bit unused;
      logic [255:0] value;
      step(1'b1, 1'b0, unused);
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      shift(4, {252'd0, code}, value);
      captured = value[3:0];
    endtask

    // Data scan from Run-Test/Idle, least significant bit first
    task shift_dr(input int length, input logic [255:0] value, output logic [255:0] captured);
      bit unused;
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      capture_cycle = port.core_cycle;
      shift(length, value, captured);
    endtask

    task check_ir_capture(input logic [3:0] code);
      logic [3:0] captured;
      shift_ir(code, captured);
      if (captured !== IR_CAPTURE) fail($sformatf("Capture-IR gave 0b%04b, expected 0b%04b", captured, IR_CAPTURE));
    endtask

  endclass

endpackage
