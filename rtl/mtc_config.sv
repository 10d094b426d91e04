// Core configuration and commit control

module mtc_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              cleared,
  input  logic              request,
  input  logic              request_commit,
  output logic              acknowledge,
  output logic              request_armed,
  output logic [2:0]        status,
  input  logic [11:0]       staged_center_x,
  input  logic [11:0]       staged_center_y,
  input  logic [15:0]       staged_period,
  input  logic [14:0][23:0] staged_threshold,
  input  logic              marker_sent,
  input  logic              dump_start,
  input  logic [1:0]        dump_phase,
  output logic              running,
  output logic              armed,
  output logic [15:0]       period,
  output logic              cfg_valid,
  output logic [4:0]        cfg_addr,
  output logic [23:0]       cfg_data
);

  import mtc_pkg::*;

  localparam int WORDS = 2 + THRESHOLDS;
  localparam logic [4:0] LAST_WORD = 5'(WORDS - 1);

  logic                 execute;
  logic                 commit;
  logic                 core_ready;
  logic                 pending;
  logic                 opening;
  logic                 writing;
  logic [4:0]           word_index;
  logic                 apply_first;
  logic                 apply_marker;
  logic                 apply;
  logic                 readout_start;
  logic                 pending_clk;
  logic                 apply_clk;
  logic [11:0]          pending_center_x;
  logic [11:0]          pending_center_y;
  logic [15:0]          pending_period;
  logic [14:0][23:0]    pending_threshold;
  logic [11:0]          active_center_x;
  logic [11:0]          active_center_y;
  logic [14:0][23:0]    active_threshold;
  logic [WORDS-1:0][23:0] word;

  // Take requests from the register port
  mtc_handshake_sink u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .execute     (execute),
    .acknowledge (acknowledge),
    .ready       (request_armed)
  );

  // A commit during a BIST run is acknowledged and dropped
  assign commit = execute & request_commit & !flush;
  assign core_ready = cleared & !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (execute) begin
      status <= {core_ready, running, pending | opening};
    end
  end

  // Copy the staging registers while the handshake holds them
  mtc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_center_x <= '0;
      pending_center_y <= '0;
      pending_period <= 16'd1;
      pending_threshold <= '0;
    end else begin
      pending_center_x <= staged_center_x;
      pending_center_y <= staged_center_y;
      pending_period <= staged_period;
      pending_threshold <= staged_threshold;
    end
  end

  // Apply at once after reset or BIST, else at the next period marker
  assign apply_first = pending & !running & !opening & core_ready;
  assign apply_marker = pending & running & marker_sent;
  assign apply = apply_first | apply_marker;
  assign readout_start = dump_start & (dump_phase == PHASE_HALF0);

  // Keep the applied set while the partitions are written
  mtc_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_center_x <= '0;
      active_center_y <= '0;
      period <= 16'd1;
      active_threshold <= '0;
    end else begin
      active_center_x <= pending_center_x;
      active_center_y <= pending_center_y;
      period <= pending_period;
      active_threshold <= pending_threshold;
    end
  end

  // Order the partition configuration words
  always_comb begin
    word[CFG_CENTER_X] = {12'd0, active_center_x};
    word[CFG_CENTER_Y] = {12'd0, active_center_y};
    for (int k = 0; k < THRESHOLDS; k++) begin
      word[int'(CFG_THRESHOLD1) + k] = active_threshold[k];
    end
  end

  // Track the commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      opening <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
    end else if (flush) begin
      pending <= 1'b0;
      opening <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
    end else begin
      pending <= commit | (pending & !apply);
      if (apply_first) begin
        opening <= 1'b1;
      end else if (writing && word_index == LAST_WORD) begin
        opening <= 1'b0;
      end
      if (apply_marker) begin
        armed <= 1'b1;
      end else if (readout_start) begin
        armed <= 1'b0;
      end
      if (opening && writing && word_index == LAST_WORD) begin
        running <= 1'b1;
      end
    end
  end

  // Write the partitions, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      word_index <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (flush) begin
      writing <= 1'b0;
      word_index <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= writing;
      cfg_addr <= word_index;
      cfg_data <= word[word_index];
      if (apply_first || (armed && readout_start)) begin
        writing <= 1'b1;
        word_index <= '0;
      end else if (writing && word_index == LAST_WORD) begin
        writing <= 1'b0;
      end else if (writing) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

endmodule
