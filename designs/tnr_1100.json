{
  "generated_by": "scripts/grade_design.py from design.json, core_clk at 0.909 ns, flow constraints constraints/tnr_1100_func.sdc",
  "top": "tnr",
  "files": [
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_sram_64x256.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_cfg_port.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr_cur_in.sv",
    "rtl/tnr_sched.sv",
    "rtl/tnr_tags.sv",
    "rtl/tnr_fetch.sv",
    "rtl/tnr_decoder.sv",
    "rtl/tnr_wcache_queue.sv",
    "rtl/tnr_wcache.sv",
    "rtl/tnr_window.sv",
    "rtl/tnr_lane.sv",
    "rtl/tnr_out.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=chroma",
      "+test=edges",
      "+test=tiles",
      "+test=reorder",
      "+test=framing",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=slow",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tnr_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "stripe_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
