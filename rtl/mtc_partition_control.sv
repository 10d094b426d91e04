// Partition mode control

module mtc_partition_control
  import mtc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       marker_taken,
  input  logic       drained,
  input  logic       readout_finished,
  output logic       run,
  output logic       clear_valid,
  output logic [7:0] clear_address,
  output logic       init_credit,
  output logic       dump_ready
);

  typedef enum logic [2:0] {
    CLEAR,
    CREDIT,
    RUN,
    DRAIN,
    READY,
    TEST
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [7:0] counter;

  // Clear the memories, return the credits, then take events until a marker
  always_comb begin
    next_state = state;
    case (state)
      CLEAR: begin
        if (counter == 8'hFF) begin
          next_state = CREDIT;
        end
      end
      CREDIT: begin
        if (counter == 8'(INPUT_BUFFER_DEPTH - 1)) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (marker_taken) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          next_state = READY;
        end
      end
      READY: begin
        if (readout_finished) begin
          next_state = RUN;
        end
      end
      default: begin
        next_state = CLEAR;
      end
    endcase
    if (bist_mode) begin
      next_state = TEST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      counter <= '0;
      dump_ready <= 1'b0;
    end else begin
      state <= next_state;
      counter <= (next_state == state && (state == CLEAR || state == CREDIT)) ? counter + 1'b1 : '0;
      dump_ready <= next_state == READY;
    end
  end

  assign run = state == RUN && !bist_mode;
  assign clear_valid = state == CLEAR;
  assign clear_address = counter;
  assign init_credit = state == CREDIT;

endmodule
