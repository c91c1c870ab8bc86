{
  "top": "telluride_jd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/config_decoder.sv",
    "rtl/factor_unit.sv",
    "rtl/fp16_add.sv",
    "rtl/fp16_multiply.sv",
    "rtl/int_to_fp16.sv",
    "rtl/lane_feed.sv",
    "rtl/mac_lane.sv",
    "rtl/output_unit.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/response_ingress.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/sample_ingress.sv",
    "rtl/sequencer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_skid.sv",
    "rtl/transform_unit.sv",
    "rtl/telluride_jd.sv"
  ],
  "inc": [
    "rtl"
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
      "model/jd_model_pkg.sv",
      "tb/telluride_jd_tb.sv"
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
      "+test=handover",
      "+test=hold",
      "+test=edge",
      "+test=range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model_pkg.sv",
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
