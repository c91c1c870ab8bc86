{
  "top": "telluride_jd",
  "files": [
    "build/pairing/mmse/src/rtl/clock_gate.sv",
    "build/pairing/mmse/src/rtl/config_decoder.sv",
    "build/pairing/mmse/src/rtl/factor_unit.sv",
    "build/pairing/mmse/src/rtl/fp16_add.sv",
    "build/pairing/mmse/src/rtl/fp16_multiply.sv",
    "build/pairing/mmse/src/rtl/int_to_fp16.sv",
    "build/pairing/mmse/src/rtl/lane_feed.sv",
    "build/pairing/mmse/src/rtl/mac_lane.sv",
    "build/pairing/mmse/src/rtl/output_unit.sv",
    "build/pairing/mmse/src/rtl/reset_synchronizer.sv",
    "build/pairing/mmse/src/rtl/response_ingress.sv",
    "build/pairing/mmse/src/rtl/rsqrt_unit.sv",
    "build/pairing/mmse/src/rtl/sample_ingress.sv",
    "build/pairing/mmse/src/rtl/sequencer.sv",
    "build/pairing/mmse/src/rtl/sram_512x32.sv",
    "build/pairing/mmse/src/rtl/sram_512x64.sv",
    "build/pairing/mmse/src/rtl/stream_skid.sv",
    "build/pairing/mmse/src/rtl/transform_unit.sv",
    "build/pairing/mmse/src/rtl/telluride_jd.sv"
  ],
  "inc": [
    "build/pairing/mmse/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/pairing/mmse/src/model/jd_model_pkg.sv",
      "build/pairing/mmse/src/tb/telluride_jd_tb.sv"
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
  "model": "build/pairing/mmse/src/model/jd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
