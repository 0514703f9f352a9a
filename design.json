{
  "top": "lfc_top",
  "files": [
    "rtl/lfc_pkg.sv",
    "rtl/bank_control.sv",
    "rtl/coder_lane.sv",
    "rtl/jtag_tap.sv",
    "rtl/lfc_clock_gate.sv",
    "rtl/lfc_clock_mux.sv",
    "rtl/lfc_partition.sv",
    "rtl/lfc_reset_sync.sv",
    "rtl/lfc_sram_1p1024x16.sv",
    "rtl/lfc_sram_1p1024x64.sv",
    "rtl/lfc_sram_2p512x32.sv",
    "rtl/lfc_sync.sv",
    "rtl/lfc_top.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_engine.sv",
    "rtl/motion_unit.sv",
    "rtl/output_fifo.sv",
    "rtl/packer.sv",
    "rtl/pixel_input.sv",
    "rtl/predictor.sv",
    "rtl/ring_node.sv",
    "rtl/scan_clock_control.sv",
    "rtl/stream_merger.sv",
    "rtl/writeback_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfc_tb",
    "files": [
      "tb/lfc_tb_ring.sv",
      "tb/lfc_tb_tap.sv",
      "tb/lfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=heavy",
      "+test=motion",
      "+test=resets",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ring",
      "+test=bist_traffic",
      "+test=bist_mid",
      "+test=scan",
      "+test=stalls",
      "+test=temporal_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "lfc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lfc_top/config.mk",
    "sdc": [
      "constraints/lfc_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
