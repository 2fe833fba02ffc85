{
  "top": "mitosis_evp",
  "files": [
    "build/mitosis_evp_gap/src/rtl/evp_pkg.sv",
    "build/mitosis_evp_gap/src/rtl/evp_reset_sync.sv",
    "build/mitosis_evp_gap/src/rtl/evp_clock_gate.sv",
    "build/mitosis_evp_gap/src/rtl/evp_clock_mux.sv",
    "build/mitosis_evp_gap/src/rtl/evp_sram_1p_256x64.sv",
    "build/mitosis_evp_gap/src/rtl/evp_sram_2p_256x32.sv",
    "build/mitosis_evp_gap/src/rtl/evp_sram_2p_256x16.sv",
    "build/mitosis_evp_gap/src/rtl/evp_pixel_in.sv",
    "build/mitosis_evp_gap/src/rtl/evp_flat_field.sv",
    "build/mitosis_evp_gap/src/rtl/evp_smooth.sv",
    "build/mitosis_evp_gap/src/rtl/evp_run_detect.sv",
    "build/mitosis_evp_gap/src/rtl/evp_labeler.sv",
    "build/mitosis_evp_gap/src/rtl/evp_run_sums.sv",
    "build/mitosis_evp_gap/src/rtl/evp_feature_slice.sv",
    "build/mitosis_evp_gap/src/rtl/evp_feature_store.sv",
    "build/mitosis_evp_gap/src/rtl/evp_record_out.sv",
    "build/mitosis_evp_gap/src/rtl/evp_regs.sv",
    "build/mitosis_evp_gap/src/rtl/evp_mbist.sv",
    "build/mitosis_evp_gap/src/rtl/mitosis_evp.sv"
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
      "build/mitosis_evp_gap/src/tb/mitosis_evp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mitosis_evp_gap/src/tests/cases"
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
  "model": "build/mitosis_evp_gap/src/model/evp_model.py",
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
