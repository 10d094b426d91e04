// Multi-tau correlator top level

module mtc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        ev0_valid,
  output logic        ev0_ready,
  input  logic [31:0] ev0_data,
  input  logic        ev1_valid,
  output logic        ev1_ready,
  input  logic [31:0] ev1_data,
  input  logic        ev2_valid,
  output logic        ev2_ready,
  input  logic [31:0] ev2_data,
  input  logic        ev3_valid,
  output logic        ev3_ready,
  input  logic [31:0] ev3_data,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                core_reset_n;
  logic                cfg_reset_n;
  logic                test_reset_n;

  logic                running;
  logic                commit_armed;
  logic                flush;
  logic [15:0]         period;
  logic [3:0]          head_valid;
  logic [3:0][27:0]    head_data;
  logic [3:0]          pop;
  logic                unused_event_bits;

  logic                merge_valid;
  logic                merge_event;
  logic                merge_marker;
  logic                merge_frame_end;
  logic [26:0]         merge_data;
  logic                merge_take;
  logic                marker_sent;
  logic                readout_done;
  logic                cleared;

  logic [3:0]          bus_valid;
  logic                bus_marker;
  logic                bus_frame_end;
  logic [26:0]         bus_data;
  logic [3:0]          bus_credit;
  logic [1:0]          west_valid;
  logic                west_marker;
  logic                west_frame_end;
  logic [26:0]         west_data;
  logic                west_credit;
  logic [1:0]          east_valid;
  logic                east_marker;
  logic                east_frame_end;
  logic [26:0]         east_data;
  logic                east_credit;

  logic [3:0]          ev_valid;
  logic [3:0]          ev_marker;
  logic [3:0]          ev_frame_end;
  logic [3:0][26:0]    ev_data;
  logic [3:0]          ev_credit;

  logic                dump_start;
  logic [1:0]          dump_phase;
  logic                cfg_valid;
  logic [4:0]          cfg_addr;
  logic [23:0]         cfg_data;
  logic                bist_mode;
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_port_b;
  logic [7:0]          bist_addr;
  logic                bist_value;
  logic                bist_checker;
  logic [4:0]          stage_dump_start;
  logic [4:0][1:0]     stage_dump_phase;
  logic [4:0]          stage_cfg_valid;
  logic [4:0][4:0]     stage_cfg_addr;
  logic [4:0][23:0]    stage_cfg_data;
  logic [4:0]          stage_bist_mode;
  logic [4:0]          stage_bist_en;
  logic [4:0]          stage_bist_men;
  logic [4:0]          stage_bist_wen;
  logic [4:0]          stage_bist_port_b;
  logic [4:0][7:0]     stage_bist_addr;
  logic [4:0]          stage_bist_value;
  logic [4:0]          stage_bist_checker;
  logic [3:0]          dump_ready;
  logic [3:0]          stage_dump_ready;

  logic [3:0]          res_valid;
  logic [3:0][63:0]    res_data;
  logic [4:0]          sum_valid;
  logic [4:0][63:0]    sum;

  logic [3:0][3:0]     partition_fail;
  logic [3:0][31:0]    partition_fail_addr;
  logic [1:0]          collector_fail;
  logic [15:0]         collector_fail_addr;
  logic                bist_done;
  logic                bist_request;
  logic                bist_acknowledge;
  logic                bist_armed;

  logic                config_request;
  logic                config_request_commit;
  logic                config_acknowledge;
  logic                config_armed;
  logic [2:0]          config_status;
  logic [11:0]         staged_center_x;
  logic [11:0]         staged_center_y;
  logic [15:0]         staged_period;
  logic [14:0][23:0]   staged_threshold;

  // Synchronize each reset in its own domain
  mtc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  mtc_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (cfg_reset_n)
  );

  mtc_reset_sync u_test_reset (
    .clk        (tck),
    .rst_n      (trst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (test_reset_n)
  );

  // Register port and commit
  mtc_reg_port u_reg_port (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (config_request),
    .request_commit (config_request_commit),
    .acknowledge    (config_acknowledge),
    .armed          (config_armed),
    .status         (config_status),
    .center_x       (staged_center_x),
    .center_y       (staged_center_y),
    .period         (staged_period),
    .threshold      (staged_threshold)
  );

  mtc_config u_config (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .cleared          (cleared),
    .request          (config_request),
    .request_commit   (config_request_commit),
    .acknowledge      (config_acknowledge),
    .request_armed    (config_armed),
    .status           (config_status),
    .staged_center_x  (staged_center_x),
    .staged_center_y  (staged_center_y),
    .staged_period    (staged_period),
    .staged_threshold (staged_threshold),
    .marker_sent      (marker_sent),
    .dump_start       (dump_start),
    .dump_phase       (dump_phase),
    .running          (running),
    .armed            (commit_armed),
    .period           (period),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

  // Test access port and memory BIST
  mtc_tap u_tap (
    .tck              (tck),
    .rst_n            (test_reset_n),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_armed       (bist_armed),
    .bist_done        (bist_done),
    .bist_fail        ({collector_fail, partition_fail}),
    .bist_fail_addr   ({collector_fail_addr, partition_fail_addr})
  );

  mtc_bist_controller u_bist_controller (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .request       (bist_request),
    .acknowledge   (bist_acknowledge),
    .request_armed (bist_armed),
    .active        (flush),
    .done          (bist_done),
    .bist_mode     (bist_mode),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_port_b   (bist_port_b),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker)
  );

  // Event inputs
  assign unused_event_bits = ^{ev0_data[31:28], ev1_data[31:28], ev2_data[31:28], ev3_data[31:28]};

  mtc_input_skid u_skid0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .open       (running),
    .in_valid   (ev0_valid),
    .in_ready   (ev0_ready),
    .in_data    (ev0_data[27:0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .pop        (pop[0])
  );

  mtc_input_skid u_skid1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .open       (running),
    .in_valid   (ev1_valid),
    .in_ready   (ev1_ready),
    .in_data    (ev1_data[27:0]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .pop        (pop[1])
  );

  mtc_input_skid u_skid2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .open       (running),
    .in_valid   (ev2_valid),
    .in_ready   (ev2_ready),
    .in_data    (ev2_data[27:0]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[2]),
    .pop        (pop[2])
  );

  mtc_input_skid u_skid3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .open       (running),
    .in_valid   (ev3_valid),
    .in_ready   (ev3_ready),
    .in_data    (ev3_data[27:0]),
    .head_valid (head_valid[3]),
    .head_data  (head_data[3]),
    .pop        (pop[3])
  );

  // Merge and distribute
  mtc_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .open          (running),
    .period        (period),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .out_valid     (merge_valid),
    .out_event     (merge_event),
    .out_marker    (merge_marker),
    .out_frame_end (merge_frame_end),
    .out_data      (merge_data),
    .out_take      (merge_take),
    .marker_sent   (marker_sent),
    .readout_done  (readout_done)
  );

  mtc_distributor u_distributor (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flush         (flush),
    .in_valid      (merge_valid),
    .in_event      (merge_event),
    .in_marker     (merge_marker),
    .in_frame_end  (merge_frame_end),
    .in_data       (merge_data),
    .in_take       (merge_take),
    .credit        (bus_credit),
    .bus_valid     (bus_valid),
    .bus_marker    (bus_marker),
    .bus_frame_end (bus_frame_end),
    .bus_data      (bus_data),
    .cleared       (cleared)
  );

  // Run the event bus from the middle outward, with one stage at partitions 1 and 2 and a second at 0 and 3
  mtc_event_bus_stage #(.WAYS(2)) u_bus_stage1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flush         (flush),
    .in_valid      ({bus_valid[0], bus_valid[1]}),
    .in_marker     (bus_marker),
    .in_frame_end  (bus_frame_end),
    .in_data       (bus_data),
    .out_valid     (west_valid),
    .out_marker    (west_marker),
    .out_frame_end (west_frame_end),
    .out_data      (west_data),
    .credit_in     ({west_credit, ev_credit[1]}),
    .credit_out    ({bus_credit[0], bus_credit[1]})
  );

  mtc_event_bus_stage #(.WAYS(1)) u_bus_stage0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flush         (flush),
    .in_valid      (west_valid[1]),
    .in_marker     (west_marker),
    .in_frame_end  (west_frame_end),
    .in_data       (west_data),
    .out_valid     (ev_valid[0]),
    .out_marker    (ev_marker[0]),
    .out_frame_end (ev_frame_end[0]),
    .out_data      (ev_data[0]),
    .credit_in     (ev_credit[0]),
    .credit_out    (west_credit)
  );

  mtc_event_bus_stage #(.WAYS(2)) u_bus_stage2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flush         (flush),
    .in_valid      ({bus_valid[3], bus_valid[2]}),
    .in_marker     (bus_marker),
    .in_frame_end  (bus_frame_end),
    .in_data       (bus_data),
    .out_valid     (east_valid),
    .out_marker    (east_marker),
    .out_frame_end (east_frame_end),
    .out_data      (east_data),
    .credit_in     ({east_credit, ev_credit[2]}),
    .credit_out    ({bus_credit[3], bus_credit[2]})
  );

  mtc_event_bus_stage #(.WAYS(1)) u_bus_stage3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flush         (flush),
    .in_valid      (east_valid[1]),
    .in_marker     (east_marker),
    .in_frame_end  (east_frame_end),
    .in_data       (east_data),
    .out_valid     (ev_valid[3]),
    .out_marker    (ev_marker[3]),
    .out_frame_end (ev_frame_end[3]),
    .out_data      (ev_data[3]),
    .credit_in     (ev_credit[3]),
    .credit_out    (east_credit)
  );

  assign ev_valid[1] = west_valid[0];
  assign ev_marker[1] = west_marker;
  assign ev_frame_end[1] = west_frame_end;
  assign ev_data[1] = west_data;
  assign ev_valid[2] = east_valid[0];
  assign ev_marker[2] = east_marker;
  assign ev_frame_end[2] = east_frame_end;
  assign ev_data[2] = east_data;

  // Control chain, west to east: readout starts, configuration writes and the BIST bus
  assign stage_dump_start[0] = dump_start;
  assign stage_dump_phase[0] = dump_phase;
  assign stage_cfg_valid[0] = cfg_valid;
  assign stage_cfg_addr[0] = cfg_addr;
  assign stage_cfg_data[0] = cfg_data;
  assign stage_bist_mode[0] = bist_mode;
  assign stage_bist_en[0] = bist_en;
  assign stage_bist_men[0] = bist_men;
  assign stage_bist_wen[0] = bist_wen;
  assign stage_bist_port_b[0] = bist_port_b;
  assign stage_bist_addr[0] = bist_addr;
  assign stage_bist_value[0] = bist_value;
  assign stage_bist_checker[0] = bist_checker;

  mtc_control_stage u_control_stage0 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .flush            (flush),
    .in_dump_start    (stage_dump_start[0]),
    .in_dump_phase    (stage_dump_phase[0]),
    .in_cfg_valid     (stage_cfg_valid[0]),
    .in_cfg_addr      (stage_cfg_addr[0]),
    .in_cfg_data      (stage_cfg_data[0]),
    .in_bist_mode     (stage_bist_mode[0]),
    .in_bist_en       (stage_bist_en[0]),
    .in_bist_men      (stage_bist_men[0]),
    .in_bist_wen      (stage_bist_wen[0]),
    .in_bist_port_b   (stage_bist_port_b[0]),
    .in_bist_addr     (stage_bist_addr[0]),
    .in_bist_value    (stage_bist_value[0]),
    .in_bist_checker  (stage_bist_checker[0]),
    .out_dump_start   (stage_dump_start[1]),
    .out_dump_phase   (stage_dump_phase[1]),
    .out_cfg_valid    (stage_cfg_valid[1]),
    .out_cfg_addr     (stage_cfg_addr[1]),
    .out_cfg_data     (stage_cfg_data[1]),
    .out_bist_mode    (stage_bist_mode[1]),
    .out_bist_en      (stage_bist_en[1]),
    .out_bist_men     (stage_bist_men[1]),
    .out_bist_wen     (stage_bist_wen[1]),
    .out_bist_port_b  (stage_bist_port_b[1]),
    .out_bist_addr    (stage_bist_addr[1]),
    .out_bist_value   (stage_bist_value[1]),
    .out_bist_checker (stage_bist_checker[1]),
    .dump_ready_in    (dump_ready[0]),
    .dump_ready_out   (stage_dump_ready[0])
  );

  mtc_control_stage u_control_stage1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .flush            (flush),
    .in_dump_start    (stage_dump_start[1]),
    .in_dump_phase    (stage_dump_phase[1]),
    .in_cfg_valid     (stage_cfg_valid[1]),
    .in_cfg_addr      (stage_cfg_addr[1]),
    .in_cfg_data      (stage_cfg_data[1]),
    .in_bist_mode     (stage_bist_mode[1]),
    .in_bist_en       (stage_bist_en[1]),
    .in_bist_men      (stage_bist_men[1]),
    .in_bist_wen      (stage_bist_wen[1]),
    .in_bist_port_b   (stage_bist_port_b[1]),
    .in_bist_addr     (stage_bist_addr[1]),
    .in_bist_value    (stage_bist_value[1]),
    .in_bist_checker  (stage_bist_checker[1]),
    .out_dump_start   (stage_dump_start[2]),
    .out_dump_phase   (stage_dump_phase[2]),
    .out_cfg_valid    (stage_cfg_valid[2]),
    .out_cfg_addr     (stage_cfg_addr[2]),
    .out_cfg_data     (stage_cfg_data[2]),
    .out_bist_mode    (stage_bist_mode[2]),
    .out_bist_en      (stage_bist_en[2]),
    .out_bist_men     (stage_bist_men[2]),
    .out_bist_wen     (stage_bist_wen[2]),
    .out_bist_port_b  (stage_bist_port_b[2]),
    .out_bist_addr    (stage_bist_addr[2]),
    .out_bist_value   (stage_bist_value[2]),
    .out_bist_checker (stage_bist_checker[2]),
    .dump_ready_in    (dump_ready[1]),
    .dump_ready_out   (stage_dump_ready[1])
  );

  mtc_control_stage u_control_stage2 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .flush            (flush),
    .in_dump_start    (stage_dump_start[2]),
    .in_dump_phase    (stage_dump_phase[2]),
    .in_cfg_valid     (stage_cfg_valid[2]),
    .in_cfg_addr      (stage_cfg_addr[2]),
    .in_cfg_data      (stage_cfg_data[2]),
    .in_bist_mode     (stage_bist_mode[2]),
    .in_bist_en       (stage_bist_en[2]),
    .in_bist_men      (stage_bist_men[2]),
    .in_bist_wen      (stage_bist_wen[2]),
    .in_bist_port_b   (stage_bist_port_b[2]),
    .in_bist_addr     (stage_bist_addr[2]),
    .in_bist_value    (stage_bist_value[2]),
    .in_bist_checker  (stage_bist_checker[2]),
    .out_dump_start   (stage_dump_start[3]),
    .out_dump_phase   (stage_dump_phase[3]),
    .out_cfg_valid    (stage_cfg_valid[3]),
    .out_cfg_addr     (stage_cfg_addr[3]),
    .out_cfg_data     (stage_cfg_data[3]),
    .out_bist_mode    (stage_bist_mode[3]),
    .out_bist_en      (stage_bist_en[3]),
    .out_bist_men     (stage_bist_men[3]),
    .out_bist_wen     (stage_bist_wen[3]),
    .out_bist_port_b  (stage_bist_port_b[3]),
    .out_bist_addr    (stage_bist_addr[3]),
    .out_bist_value   (stage_bist_value[3]),
    .out_bist_checker (stage_bist_checker[3]),
    .dump_ready_in    (dump_ready[2]),
    .dump_ready_out   (stage_dump_ready[2])
  );

  mtc_control_stage u_control_stage3 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .flush            (flush),
    .in_dump_start    (stage_dump_start[3]),
    .in_dump_phase    (stage_dump_phase[3]),
    .in_cfg_valid     (stage_cfg_valid[3]),
    .in_cfg_addr      (stage_cfg_addr[3]),
    .in_cfg_data      (stage_cfg_data[3]),
    .in_bist_mode     (stage_bist_mode[3]),
    .in_bist_en       (stage_bist_en[3]),
    .in_bist_men      (stage_bist_men[3]),
    .in_bist_wen      (stage_bist_wen[3]),
    .in_bist_port_b   (stage_bist_port_b[3]),
    .in_bist_addr     (stage_bist_addr[3]),
    .in_bist_value    (stage_bist_value[3]),
    .in_bist_checker  (stage_bist_checker[3]),
    .out_dump_start   (stage_dump_start[4]),
    .out_dump_phase   (stage_dump_phase[4]),
    .out_cfg_valid    (stage_cfg_valid[4]),
    .out_cfg_addr     (stage_cfg_addr[4]),
    .out_cfg_data     (stage_cfg_data[4]),
    .out_bist_mode    (stage_bist_mode[4]),
    .out_bist_en      (stage_bist_en[4]),
    .out_bist_men     (stage_bist_men[4]),
    .out_bist_wen     (stage_bist_wen[4]),
    .out_bist_port_b  (stage_bist_port_b[4]),
    .out_bist_addr    (stage_bist_addr[4]),
    .out_bist_value   (stage_bist_value[4]),
    .out_bist_checker (stage_bist_checker[4]),
    .dump_ready_in    (dump_ready[3]),
    .dump_ready_out   (stage_dump_ready[3])
  );

  // Reduction chain, west to east, so that every partition has the same readout latency
  assign sum_valid[0] = 1'b1;
  assign sum[0] = '0;

  mtc_reduction_stage u_reduction0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (sum_valid[0]),
    .in_sum    (sum[0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0]),
    .out_valid (sum_valid[1]),
    .out_sum   (sum[1])
  );

  mtc_reduction_stage u_reduction1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (sum_valid[1]),
    .in_sum    (sum[1]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1]),
    .out_valid (sum_valid[2]),
    .out_sum   (sum[2])
  );

  mtc_reduction_stage u_reduction2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (sum_valid[2]),
    .in_sum    (sum[2]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2]),
    .out_valid (sum_valid[3]),
    .out_sum   (sum[3])
  );

  mtc_reduction_stage u_reduction3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (sum_valid[3]),
    .in_sum    (sum[3]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3]),
    .out_valid (sum_valid[4]),
    .out_sum   (sum[4])
  );

  // Result collector at the east end
  mtc_collector u_collector (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .dump_ready     (stage_dump_ready),
    .dump_start     (dump_start),
    .dump_phase     (dump_phase),
    .readout_done   (readout_done),
    .set_advance    (commit_armed),
    .sum_valid      (sum_valid[4]),
    .sum            (sum[4]),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .bist_mode      (stage_bist_mode[4]),
    .bist_en        (stage_bist_en[4]),
    .bist_men       (stage_bist_men[4]),
    .bist_wen       (stage_bist_wen[4]),
    .bist_port_b    (stage_bist_port_b[4]),
    .bist_addr      (stage_bist_addr[4]),
    .bist_value     (stage_bist_value[4]),
    .bist_checker   (stage_bist_checker[4]),
    .bist_fail      (collector_fail),
    .bist_fail_addr (collector_fail_addr)
  );

  // Partitions, west to east

  mtc_partition u_partition0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ev_valid       (ev_valid[0]),
    .ev_marker      (ev_marker[0]),
    .ev_frame_end   (ev_frame_end[0]),
    .ev_data        ({5'd0, ev_data[0]}),
    .ev_credit      (ev_credit[0]),
    .cfg_valid      (stage_cfg_valid[1]),
    .cfg_addr       (stage_cfg_addr[1]),
    .cfg_data       (stage_cfg_data[1]),
    .dump_ready     (dump_ready[0]),
    .dump_start     (stage_dump_start[1]),
    .dump_phase     (stage_dump_phase[1]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .bist_mode      (stage_bist_mode[1]),
    .bist_en        (stage_bist_en[1]),
    .bist_men       (stage_bist_men[1]),
    .bist_wen       (stage_bist_wen[1]),
    .bist_port_b    (stage_bist_port_b[1]),
    .bist_addr      (stage_bist_addr[1]),
    .bist_value     (stage_bist_value[1]),
    .bist_checker   (stage_bist_checker[1]),
    .bist_fail      (partition_fail[0]),
    .bist_fail_addr (partition_fail_addr[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  mtc_partition u_partition1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ev_valid       (ev_valid[1]),
    .ev_marker      (ev_marker[1]),
    .ev_frame_end   (ev_frame_end[1]),
    .ev_data        ({5'd0, ev_data[1]}),
    .ev_credit      (ev_credit[1]),
    .cfg_valid      (stage_cfg_valid[2]),
    .cfg_addr       (stage_cfg_addr[2]),
    .cfg_data       (stage_cfg_data[2]),
    .dump_ready     (dump_ready[1]),
    .dump_start     (stage_dump_start[2]),
    .dump_phase     (stage_dump_phase[2]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .bist_mode      (stage_bist_mode[2]),
    .bist_en        (stage_bist_en[2]),
    .bist_men       (stage_bist_men[2]),
    .bist_wen       (stage_bist_wen[2]),
    .bist_port_b    (stage_bist_port_b[2]),
    .bist_addr      (stage_bist_addr[2]),
    .bist_value     (stage_bist_value[2]),
    .bist_checker   (stage_bist_checker[2]),
    .bist_fail      (partition_fail[1]),
    .bist_fail_addr (partition_fail_addr[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  mtc_partition u_partition2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ev_valid       (ev_valid[2]),
    .ev_marker      (ev_marker[2]),
    .ev_frame_end   (ev_frame_end[2]),
    .ev_data        ({5'd0, ev_data[2]}),
    .ev_credit      (ev_credit[2]),
    .cfg_valid      (stage_cfg_valid[3]),
    .cfg_addr       (stage_cfg_addr[3]),
    .cfg_data       (stage_cfg_data[3]),
    .dump_ready     (dump_ready[2]),
    .dump_start     (stage_dump_start[3]),
    .dump_phase     (stage_dump_phase[3]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .bist_mode      (stage_bist_mode[3]),
    .bist_en        (stage_bist_en[3]),
    .bist_men       (stage_bist_men[3]),
    .bist_wen       (stage_bist_wen[3]),
    .bist_port_b    (stage_bist_port_b[3]),
    .bist_addr      (stage_bist_addr[3]),
    .bist_value     (stage_bist_value[3]),
    .bist_checker   (stage_bist_checker[3]),
    .bist_fail      (partition_fail[2]),
    .bist_fail_addr (partition_fail_addr[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  mtc_partition u_partition3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ev_valid       (ev_valid[3]),
    .ev_marker      (ev_marker[3]),
    .ev_frame_end   (ev_frame_end[3]),
    .ev_data        ({5'd0, ev_data[3]}),
    .ev_credit      (ev_credit[3]),
    .cfg_valid      (stage_cfg_valid[4]),
    .cfg_addr       (stage_cfg_addr[4]),
    .cfg_data       (stage_cfg_data[4]),
    .dump_ready     (dump_ready[3]),
    .dump_start     (stage_dump_start[4]),
    .dump_phase     (stage_dump_phase[4]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .bist_mode      (stage_bist_mode[4]),
    .bist_en        (stage_bist_en[4]),
    .bist_men       (stage_bist_men[4]),
    .bist_wen       (stage_bist_wen[4]),
    .bist_port_b    (stage_bist_port_b[4]),
    .bist_addr      (stage_bist_addr[4]),
    .bist_value     (stage_bist_value[4]),
    .bist_checker   (stage_bist_checker[4]),
    .bist_fail      (partition_fail[3]),
    .bist_fail_addr (partition_fail_addr[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

endmodule
