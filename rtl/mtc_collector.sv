// Result collector

module mtc_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic [3:0]  dump_ready,
  output logic        dump_start,
  output logic [1:0]  dump_phase,
  output logic        readout_done,
  input  logic        set_advance,
  input  logic        sum_valid,
  input  logic [63:0] sum,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port_b,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  output logic [1:0]  bist_fail,
  output logic [15:0] bist_fail_addr
);

  import mtc_pkg::*;

  localparam logic [6:0] HALF_LAST = 7'(HALF_WORDS - 1);
  localparam logic [6:0] INTENSITY_LAST = 7'(INTENSITY_WORDS - 1);

  typedef enum logic [1:0] {
    IDLE,
    START,
    COLLECT,
    SETTLE
  } state_t;

  state_t       state;
  logic [1:0]   phase;
  logic [6:0]   collect_index;
  logic         collect_last;
  logic         word_in;
  logic [2:0]   full;
  logic [2:0]   sent;

  logic         readout_start;
  logic         header_full;
  logic         header_advance;
  logic [15:0]  period_number;
  logic [15:0]  set_number;

  logic         drain_body;
  logic [1:0]   drain_store;
  logic [6:0]   drain_index;
  logic         drain_last;
  logic         space;
  logic         issue;
  logic         flight_valid;
  logic         flight_header;
  logic [1:0]   flight_store;
  logic [2:0]   flight_end;
  logic         land_valid;
  logic         land_header;
  logic [1:0]   land_store;
  logic [2:0]   land_end;
  logic [63:0]  land_data;

  logic         write0;
  logic         write1;
  logic         read0;
  logic         read1;
  logic [6:0]   index0;
  logic [6:0]   index1;
  logic [31:0]  dout0a;
  logic [31:0]  dout0b;
  logic [31:0]  dout1a;
  logic [31:0]  dout1b;
  logic [31:0]  data0a;
  logic [31:0]  data0b;
  logic [31:0]  data1a;
  logic [31:0]  data1b;

  logic         intensity_shift;
  logic         intensity_clk;
  logic [INTENSITY_WORDS-1:0][63:0] intensity;

  logic         test_en;
  logic         test_mode;
  logic         test_mode_before;
  logic         test_men;
  logic         test_wen;
  logic         test_port_b;
  logic [7:0]   test_addr;
  logic         test_value;
  logic         test_checker;
  logic [1:0]   test_port_b_late;
  logic [63:0]  test_data;
  logic         test_clear;
  logic         test_read;

  // Sequence the readout phases
  assign word_in = (state == COLLECT) & sum_valid;
  assign collect_last = (phase == PHASE_INTENSITY) ? (collect_index == INTENSITY_LAST) : (collect_index == HALF_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= PHASE_HALF0;
      collect_index <= '0;
      dump_start <= 1'b0;
      dump_phase <= PHASE_HALF0;
      readout_done <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      phase <= PHASE_HALF0;
      collect_index <= '0;
      dump_start <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      dump_start <= 1'b0;
      readout_done <= 1'b0;
      case (state)
        IDLE: begin
          if (dump_ready == '1) begin
            phase <= PHASE_HALF0;
            state <= START;
          end
        end
        START: begin
          if (!full[phase]) begin
            dump_start <= 1'b1;
            dump_phase <= phase;
            collect_index <= '0;
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (word_in) begin
            collect_index <= collect_index + 7'd1;
          end
          if (word_in && collect_last && phase == PHASE_INTENSITY) begin
            readout_done <= 1'b1;
            state <= SETTLE;
          end else if (word_in && collect_last) begin
            phase <= phase + 2'd1;
            state <= START;
          end
        end
        default: begin
          if (dump_ready == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Mark each store full until its last beat is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else if (flush) begin
      full <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (word_in && collect_last && phase == 2'(p)) begin
          full[p] <= 1'b1;
        end else if (sent[p]) begin
          full[p] <= 1'b0;
        end
      end
    end
  end

  // Take the header of each packet when its readout starts
  // The header of the previous packet has been read by then, because it goes out ahead of
  // store 0, which must be empty for the readout to start. The numbers advance when the
  // header lands, so they stay fixed from the capture to the read.
  assign readout_start = dump_start & (dump_phase == PHASE_HALF0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_full <= 1'b0;
      header_advance <= 1'b0;
    end else if (flush) begin
      header_full <= 1'b0;
      header_advance <= 1'b0;
    end else if (readout_start) begin
      header_full <= 1'b1;
      header_advance <= set_advance;
    end else if (issue && !drain_body) begin
      header_full <= 1'b0;
    end
  end

  // Count the packets and the configuration sets since the input opened
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_number <= '0;
      set_number <= '0;
    end else if (flush) begin
      period_number <= '0;
      set_number <= '0;
    end else if (land_valid && land_header) begin
      period_number <= period_number + 16'd1;
      set_number <= set_number + 16'(header_advance);
    end
  end

  // Read the header and then the stores in stream order
  assign drain_last = (drain_store == PHASE_INTENSITY) ? (drain_index == INTENSITY_LAST) : (drain_index == HALF_LAST);
  assign issue = !flush & space & (drain_body ? full[drain_store] : header_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_body <= 1'b0;
      drain_store <= PHASE_HALF0;
      drain_index <= '0;
    end else if (flush) begin
      drain_body <= 1'b0;
      drain_store <= PHASE_HALF0;
      drain_index <= '0;
    end else if (issue && !drain_body) begin
      drain_body <= 1'b1;
    end else if (issue && drain_last) begin
      drain_body <= drain_store != PHASE_INTENSITY;
      drain_store <= (drain_store == PHASE_INTENSITY) ? PHASE_HALF0 : drain_store + 2'd1;
      drain_index <= '0;
    end else if (issue) begin
      drain_index <= drain_index + 7'd1;
    end
  end

  // Follow each read to its registered data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_header <= 1'b0;
      flight_store <= '0;
      flight_end <= '0;
      land_valid <= 1'b0;
      land_header <= 1'b0;
      land_store <= '0;
      land_end <= '0;
    end else if (flush) begin
      flight_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      flight_valid <= issue;
      flight_header <= !drain_body;
      flight_store <= drain_store;
      flight_end <= (issue && drain_body && drain_last) ? (3'd1 << drain_store) : 3'd0;
      land_valid <= flight_valid;
      land_header <= flight_header;
      land_store <= flight_store;
      land_end <= flight_end;
    end
  end

  // Address the buffers, writing one half while the other drains
  assign write0 = word_in & (phase == PHASE_HALF0);
  assign write1 = word_in & (phase == PHASE_HALF1);
  assign read0 = issue & drain_body & (drain_store == PHASE_HALF0);
  assign read1 = issue & drain_body & (drain_store == PHASE_HALF1);
  assign index0 = write0 ? collect_index : drain_index;
  assign index1 = write1 ? collect_index : drain_index;

  // Drive the BIST pins from a local register at the east end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_en <= 1'b0;
      test_mode <= 1'b0;
      test_mode_before <= 1'b0;
      test_men <= 1'b0;
      test_wen <= 1'b0;
      test_port_b <= 1'b0;
      test_addr <= '0;
      test_value <= 1'b0;
      test_checker <= 1'b0;
      test_port_b_late <= '0;
      test_data <= '0;
    end else begin
      test_en <= bist_en;
      test_mode <= bist_mode;
      test_mode_before <= test_mode;
      test_men <= bist_men;
      test_wen <= bist_wen;
      test_port_b <= bist_port_b;
      test_addr <= bist_addr;
      test_value <= bist_value;
      test_checker <= bist_checker;
      test_port_b_late <= {test_port_b_late[0], test_port_b};
      test_data <= bist_pattern(bist_addr, bist_value, bist_checker);
    end
  end

  // Both halves of the pattern are equal, so each port takes one. The pattern is formed ahead of
  // its register, so the BIST data pins of both macros see only the register's buffer tree.
  assign test_clear = test_mode & !test_mode_before;
  assign test_read = test_men & !test_wen;

  // Place each half's even bins at words 0 to 127 and odd bins at 128 to 255
  mtc_sram_tp256x32 u_buffer0 (
    .clk         (clk),
    .a_men       (write0 | read0),
    .a_wen       (write0),
    .a_ren       (read0),
    .a_addr      ({1'b0, index0}),
    .a_din       (sum[31:0]),
    .a_dout      (dout0a),
    .b_men       (write0 | read0),
    .b_wen       (write0),
    .b_ren       (read0),
    .b_addr      ({1'b1, index0}),
    .b_din       (sum[63:32]),
    .b_dout      (dout0b),
    .bist_en     (test_en),
    .a_bist_men  (test_men & !test_port_b),
    .a_bist_wen  (test_wen),
    .a_bist_ren  (!test_wen),
    .a_bist_addr (test_addr),
    .a_bist_din  (test_data[31:0]),
    .b_bist_men  (test_men & test_port_b),
    .b_bist_wen  (test_wen),
    .b_bist_ren  (!test_wen),
    .b_bist_addr (test_addr),
    .b_bist_din  (test_data[63:32])
  );

  mtc_sram_tp256x32 u_buffer1 (
    .clk         (clk),
    .a_men       (write1 | read1),
    .a_wen       (write1),
    .a_ren       (read1),
    .a_addr      ({1'b0, index1}),
    .a_din       (sum[31:0]),
    .a_dout      (dout1a),
    .b_men       (write1 | read1),
    .b_wen       (write1),
    .b_ren       (read1),
    .b_addr      ({1'b1, index1}),
    .b_din       (sum[63:32]),
    .b_dout      (dout1b),
    .bist_en     (test_en),
    .a_bist_men  (test_men & !test_port_b),
    .a_bist_wen  (test_wen),
    .a_bist_ren  (!test_wen),
    .a_bist_addr (test_addr),
    .a_bist_din  (test_data[31:0]),
    .b_bist_men  (test_men & test_port_b),
    .b_bist_wen  (test_wen),
    .b_bist_ren  (!test_wen),
    .b_bist_addr (test_addr),
    .b_bist_din  (test_data[63:32])
  );

  // Register read data at the macro pins, with no logic in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data0a <= '0;
      data0b <= '0;
      data1a <= '0;
      data1b <= '0;
    end else begin
      data0a <= dout0a;
      data0b <= dout0b;
      data1a <= dout1a;
      data1b <= dout1b;
    end
  end

  // Compare the port under test two cycles after each read
  mtc_bist_compare #(.WIDTH(32)) u_compare0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (test_clear),
    .read         (test_read),
    .addr         (test_addr),
    .value        (test_value),
    .checkerboard (test_checker),
    .read_data    (test_port_b_late[1] ? data0b : data0a),
    .fail         (bist_fail[0]),
    .fail_addr    (bist_fail_addr[7:0])
  );

  mtc_bist_compare #(.WIDTH(32)) u_compare1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (test_clear),
    .read         (test_read),
    .addr         (test_addr),
    .value        (test_value),
    .checkerboard (test_checker),
    .read_data    (test_port_b_late[1] ? data1b : data1a),
    .fail         (bist_fail[1]),
    .fail_addr    (bist_fail_addr[15:8])
  );

  // Shift intensity words in during phase 2 and out to the stream
  assign intensity_shift = (word_in & (phase == PHASE_INTENSITY)) | (land_valid & !land_header & (land_store == PHASE_INTENSITY));

  mtc_clock_gate u_intensity_gate (
    .clk         (clk),
    .enable      (intensity_shift),
    .test_enable (scan_en),
    .gated_clk   (intensity_clk)
  );

  always_ff @(posedge intensity_clk or negedge rst_n) begin
    if (!rst_n) begin
      intensity <= '0;
    end else begin
      intensity <= {sum, intensity[INTENSITY_WORDS-1:1]};
    end
  end

  // Select the landed beat
  always_comb begin
    if (land_header) begin
      land_data = {32'd0, set_number, period_number};
    end else begin
      case (land_store)
        PHASE_HALF0: land_data = {data0b, data0a};
        PHASE_HALF1: land_data = {data1b, data1a};
        default: land_data = intensity[0];
      endcase
    end
  end

  mtc_result_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .scan_en    (scan_en),
    .issue      (issue),
    .space      (space),
    .in_valid   (land_valid),
    .in_data    (land_data),
    .in_end     (land_end),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .sent       (sent)
  );

endmodule
