{
  "top": "mtc_top",
  "files": [
    "rtl/mtc_pkg.sv",
    "rtl/mtc_sram_sp256x64.sv",
    "rtl/mtc_sram_tp256x32.sv",
    "rtl/mtc_clock_gate.sv",
    "rtl/mtc_bist_compare.sv",
    "rtl/mtc_input_buffer.sv",
    "rtl/mtc_partition_control.sv",
    "rtl/mtc_history.sv",
    "rtl/mtc_classifier.sv",
    "rtl/mtc_lag_lane.sv",
    "rtl/mtc_accum_bank.sv",
    "rtl/mtc_scatter_add.sv",
    "rtl/mtc_intensity_sums.sv",
    "rtl/mtc_partition_readout.sv",
    "rtl/mtc_partition_bist.sv",
    "rtl/mtc_partition.sv",
    "rtl/mtc_sync.sv",
    "rtl/mtc_reset_sync.sv",
    "rtl/mtc_handshake_source.sv",
    "rtl/mtc_handshake_sink.sv",
    "rtl/mtc_input_skid.sv",
    "rtl/mtc_merge.sv",
    "rtl/mtc_distributor.sv",
    "rtl/mtc_event_bus_stage.sv",
    "rtl/mtc_control_stage.sv",
    "rtl/mtc_config.sv",
    "rtl/mtc_reduction_stage.sv",
    "rtl/mtc_result_queue.sv",
    "rtl/mtc_collector.sv",
    "rtl/mtc_reg_port.sv",
    "rtl/mtc_tap.sv",
    "rtl/mtc_bist_controller.sv",
    "rtl/mtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtc_tb",
    "files": [
      "tb/mtc_tb_pkg.sv",
      "tb/mtc_tb_model.sv",
      "tb/mtc_tb_reg_master.sv",
      "tb/mtc_tb_tap.sv",
      "tb/mtc_tb_stream.sv",
      "tb/mtc_tb_scoreboard.sv",
      "tb/mtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=partition",
      "+test=hot",
      "+test=bist",
      "+test=bist_fault +memory_fault_runs=1 +memory_fault=u_partition0.u_history1:200:63:1,u_partition0.u_history1:13:0:0,u_partition0.u_accum0:0:31:0,u_partition1.u_history0:255:5:1,u_partition1.u_accum1:77:17:0,u_partition2.u_history0:128:40:0,u_partition2.u_history1:1:1:1,u_partition2.u_accum0:64:0:1,u_partition2.u_accum1:170:30:0,u_partition3.u_accum0:33:9:1,u_collector.u_buffer1:100:4:0,u_collector.u_buffer1:50:20:0",
      "+test=resets",
      "+test=registers",
      "+test=backpressure",
      "+test=wrap",
      "+test=alternate",
      "+test=vectors",
      "+test=header"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mtc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mtc_top/config.mk",
    "sdc": [
      "constraints/mtc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
