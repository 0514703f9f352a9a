{
  "top": "lfc_partition",
  "files": [
    "rtl/lfc_pkg.sv",
    "rtl/bank_control.sv",
    "rtl/coder_lane.sv",
    "rtl/lfc_clock_mux.sv",
    "rtl/lfc_partition.sv",
    "rtl/lfc_reset_sync.sv",
    "rtl/lfc_sram_1p1024x64.sv",
    "rtl/lfc_sync.sv",
    "rtl/mbist_engine.sv",
    "rtl/packer.sv",
    "rtl/pixel_input.sv",
    "rtl/predictor.sv",
    "rtl/ring_node.sv",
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
    }
  ],
  "bench": {
    "top": "lfc_tb",
    "files": [
      "rtl/jtag_tap.sv",
      "rtl/lfc_clock_gate.sv",
      "rtl/lfc_sram_1p1024x16.sv",
      "rtl/lfc_sram_2p512x32.sv",
      "rtl/lfc_top.sv",
      "rtl/mbist_controller.sv",
      "rtl/motion_unit.sv",
      "rtl/output_fifo.sv",
      "rtl/scan_clock_control.sv",
      "rtl/stream_merger.sv",
      "tb/lfc_tb_ring.sv",
      "tb/lfc_tb_tap.sv",
      "tb/lfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lfc_partition/config.mk",
    "sdc": [
      "constraints/lfc_partition/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
