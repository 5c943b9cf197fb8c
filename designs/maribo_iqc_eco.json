{
  "top": "maribo_iqc",
  "files": [
    "build/eco/src/rtl/iqc_pkg.sv",
    "build/eco/src/rtl/iqc_sram_2p.sv",
    "build/eco/src/rtl/iqc_read_capture.sv",
    "build/eco/src/rtl/iqc_clock_gate.sv",
    "build/eco/src/rtl/iqc_march.sv",
    "build/eco/src/rtl/iqc_march_check.sv",
    "build/eco/src/rtl/iqc_lane_bist.sv",
    "build/eco/src/rtl/iqc_lane_datapath.sv",
    "build/eco/src/rtl/iqc_lane_north.sv",
    "build/eco/src/rtl/iqc_lane.sv",
    "build/eco/src/rtl/iqc_sram_1p.sv",
    "build/eco/src/rtl/iqc_sync.sv",
    "build/eco/src/rtl/iqc_reset_sync.sv",
    "build/eco/src/rtl/iqc_reg_port.sv",
    "build/eco/src/rtl/iqc_registers.sv",
    "build/eco/src/rtl/iqc_table_arbiter.sv",
    "build/eco/src/rtl/iqc_distributor.sv",
    "build/eco/src/rtl/iqc_matcher.sv",
    "build/eco/src/rtl/iqc_capture.sv",
    "build/eco/src/rtl/iqc_engine.sv",
    "build/eco/src/rtl/iqc_wide_tables.sv",
    "build/eco/src/rtl/iqc_mbist.sv",
    "build/eco/src/rtl/maribo_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "build/eco/src/tb/tb_macro_pkg.sv",
      "build/eco/src/tb/tb_iqc_pkg.sv",
      "build/eco/src/tb/tb_bist_guard.sv",
      "build/eco/src/tb/maribo_iqc_tb.sv"
    ],
    "inc": [],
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
      "+test=vectors +vectors=build/eco/src/tests/cases",
      "+test=dither +vectors=build/eco/src/tests/cases",
      "+test=same_word",
      "+test=register_load +vectors=build/eco/src/tests/cases"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "iqc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/maribo_iqc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
