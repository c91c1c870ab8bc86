{
  "top": "telluride_jd",
  "files": [
    "build/pairing/grade/src/rtl/clock_gate.sv",
    "build/pairing/grade/src/rtl/config_decoder.sv",
    "build/pairing/grade/src/rtl/factor_unit.sv",
    "build/pairing/grade/src/rtl/fp16_add.sv",
    "build/pairing/grade/src/rtl/fp16_multiply.sv",
    "build/pairing/grade/src/rtl/int_to_fp16.sv",
    "build/pairing/grade/src/rtl/lane_feed.sv",
    "build/pairing/grade/src/rtl/mac_lane.sv",
    "build/pairing/grade/src/rtl/output_unit.sv",
    "build/pairing/grade/src/rtl/reset_synchronizer.sv",
    "build/pairing/grade/src/rtl/response_ingress.sv",
    "build/pairing/grade/src/rtl/rsqrt_unit.sv",
    "build/pairing/grade/src/rtl/sample_ingress.sv",
    "build/pairing/grade/src/rtl/sequencer.sv",
    "build/pairing/grade/src/rtl/sram_512x32.sv",
    "build/pairing/grade/src/rtl/sram_512x64.sv",
    "build/pairing/grade/src/rtl/stream_skid.sv",
    "build/pairing/grade/src/rtl/transform_unit.sv",
    "build/pairing/grade/src/rtl/telluride_jd.sv"
  ],
  "inc": [
    "build/pairing/grade/src/rtl"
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
      "build/pairing/grade/src/model/jd_model_pkg.sv",
      "build/pairing/grade/src/tb/telluride_jd_tb.sv"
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
      "+test=pairing",
      "+test=pivot",
      "+test=hold",
      "+test=edge",
      "+test=range",
      "+test=loading"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pairing/grade/src/model/jd_model_pkg.sv",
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
