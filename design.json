{
  "top": "darling_oxi",
  "files": [
    "rtl/darling_oxi.sv",
    "rtl/oxi_apb.sv",
    "rtl/oxi_band.sv",
    "rtl/oxi_block.sv",
    "rtl/oxi_calibration.sv",
    "rtl/oxi_clock_gate.sv",
    "rtl/oxi_colour_map.sv",
    "rtl/oxi_egress.sv",
    "rtl/oxi_ingress.sv",
    "rtl/oxi_lane.sv",
    "rtl/oxi_line_check.sv",
    "rtl/oxi_log2.sv",
    "rtl/oxi_min_select.sv",
    "rtl/oxi_pipe.sv",
    "rtl/oxi_ratio.sv",
    "rtl/oxi_reset_sync.sv",
    "rtl/oxi_search.sv",
    "rtl/oxi_search_control.sv",
    "rtl/oxi_smooth.sv",
    "rtl/oxi_sram_1p.sv",
    "rtl/oxi_sram_2p.sv",
    "rtl/oxi_sync.sv",
    "rtl/oxi_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.009,
      "target_ns": 9.009
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "darling_oxi_tb",
    "files": [
      "tb/oxi_tb_pkg.sv",
      "tb/darling_oxi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=drops",
      "+test=short_field",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=apb",
      "+test=stray_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oxi_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/darling_oxi_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
