{
  "top": "lens_deconv",
  "files": [
    "rtl/lens_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/line_ram.sv",
    "rtl/coef_ram.sv",
    "rtl/frame_control.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/carry_save_tree.sv",
    "rtl/basis_conv.sv",
    "rtl/coef_interp.sv",
    "rtl/weighted_sum.sv",
    "rtl/limiter.sv",
    "rtl/output_stage.sv",
    "rtl/ahb_regs.sv",
    "rtl/lens_deconv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lens_deconv_tb",
    "files": ["tb/lens_deconv_model_pkg.sv", "tb/lens_deconv_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=ready", "+test=errors", "+test=resets",
                 "+test=ahb", "+test=map,crossing", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=random +seed=4", "+test=random +seed=5",
                 "+test=busy,reset_release,commit_reset,event_reset,busy_reset"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lens_deconv_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
