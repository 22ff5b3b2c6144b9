{
  "top": "romblon",
  "files": [
    "rtl/romblon_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_access.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/float_multiply_tree.sv",
    "rtl/curve_decode.sv",
    "rtl/luma_sum.sv",
    "rtl/ootf_gain.sv",
    "rtl/rgb_delay.sv",
    "rtl/gain_apply.sv",
    "rtl/curve_encode.sv",
    "rtl/pixel_lane.sv",
    "rtl/ring_node.sv",
    "rtl/param_bank.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/pipeline_control.sv",
    "rtl/table_loader.sv",
    "rtl/mbist_controller.sv",
    "rtl/romblon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "romblon_tb",
    "files": [
      "tb/romblon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=commits +seed=3",
      "+test=tables +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=handshakes +seed=7",
      "+test=mbist",
      "+test=faults +no_rise=u_lane0.u_decode_g:17:30 +no_fall=u_lane1.u_gain.u_exp2_ram:40:3 +no_word=u_lane1.u_encode_r:100 +alias_word=u_lane0.u_gain.u_log2_ram:45:12 +invert_coupling=u_lane1.u_decode_r:63:64:17:rise,u_lane1.u_encode_g:201:200:0:fall +set_coupling=u_lane0.u_decode_r:11:10:0:fall:1,u_lane0.u_gain.u_exp2_ram:33:32:27:rise:0,u_lane0.u_encode_r:254:255:9:fall:1,u_lane1.u_decode_b:130:131:33:rise:0 +stuck_macro=u_lane1.u_encode_b +stuck_bit=5",
      "+test=access +seed=8",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/romblon_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
