{
  "top": "telluride_jd",
  "files": [
    "build/mmse/src/rtl/clock_gate.sv",
    "build/mmse/src/rtl/config_decoder.sv",
    "build/mmse/src/rtl/factor_unit.sv",
    "build/mmse/src/rtl/fp16_add.sv",
    "build/mmse/src/rtl/fp16_multiply.sv",
    "build/mmse/src/rtl/int_to_fp16.sv",
    "build/mmse/src/rtl/lane_feed.sv",
    "build/mmse/src/rtl/mac_lane.sv",
    "build/mmse/src/rtl/output_unit.sv",
    "build/mmse/src/rtl/reset_synchronizer.sv",
    "build/mmse/src/rtl/response_ingress.sv",
    "build/mmse/src/rtl/rsqrt_unit.sv",
    "build/mmse/src/rtl/sample_ingress.sv",
    "build/mmse/src/rtl/sequencer.sv",
    "build/mmse/src/rtl/sram_512x32.sv",
    "build/mmse/src/rtl/sram_512x64.sv",
    "build/mmse/src/rtl/stream_skid.sv",
    "build/mmse/src/rtl/transform_unit.sv",
    "build/mmse/src/rtl/telluride_jd.sv"
  ],
  "inc": [
    "build/mmse/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "telluride_jd_tb",
    "files": [
      "build/mmse/src/model/jd_model_pkg.sv",
      "build/mmse/src/tb/telluride_jd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=malformed",
      "+test=pivot",
      "+test=hold",
      "+test=edge",
      "+test=range",
      "+test=loading"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mmse/src/model/jd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "grade/flow/settings.tcl",
    "sdc": [
      "grade/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a Low Complexity Multiuser Detector for Hybrid CDMA Systems"
    ]
  }
}
