{
  "top": "tre_lane",
  "files": [
    "build/revb/tree/rtl/*.sv",
    "build/revb/tree/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tre_tb",
    "files": [
      "build/revb/tree/rtl/aligner/*.sv",
      "build/revb/tree/rtl/top/*.sv",
      "build/revb/tree/tb/tre_tb_pkg.sv",
      "build/revb/tree/tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=one_context+grant_hold",
      "+test=gaps",
      "+test=overlap+mismatch_flag",
      "+test=window",
      "+test=malformed+run_end_eor",
      "+test=stalls+spill_stall+fill_full",
      "+test=latency+revb_resets",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tre_lane.tcl",
    "sdc": [
      "constraints/tre_lane.sdc"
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
