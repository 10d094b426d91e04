// Correlator partition

module mtc_partition
  import mtc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ev_valid,
  input  logic        ev_marker,
  input  logic        ev_frame_end,
  input  logic [31:0] ev_data,
  output logic        ev_credit,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  output logic        dump_ready,
  input  logic        dump_start,
  input  logic [1:0]  dump_phase,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port_b,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  output logic [3:0]  bist_fail,
  output logic [31:0] bist_fail_addr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                                     test_mode;
  logic                                     macro_bist_en;
  logic                                     bist_history_men;
  logic                                     bist_accum_a_men;
  logic                                     bist_accum_b_men;
  logic                                     bist_write;
  logic                                     bist_read;
  logic [7:0]                               bist_address;
  logic [63:0]                              bist_data;

  logic                                     run;
  logic                                     clear_valid;
  logic [7:0]                               clear_address;
  logic                                     init_credit;
  logic                                     marker_taken;
  logic                                     drained;
  logic                                     readout_finished;

  logic                                     head_valid;
  logic                                     head_marker;
  logic [STAMP_BITS-1:0]                    head_stamp;
  logic [PIXEL_BITS-1:0]                    head_pixel;
  logic [COUNT_BITS-1:0]                    head_count;
  logic                                     head_pop;
  logic                                     frame_end;
  logic [STAMP_BITS-1:0]                    scrub_reference;

  logic                                     event_issued;
  logic                                     record_room;
  logic                                     record_valid;
  logic [COUNT_BITS-1:0]                    record_count;
  logic [THRESHOLDS-1:0]                    record_reached;
  logic [HISTORY_DEPTH-1:0]                 record_entry_valid;
  logic [HISTORY_DEPTH-1:0][8:0]            record_lag;
  logic [HISTORY_DEPTH-1:0][COUNT_BITS-1:0] record_entry_count;

  logic [1:0]                               history_men;
  logic [1:0]                               history_wen;
  logic [1:0]                               history_ren;
  logic [1:0][7:0]                          history_addr;
  logic [63:0]                              history_din;
  logic [1:0][63:0]                         history_dout;
  logic [1:0][63:0]                         history_data;

  logic                                     intensity_valid;
  logic [3:0]                               intensity_ring;
  logic [COUNT_BITS-1:0]                    intensity_count;
  logic                                     intensity_clear;
  logic [2:0]                               intensity_pair;
  logic [2*ACCUM_BITS-1:0]                  intensity_data;

  logic                                     readout_valid;
  logic [7:0]                               readout_address;
  logic [1:0][ACCUM_BITS-1:0]               accum_data;
  logic [1:0]                               accum_a_men;
  logic [1:0][7:0]                          accum_a_addr;
  logic [1:0][ACCUM_BITS-1:0]               accum_a_dout;
  logic [1:0]                               accum_b_men;
  logic [1:0][7:0]                          accum_b_addr;
  logic [1:0][ACCUM_BITS-1:0]               accum_b_din;
  logic [1:0][ACCUM_BITS-1:0]               accum_b_dout;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Mode control
  mtc_partition_control u_control (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .bist_mode        (test_mode),
    .marker_taken     (marker_taken),
    .drained          (drained),
    .readout_finished (readout_finished),
    .run              (run),
    .clear_valid      (clear_valid),
    .clear_address    (clear_address),
    .init_credit      (init_credit),
    .dump_ready       (dump_ready)
  );

  // Event input
  mtc_input_buffer u_input_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .flush           (test_mode),
    .ev_valid        (ev_valid),
    .ev_marker       (ev_marker),
    .ev_frame_end    (ev_frame_end),
    .ev_data         (ev_data),
    .ev_credit       (ev_credit),
    .init_credit     (init_credit),
    .head_valid      (head_valid),
    .head_marker     (head_marker),
    .head_stamp      (head_stamp),
    .head_pixel      (head_pixel),
    .head_count      (head_count),
    .head_pop        (head_pop),
    .frame_end       (frame_end),
    .scrub_reference (scrub_reference)
  );

  // Pixel history
  mtc_history u_history_pipeline (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .flush              (test_mode),
    .run                (run),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_stamp         (head_stamp),
    .head_pixel         (head_pixel[PIXEL_BITS-1:PIXEL_BITS-LOCAL_PIXEL_BITS]),
    .head_count         (head_count),
    .head_pop           (head_pop),
    .marker_taken       (marker_taken),
    .event_issued       (event_issued),
    .record_room        (record_room),
    .frame_end          (frame_end),
    .scrub_reference    (scrub_reference),
    .record_valid       (record_valid),
    .record_count       (record_count),
    .record_entry_valid (record_entry_valid),
    .record_lag         (record_lag),
    .record_entry_count (record_entry_count),
    .men                (history_men),
    .wen                (history_wen),
    .ren                (history_ren),
    .addr               (history_addr),
    .din                (history_din),
    .dout               (history_dout),
    .read_data          (history_data)
  );

  mtc_sram_sp256x64 u_history0 (
    .clk       (core_clk),
    .men       (history_men[0]),
    .wen       (history_wen[0]),
    .ren       (history_ren[0]),
    .addr      (history_addr[0]),
    .din       (history_din),
    .dout      (history_dout[0]),
    .bist_en   (macro_bist_en),
    .bist_men  (bist_history_men),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (bist_data)
  );

  mtc_sram_sp256x64 u_history1 (
    .clk       (core_clk),
    .men       (history_men[1]),
    .wen       (history_wen[1]),
    .ren       (history_ren[1]),
    .addr      (history_addr[1]),
    .din       (history_din),
    .dout      (history_dout[1]),
    .bist_en   (macro_bist_en),
    .bist_men  (bist_history_men),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (bist_data)
  );

  // Ring thresholds in step with the history update
  mtc_classifier u_classifier (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .pixel     (head_pixel),
    .reached   (record_reached)
  );

  // Lanes and accumulator banks
  mtc_scatter_add u_scatter_add (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .flush              (test_mode),
    .event_issued       (event_issued),
    .record_room        (record_room),
    .record_valid       (record_valid),
    .record_count       (record_count),
    .record_reached     (record_reached),
    .record_entry_valid (record_entry_valid),
    .record_lag         (record_lag),
    .record_entry_count (record_entry_count),
    .intensity_valid    (intensity_valid),
    .intensity_ring     (intensity_ring),
    .intensity_count    (intensity_count),
    .drained            (drained),
    .readout_valid      (readout_valid),
    .readout_address    (readout_address),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .read_data          (accum_data),
    .a_men              (accum_a_men),
    .a_addr             (accum_a_addr),
    .a_dout             (accum_a_dout),
    .b_men              (accum_b_men),
    .b_addr             (accum_b_addr),
    .b_din              (accum_b_din)
  );

  // Port A reads and port B writes, so their other directions are tied off
  mtc_sram_tp256x32 u_accum0 (
    .clk         (core_clk),
    .a_men       (accum_a_men[0]),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (accum_a_addr[0]),
    .a_din       ('0),
    .a_dout      (accum_a_dout[0]),
    .b_men       (accum_b_men[0]),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (accum_b_addr[0]),
    .b_din       (accum_b_din[0]),
    .b_dout      (accum_b_dout[0]),
    .bist_en     (macro_bist_en),
    .a_bist_men  (bist_accum_a_men),
    .a_bist_wen  (bist_write),
    .a_bist_ren  (bist_read),
    .a_bist_addr (bist_address),
    .a_bist_din  (bist_data[ACCUM_BITS-1:0]),
    .b_bist_men  (bist_accum_b_men),
    .b_bist_wen  (bist_write),
    .b_bist_ren  (bist_read),
    .b_bist_addr (bist_address),
    .b_bist_din  (bist_data[ACCUM_BITS-1:0])
  );

  mtc_sram_tp256x32 u_accum1 (
    .clk         (core_clk),
    .a_men       (accum_a_men[1]),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (accum_a_addr[1]),
    .a_din       ('0),
    .a_dout      (accum_a_dout[1]),
    .b_men       (accum_b_men[1]),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (accum_b_addr[1]),
    .b_din       (accum_b_din[1]),
    .b_dout      (accum_b_dout[1]),
    .bist_en     (macro_bist_en),
    .a_bist_men  (bist_accum_a_men),
    .a_bist_wen  (bist_write),
    .a_bist_ren  (bist_read),
    .a_bist_addr (bist_address),
    .a_bist_din  (bist_data[ACCUM_BITS-1:0]),
    .b_bist_men  (bist_accum_b_men),
    .b_bist_wen  (bist_write),
    .b_bist_ren  (bist_read),
    .b_bist_addr (bist_address),
    .b_bist_din  (bist_data[ACCUM_BITS-1:0])
  );

  // Intensity sums
  mtc_intensity_sums u_intensity_sums (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear_all    (clear_valid),
    .update_valid (intensity_valid),
    .update_ring  (intensity_ring),
    .update_count (intensity_count),
    .read_clear   (intensity_clear),
    .read_pair    (intensity_pair),
    .pair_data    (intensity_data)
  );

  // Readout
  mtc_partition_readout u_readout (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .flush             (test_mode),
    .dump_start        (dump_start),
    .dump_phase        (dump_phase),
    .bank_read_valid   (readout_valid),
    .bank_read_address (readout_address),
    .bank_data         (accum_data),
    .intensity_clear   (intensity_clear),
    .intensity_pair    (intensity_pair),
    .intensity_data    (intensity_data),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .finished          (readout_finished)
  );

  // Memory BIST
  mtc_partition_bist u_bist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .bist_mode    (bist_mode),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_port_b  (bist_port_b),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .mode         (test_mode),
    .macro_en     (macro_bist_en),
    .history_men  (bist_history_men),
    .accum_a_men  (bist_accum_a_men),
    .accum_b_men  (bist_accum_b_men),
    .write        (bist_write),
    .read         (bist_read),
    .address      (bist_address),
    .data         (bist_data),
    .history_data (history_data),
    .accum_a_data (accum_data),
    .accum_b_dout (accum_b_dout),
    .fail         (bist_fail),
    .fail_addr    (bist_fail_addr)
  );

endmodule
