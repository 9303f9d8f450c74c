{
  "top": "tre_top",
  "files": [
    "rtl/*.sv",
    "rtl/aligner/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "tre_tb",
    "files": [
      "tb/tre_tb_pkg.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=one_context",
      "+test=gaps",
      "+test=overlap",
      "+test=window",
      "+test=malformed+run_end_eor",
      "+test=stalls+spill_stall+fill_full",
      "+test=latency",
      "+test=duplicate",
      "+test=reopen+apply_rate",
      "+test=resets",
      "+test=registers+reset_answer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "tre_lane",
    "tre_aligner"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tre_top.tcl",
    "sdc": [
      "constraints/tre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
