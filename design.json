{
  "top": "mitosis_evp",
  "files": [
    "rtl/evp_pkg.sv",
    "rtl/evp_reset_sync.sv",
    "rtl/evp_clock_gate.sv",
    "rtl/evp_clock_mux.sv",
    "rtl/evp_sram_1p_256x64.sv",
    "rtl/evp_sram_2p_256x32.sv",
    "rtl/evp_sram_2p_256x16.sv",
    "rtl/evp_pixel_in.sv",
    "rtl/evp_flat_field.sv",
    "rtl/evp_smooth.sv",
    "rtl/evp_run_detect.sv",
    "rtl/evp_labeler.sv",
    "rtl/evp_run_sums.sv",
    "rtl/evp_feature_slice.sv",
    "rtl/evp_feature_store.sv",
    "rtl/evp_record_out.sv",
    "rtl/evp_regs.sv",
    "rtl/evp_mbist.sv",
    "rtl/mitosis_evp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.353,
      "target_ns": 7.353
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mitosis_evp_tb",
    "files": [
      "tb/mitosis_evp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak_workload",
      "+test=latency",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=axil",
      "+test=wrap",
      "+test=pool_exhaustion",
      "+test=stream_errors",
      "+test=shapes",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/evp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}