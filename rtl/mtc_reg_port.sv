// Register port and staging registers

module mtc_reg_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          request,
  output logic          request_commit,
  input  logic          acknowledge,
  input  logic          armed,
  input  logic [2:0]    status,
  output logic [11:0]   center_x,
  output logic [11:0]   center_y,
  output logic [15:0]   period,
  output logic [14:0][23:0] threshold
);

  import mtc_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    HOLD
  } state_t;

  state_t        state;
  logic          core_alive;
  logic          access;
  logic          select_center_x;
  logic          select_center_y;
  logic          select_period;
  logic          select_control;
  logic          select_status;
  logic          select_threshold;
  logic [3:0]    threshold_index;
  logic          crossing;
  logic          local_access;
  logic          cross_done;
  logic [31:0]   read_value;
  logic [17:0]   write_enable;
  logic [17:0]   gated_clk;
  logic          unused_wdata;

  // Follow the core reset into this domain, until the core's side is armed
  mtc_sync u_core_alive_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (armed),
    .q     (core_alive)
  );

  // Ignore write data above the widest register
  assign unused_wdata = ^reg_wdata[31:24];

  // Decode the address
  assign select_center_x = reg_addr == REG_CENTER_X;
  assign select_center_y = reg_addr == REG_CENTER_Y;
  assign select_period = reg_addr == REG_PERIOD;
  assign select_control = reg_addr == REG_CONTROL;
  assign select_status = reg_addr == REG_STATUS;
  assign threshold_index = reg_addr[5:2];
  assign select_threshold = (reg_addr[15:6] == REG_THRESHOLD1[15:6]) & (reg_addr[1:0] == 2'd0) & (threshold_index != 4'd15);

  // Send commits and status reads to the core and answer all else here
  assign access = (state == IDLE) & reg_req;
  assign crossing = (select_control & reg_write & reg_wdata[0]) | (select_status & !reg_write);
  assign local_access = access & !crossing;

  always_comb begin
    read_value = '0;
    if (select_center_x) begin
      read_value[11:0] = center_x;
    end
    if (select_center_y) begin
      read_value[11:0] = center_y;
    end
    if (select_period) begin
      read_value[15:0] = period;
    end
    for (int k = 0; k < THRESHOLDS; k++) begin
      if (select_threshold && threshold_index == 4'(k)) begin
        read_value[23:0] = threshold[k];
      end
    end
  end

  // Cross to the core, holding the access while the core is in reset
  mtc_handshake_source #(
    .HOLD (1'b1)
  ) u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (state == CROSS),
    .alive       (core_alive),
    .acknowledge (acknowledge),
    .request     (request),
    .done        (cross_done)
  );

  // Sequence the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_commit <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && crossing) begin
            state <= CROSS;
            request_commit <= reg_write;
          end else if (reg_req) begin
            state <= HOLD;
            reg_ack <= 1'b1;
            reg_rdata <= reg_write ? 32'd0 : read_value;
          end
        end
        CROSS: begin
          if (cross_done) begin
            state <= HOLD;
            reg_ack <= 1'b1;
            reg_rdata <= request_commit ? 32'd0 : {29'd0, status};
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
          end
        end
      endcase
    end
  end

  // Write the staging registers on gated clocks
  always_comb begin
    write_enable = '0;
    if (local_access && reg_write) begin
      write_enable[0] = select_center_x;
      write_enable[1] = select_center_y;
      write_enable[2] = select_period;
      for (int k = 0; k < THRESHOLDS; k++) begin
        write_enable[3 + k] = select_threshold & (threshold_index == 4'(k));
      end
    end
  end

  for (genvar g = 0; g < 18; g++) begin : gen_gate
    mtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[g])
    );
  end

  always_ff @(posedge gated_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= '0;
    end else begin
      center_x <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge gated_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      center_y <= '0;
    end else begin
      center_y <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge gated_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      period <= 16'd1;
    end else begin
      period <= reg_wdata[15:0];
    end
  end

  for (genvar g = 0; g < THRESHOLDS; g++) begin : gen_threshold
    logic [23:0] value;

    always_ff @(posedge gated_clk[3 + g] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= reg_wdata[23:0];
      end
    end

    assign threshold[g] = value;
  end

endmodule
