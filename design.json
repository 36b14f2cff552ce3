{
  "top": "goulburn_fmt",
  "files": [
    "rtl/fmt_pkg.sv",
    "rtl/fmt_sync.sv",
    "rtl/fmt_reset_sync.sv",
    "rtl/fmt_clock_gate.sv",
    "rtl/fmt_sram_512x32.sv",
    "rtl/fmt_input_stage.sv",
    "rtl/fmt_crossbar.sv",
    "rtl/fmt_requant.sv",
    "rtl/fmt_level_counter.sv",
    "rtl/fmt_corner_turn.sv",
    "rtl/fmt_epoch_ctrl.sv",
    "rtl/fmt_reorder_mem.sv",
    "rtl/fmt_read_issue.sv",
    "rtl/fmt_frame_packer.sv",
    "rtl/fmt_apb_bridge.sv",
    "rtl/fmt_regs.sv",
    "rtl/goulburn_fmt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.3333, "target_ns": 8.3333},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "goulburn_fmt_tb",
    "files": ["tb/goulburn_fmt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=sustained", "+test=phases", "+test=pps_missing", "+test=pps_displaced",
                 "+test=beat_faults", "+test=drop", "+test=reset_core", "+test=reset_apb",
                 "+test=reset_bridge", "+test=apb",
                 "+test=random_together +start=random +verilator+rand+reset+2 +verilator+seed+1",
                 "+test=random_apb_first +start=random +verilator+rand+reset+2 +verilator+seed+2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/goulburn_fmt_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/goulburn_fmt_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
