{
  "top": "gavelo_bin",
  "files": [
    "rtl/gb_pkg.sv",
    "rtl/gb_sync.sv",
    "rtl/gb_reset_sync.sv",
    "rtl/gb_clock_gate.sv",
    "rtl/gb_clock_mux.sv",
    "rtl/gb_sram_256x48.sv",
    "rtl/gb_sram_256x64.sv",
    "rtl/gb_mbist_collar.sv",
    "rtl/gb_mbist.sv",
    "rtl/gb_regs.sv",
    "rtl/gb_ingress.sv",
    "rtl/gb_linebuf.sv",
    "rtl/gb_window.sv",
    "rtl/gb_lane.sv",
    "rtl/gb_bin2.sv",
    "rtl/gb_acc4.sv",
    "rtl/gb_packer.sv",
    "rtl/gavelo_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.1429,
      "target_ns": 7.1429
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gavelo_bin_tb",
    "files": [
      "tb/gb_macro_pins.sv",
      "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "tb/gavelo_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "GB_MACRO_PINS"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=clock_gating +seed=7",
      "+test=commits +seed=2",
      "+test=markers",
      "+test=widths +seed=3",
      "+test=resets +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=apb",
      "+test=bist +seed=6",
      "+test=bist_fault +sram_fault=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gavelo_bin_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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