{
  "top": "dmsc",
  "files": [
    "rtl/ihp/dmsc_clock_gate.sv",
    "rtl/ihp/dmsc_clock_mux.sv",
    "rtl/ihp/dmsc_sram_1024x64.sv",
    "rtl/ihp/dmsc_sram_512x64.sv",
    "rtl/dmsc_infill_site.sv",
    "rtl/dmsc_infill.sv",
    "rtl/dmsc_pan_delay.sv",
    "rtl/dmsc_reset_sync.sv",
    "rtl/dmsc_seq.sv",
    "rtl/dmsc_sharpen_colour.sv",
    "rtl/dmsc_sharpen_field.sv",
    "rtl/dmsc_sharpen_vertical.sv",
    "rtl/dmsc_sharpen.sv",
    "rtl/dmsc_solver_lane.sv",
    "rtl/dmsc_solver_seed.sv",
    "rtl/dmsc_solver.sv",
    "rtl/dmsc_stats.sv",
    "rtl/dmsc_tile_mem.sv",
    "rtl/dmsc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_pix", "period_ns": 9.8, "target_ns": 9.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dmsc_tb",
    "files": ["tb/dmsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=config", "+test=lines", "+test=blanking", "+test=periods", "+test=edges", "+test=resets", "+test=tall"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmsc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/dmsc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
