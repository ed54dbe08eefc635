{
  "generator": "scripts/gen_design_json.py writes this file; edit the generator, not the file",
  "top": "rxu_desc",
  "files": [
    "rtl/rxu_pkg.sv",
    "rtl/rxu_clock_gate.sv",
    "rtl/rxu_desc.sv",
    "rtl/rxu_desc_advance.sv",
    "rtl/rxu_desc_alloc.sv",
    "rtl/rxu_desc_cfg.sv",
    "rtl/rxu_desc_cpl.sv",
    "rtl/rxu_desc_errors.sv",
    "rtl/rxu_desc_fifo.sv",
    "rtl/rxu_desc_pick.sv",
    "rtl/rxu_desc_post.sv",
    "rtl/rxu_desc_tags.sv",
    "rtl/rxu_sram_256x64.sv",
    "rtl/rxu_sram_rf128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxu_tb",
    "files": [
      "rtl/rxu_lane.sv",
      "rtl/rxu_lane_context.sv",
      "rtl/rxu_lane_input.sv",
      "rtl/rxu_lane_output.sv",
      "rtl/rxu_reset_sync.sv",
      "rtl/rxu_sram_256x128.sv",
      "rtl/rxu_sync.sv",
      "rtl/rxu_top.sv",
      "rtl/rxu_top_arbiter.sv",
      "rtl/rxu_top_cmsg.sv",
      "rtl/rxu_top_fifo.sv",
      "rtl/rxu_top_ring_main.sv",
      "rtl/rxu_top_ring_node.sv",
      "rtl/rxu_top_skid.sv",
      "rtl/rxu_top_xbar_slice.sv",
      "tb/rxu_tb_pkg.sv",
      "tb/rxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ooo",
      "+test=conflict",
      "+test=backpressure",
      "+test=errors",
      "+test=ring",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=review",
      "+test=posts",
      "+test=retries"
    ],
    "instance": "dut.u_desc"
  },
  "spec": "doc/plan.rst",
  "model": "model/rxu_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rxu_desc.mk",
    "sdc": [
      "constraints/rxu_desc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
