{
  "top": "sgc_lane",
  "files": [
    "rtl/sgc_pkg.sv",
    "rtl/sgc_acc_ram.sv",
    "rtl/sgc_clock_gate.sv",
    "rtl/sgc_handshake.sv",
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
    "rtl/sgc_reset_sync.sv",
    "rtl/sgc_ring_hold.sv",
    "rtl/sgc_ring_node.sv",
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
    "top": "sgc_lane_tb",
    "files": [
      "tb/sgc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rounds",
      "+test=wbuf",
      "+test=extremes",
      "+test=reset",
      "+test=ring",
      "+test=holds",
      "+test=exponents",
      "+test=entries"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
