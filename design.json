{
  "top": "dace_dcf",
  "files": [
    "rtl/dcf_pkg.sv",
    "rtl/dcf_clock_gate.sv",
    "rtl/dcf_sync.sv",
    "rtl/dcf_reset_sync.sv",
    "rtl/dcf_sram_512x64.sv",
    "rtl/dcf_sram_512x32.sv",
    "rtl/dcf_mbist_collar.sv",
    "rtl/dcf_lane_fetch.sv",
    "rtl/dcf_lane_accum.sv",
    "rtl/dcf_lane_stat.sv",
    "rtl/dcf_lane_class.sv",
    "rtl/dcf_lane.sv",
    "rtl/dcf_inverter.sv",
    "rtl/dcf_apb.sv",
    "rtl/dcf_regs.sv",
    "rtl/dcf_mbist.sv",
    "rtl/dace_dcf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dace_dcf_tb",
    "files": ["tb/dace_dcf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=haze", "+test=revisit", "+test=detect", "+test=dwell",
                 "+test=regs", "+test=bist", "+test=core_reset", "+test=apb_reset", "+test=both_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/dace_dcf_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 3.0},
  "lineage": {"kind": "own", "documents": []}
}
