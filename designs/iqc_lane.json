{
  "top": "iqc_lane",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_sram_2p.sv",
    "rtl/iqc_read_capture.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_march.sv",
    "rtl/iqc_march_check.sv",
    "rtl/iqc_lane_bist.sv",
    "rtl/iqc_lane_datapath.sv",
    "rtl/iqc_lane_north.sv",
    "rtl/iqc_lane.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "maribo_iqc_tb",
    "files": [
      "rtl/iqc_sram_1p.sv",
      "rtl/iqc_sync.sv",
      "rtl/iqc_reset_sync.sv",
      "rtl/iqc_reg_port.sv",
      "rtl/iqc_registers.sv",
      "rtl/iqc_table_arbiter.sv",
      "rtl/iqc_distributor.sv",
      "rtl/iqc_matcher.sv",
      "rtl/iqc_capture.sv",
      "rtl/iqc_engine.sv",
      "rtl/iqc_wide_tables.sv",
      "rtl/iqc_mbist.sv",
      "rtl/maribo_iqc.sv",
      "tb/tb_macro_pkg.sv",
      "tb/tb_iqc_pkg.sv",
      "tb/tb_bist_guard.sv",
      "tb/maribo_iqc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cal_deadline",
      "+test=cal_blank_spur",
      "+test=table_port",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=frame_errors",
      "+test=vectors",
      "+test=dither",
      "+test=same_word"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iqc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
