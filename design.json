{
  "top": "osc_slice",
  "files": [
    "rtl/osc_clock_gate.sv",
    "rtl/osc_sync.sv",
    "rtl/osc_reset_sync.sv",
    "rtl/osc_sram_512x32.sv",
    "rtl/osc_sram_256x32.sv",
    "rtl/osc_fwd_rx.sv",
    "rtl/osc_framer.sv",
    "rtl/osc_regs.sv",
    "rtl/osc_regport.sv",
    "rtl/osc_ctrl.sv",
    "rtl/osc_csa_multiply.sv",
    "rtl/osc_lane.sv",
    "rtl/osc_swap.sv",
    "rtl/osc_accum.sv",
    "rtl/osc_readout.sv",
    "rtl/osc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_reg", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "osc_slice_tb",
    "files": ["tb/osc_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=inv_stall",
      "+test=fwd_stall",
      "+test=overrun,overwrite",
      "+test=offsets_a",
      "+test=offsets_b",
      "+test=weights",
      "+test=tags",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/osc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/osc_slice_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
