// Test access port driver

module mtc_tb_tap
  import mtc_tb_pkg::*;
(
  input  logic   tck,
  input  longint core_cycle,
  output logic   tms,
  output logic   tdi,
  input  logic   tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  // One scan at a time, served by the process below
  localparam int IDLE = 0;
  localparam int INSTRUCTION = 1;
  localparam int DATA = 2;
  localparam int WALK = 3;
  bit request = 1'b0;
  int request_kind = IDLE;
  int request_length = 0;
  logic [255:0] request_value = '0;
  logic [255:0] request_tms = '0;
  logic [255:0] reply_value = '0;

  // Core cycle at the last Capture-DR and Update-DR
  longint capture_cycle = 0;
  longint update_cycle = 0;

  // TDO must be 0 outside the shift states once checking is on
  bit checking = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Scans from Run-Test/Idle back to Run-Test/Idle, least significant bit first.
  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  initial begin
    logic [255:0] captured;
    logic [3:0] lead;
    int lead_length;
    forever begin
      wait (request);
      captured = '0;

      // Any TMS and TDI sequence, with TDO taken at every rising edge
      if (request_kind == WALK) begin
        for (int i = 0; i < request_length; i++) begin
          @(negedge tck);
          tms = request_tms[i];
          tdi = request_value[i];
          @(posedge tck);
          captured[i] = tdo;
        end
        reply_value = captured;
        request = 1'b0;
        continue;
      end

      lead = request_kind == INSTRUCTION ? 4'b1100 : 4'b0100;
      lead_length = request_kind == INSTRUCTION ? 4 : request_kind == DATA ? 3 : request_length;

      // Reach the shift state, or stay in Run-Test/Idle
      for (int i = 0; i < lead_length; i++) begin
        @(negedge tck);
        tms = request_kind == IDLE ? 1'b0 : lead[lead_length - 1 - i];
        tdi = 1'b0;
        @(posedge tck);
        if (checking && tdo !== 1'b0) fail("tdo is 1 outside Shift-IR and Shift-DR");
      end
      capture_cycle = core_cycle;

      // Shift, leave on the last bit, update and return to Run-Test/Idle
      if (request_kind != IDLE) begin
        for (int i = 0; i < request_length; i++) begin
          @(negedge tck);
          tms = i == request_length - 1;
          tdi = request_value[i];
          @(posedge tck);
          captured[i] = tdo;
        end
        @(negedge tck);
        tms = 1'b1;
        tdi = 1'b0;
        @(posedge tck);
        if (checking && tdo !== 1'b0) fail("tdo is 1 in Exit1");
        update_cycle = core_cycle;
        @(negedge tck);
        tms = 1'b0;
        @(posedge tck);
        if (checking && tdo !== 1'b0) fail("tdo is 1 in Update");
      end
      reply_value = captured;
      request = 1'b0;
    end
  end

  task automatic scan(input int kind, input int length, input logic [255:0] value, output logic [255:0] captured);
    request_kind = kind;
    request_length = length;
    request_value = value;
    request = 1'b1;
    wait (!request);
    captured = reply_value;
  endtask

  task automatic walk(input int length, input logic [255:0] tms_bits, input logic [255:0] tdi_bits, output logic [255:0] tdo_bits);
    request_tms = tms_bits;
    scan(WALK, length, tdi_bits, tdo_bits);
  endtask

  task automatic idle(input int cycles);
    logic [255:0] unused;
    scan(IDLE, cycles, '0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [255:0] value;
    scan(INSTRUCTION, 4, {252'd0, code}, value);
    captured = value[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [255:0] value, output logic [255:0] captured);
    scan(DATA, length, value, captured);
  endtask

  task automatic check_ir_capture(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("Capture-IR gave 0b%04b, expected 0b%04b", captured, IR_CAPTURE));
  endtask

  // Load an instruction and shift 32 marker bits through its data register. The capture value
  // leaves first and the marker follows exactly one register length later. The last bit shifted
  // in is what Update-DR sees.
  task automatic check_data_register(input logic [3:0] code, input string name, input int length,
                                     input logic [255:0] capture, input bit last_bit);
    logic [255:0] value;
    logic [255:0] captured;
    logic [255:0] mask;
    logic [31:0] marker;
    check_ir_capture(code);
    marker = $urandom | 32'h8000_0001;
    value = '0;
    value[31:0] = marker;
    value[length + 31] = last_bit;
    shift_dr(length + 32, value, captured);
    mask = (256'd1 << length) - 256'd1;
    if ((captured & mask) !== (capture & mask))
      fail($sformatf("%s (0b%04b) Capture-DR gave 0x%0h, expected 0x%0h", name, code, captured & mask, capture & mask));
    if (32'(captured >> length) !== marker)
      fail($sformatf("%s (0b%04b) returns the shifted bits after 0x%08h, expected 0x%08h after %0d bits", name, code,
                     32'(captured >> length), marker, length));
  endtask

endmodule
