// Memory BIST controller

module mtc_bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  output logic       acknowledge,
  output logic       request_armed,
  output logic       active,
  output logic       done,
  output logic       bist_mode,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_port_b,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  output logic       bist_checker
);

  // Cycles from the mode falling here until every comparator downstream has settled
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    RAMP_UP,
    RUN,
    RAMP_DOWN,
    SETTLE
  } state_t;

  state_t      state;
  logic [3:0]  timer;
  logic        start;
  logic [1:0]  pass;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        two_step;
  logic        descending;
  logic        write;
  logic        element_end;
  logic        run_end;
  logic [2:0]  element_next;

  // Take start requests from the TAP
  mtc_handshake_sink u_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .execute     (start),
    .acknowledge (acknowledge),
    .ready       (request_armed)
  );

  // Decode the March C- element
  assign two_step = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write = (element == 3'd0) | (two_step & second);
  assign element_end = (!two_step | second) & (address == (descending ? 8'd0 : 8'd255));
  assign run_end = element_end & (element == 3'd5) & (pass == 2'd3);
  assign element_next = (element == 3'd5) ? 3'd0 : element + 3'd1;

  // Step through passes, elements, addresses and operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (state != RUN) begin
      pass <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (two_step && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (element_end) begin
        element <= element_next;
        address <= ((element_next == 3'd3) || (element_next == 3'd4)) ? 8'd255 : 8'd0;
        if (element == 3'd5) begin
          pass <= pass + 2'd1;
        end
      end else if (descending) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // Register one operation a cycle on the BIST bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_addr <= '0;
      bist_value <= 1'b0;
      bist_checker <= 1'b0;
      bist_port_b <= 1'b0;
    end else begin
      bist_men <= state == RUN;
      bist_wen <= write;
      bist_addr <= address;
      bist_value <= write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
      bist_checker <= pass[1];
      bist_port_b <= pass[0];
    end
  end

  // Raise the mode two cycles ahead of the enable, and keep operations off for a cycle on each side of an enable change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      active <= 1'b0;
      done <= 1'b0;
      bist_mode <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      timer <= timer + 4'd1;
      case (state)
        IDLE: begin
          if (start) begin
            active <= 1'b1;
            done <= 1'b0;
            timer <= '0;
            state <= RAMP_UP;
          end
        end
        RAMP_UP: begin
          if (timer == 4'd0) begin
            bist_mode <= 1'b1;
          end
          if (timer == 4'd2) begin
            bist_en <= 1'b1;
          end
          if (timer == 4'd3) begin
            state <= RUN;
          end
        end
        RUN: begin
          timer <= '0;
          if (run_end) begin
            state <= RAMP_DOWN;
          end
        end
        RAMP_DOWN: begin
          if (timer == 4'd1) begin
            bist_en <= 1'b0;
          end
          if (timer == 4'd3) begin
            bist_mode <= 1'b0;
            timer <= '0;
            state <= SETTLE;
          end
        end
        default: begin
          if (timer == SETTLE_CYCLES) begin
            active <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
