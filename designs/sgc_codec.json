{
  "top": "sgc_codec",
  "files": [
    "rtl/sgc_pkg.sv",
    "rtl/sgc_clock_gate.sv",
    "rtl/sgc_codec.sv",
    "rtl/sgc_codec_aligner.sv",
    "rtl/sgc_codec_decout.sv",
    "rtl/sgc_codec_delta.sv",
    "rtl/sgc_codec_encoder.sv",
    "rtl/sgc_codec_ingress.sv",
    "rtl/sgc_codec_packer.sv",
    "rtl/sgc_codec_parser.sv",
    "rtl/sgc_codec_regs.sv",
    "rtl/sgc_codec_scatter.sv",
    "rtl/sgc_codec_skid.sv",
    "rtl/sgc_handshake.sv",
    "rtl/sgc_reset_sync.sv",
    "rtl/sgc_ring_hold.sv",
    "rtl/sgc_ring_node.sv",
    "rtl/sgc_skid_ram.sv",
    "rtl/sgc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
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
    "top": "sgc_top_tb",
    "files": [
      "rtl/sgc_top_pkg.sv",
      "rtl/sgc_acc_ram.sv",
      "rtl/sgc_lane.sv",
      "rtl/sgc_lane_accum.sv",
      "rtl/sgc_lane_add.sv",
      "rtl/sgc_lane_align.sv",
      "rtl/sgc_lane_counter.sv",
      "rtl/sgc_lane_error.sv",
      "rtl/sgc_lane_input.sv",
      "rtl/sgc_lane_issue.sv",
      "rtl/sgc_lane_narrow.sv",
      "rtl/sgc_lane_output.sv",
      "rtl/sgc_lane_random.sv",
      "rtl/sgc_lane_regs.sv",
      "rtl/sgc_lane_requant.sv",
      "rtl/sgc_lane_residual.sv",
      "rtl/sgc_lane_round.sv",
      "rtl/sgc_res_ram.sv",
      "rtl/sgc_top.sv",
      "rtl/sgc_top_admit.sv",
      "rtl/sgc_top_collect.sv",
      "rtl/sgc_top_dispatch.sv",
      "rtl/sgc_top_egress.sv",
      "rtl/sgc_top_hub.sv",
      "rtl/sgc_top_ingress.sv",
      "rtl/sgc_top_regs.sv",
      "rtl/sgc_top_tracker.sv",
      "rtl/sgc_tracker_ram.sv",
      "tb/sgc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_codec",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=errors",
      "+test=residual",
      "+test=hazards",
      "+test=lockstep",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=boundary",
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/codec.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
