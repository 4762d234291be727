{
  "top": "nishio_bnr",
  "files": [
    "rtl/bnr_apb_regs.sv",
    "rtl/bnr_bank_port.sv",
    "rtl/bnr_carry_save.sv",
    "rtl/bnr_clock_gate.sv",
    "rtl/bnr_control.sv",
    "rtl/bnr_filter_core.sv",
    "rtl/bnr_frame_control.sv",
    "rtl/bnr_frontend.sv",
    "rtl/bnr_input_stage.sv",
    "rtl/bnr_lane.sv",
    "rtl/bnr_line_buffer.sv",
    "rtl/bnr_line_store.sv",
    "rtl/bnr_mbist.sv",
    "rtl/bnr_normalizer.sv",
    "rtl/bnr_output_stage.sv",
    "rtl/bnr_reset_sync.sv",
    "rtl/bnr_seed_rom.sv",
    "rtl/bnr_shadow.sv",
    "rtl/bnr_sram.sv",
    "rtl/bnr_sync.sv",
    "rtl/bnr_table_bridge.sv",
    "rtl/bnr_tap.sv",
    "rtl/bnr_window_former.sv",
    "rtl/nishio_bnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.417,
      "target_ns": 8.417
    },
    {
      "port": "pclk",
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
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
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
    "top": "nishio_bnr_tb",
    "files": [
      "model/bnr_model_pkg.sv",
      "tb/nishio_bnr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=border",
      "+test=blanking",
      "+test=pix_reset",
      "+test=apb_reset",
      "+test=tables",
      "+test=mbist",
      "+test=scan_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bnr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/nishio_bnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
