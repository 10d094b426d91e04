// Test access port

module mtc_tap
  import mtc_pkg::*;
(
  input  logic                  tck,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  bist_request,
  input  logic                  bist_acknowledge,
  input  logic                  bist_armed,
  input  logic                  bist_done,
  input  logic [MACROS-1:0]     bist_fail,
  input  logic [MACROS*8-1:0]   bist_fail_addr
);

  localparam int DATA_BITS = BIST_STATUS_BITS;

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]           state;
  logic [3:0]           state_next;
  logic [3:0]           instruction_shift;
  logic [3:0]           instruction;
  logic                 select_idcode;
  logic                 select_bist_ctrl;
  logic                 select_bist_status;
  logic                 select_one_bit;
  logic [DATA_BITS-1:0] data;
  logic [DATA_BITS-1:0] data_shifted;
  logic [DATA_BITS-1:0] data_captured;
  logic [DATA_BITS-1:0] status;
  logic                 data_enable;
  logic                 data_clk;
  logic                 core_alive;
  logic                 done_sync;
  logic                 start_pending;
  logic                 request_done;

  // Follow the TAP state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // Unused codes select the bypass register
  assign select_idcode = instruction == IR_IDCODE;
  assign select_bist_ctrl = instruction == IR_BIST_CTRL;
  assign select_bist_status = instruction == IR_BIST_STATUS;
  assign select_one_bit = !select_idcode & !select_bist_status;

  // Follow the core reset into this domain, until the BIST start is armed
  mtc_sync u_core_alive_sync (
    .clk   (tck),
    .rst_n (core_rst_n),
    .d     (bist_armed),
    .q     (core_alive)
  );

  // Bring the BIST results across, qualified by the synchronized done flag

  mtc_sync u_done_sync (
    .clk   (tck),
    .rst_n (core_rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  always_comb begin
    status = '0;
    if (done_sync) begin
      status[0] = 1'b1;
      status[1] = bist_fail == '0;
      for (int m = 0; m < MACROS; m++) begin
        status[2 + 9 * m] = bist_fail[m];
        status[3 + 9 * m +: 8] = bist_fail_addr[8 * m +: 8];
      end
    end
  end

  // Share one shift register among the data registers, entering tdi at each length
  always_comb begin
    data_captured = '0;
    if (select_idcode) begin
      data_captured[31:0] = IDCODE;
    end
    if (select_bist_status) begin
      data_captured = status;
    end
  end

  always_comb begin
    data_shifted = {tdi, data[DATA_BITS-1:1]};
    if (select_idcode) begin
      data_shifted[31] = tdi;
    end
    if (select_one_bit) begin
      data_shifted[0] = tdi;
    end
  end

  assign data_enable = (state == CAPTURE_DR) | (state == SHIFT_DR);

  mtc_clock_gate u_data_gate (
    .clk         (tck),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (state == CAPTURE_DR) begin
      data <= data_captured;
    end else begin
      data <= data_shifted;
    end
  end

  // Change tdo on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // Request a BIST run on Update-DR and hold the request until it is taken
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (state == UPDATE_DR && select_bist_ctrl && data[0]) begin
      start_pending <= 1'b1;
    end else if (request_done) begin
      start_pending <= 1'b0;
    end
  end

  mtc_handshake_source u_bist_request (
    .clk         (tck),
    .rst_n       (rst_n),
    .start       (start_pending),
    .alive       (core_alive),
    .acknowledge (bist_acknowledge),
    .request     (bist_request),
    .done        (request_done)
  );

endmodule
