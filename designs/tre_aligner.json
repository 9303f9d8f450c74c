{
  "top": "tre_aligner",
  "files": [
    "rtl/*.sv",
    "rtl/aligner/*.sv"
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
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/tre_tb_pkg.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_aligner",
    "plusargs": [
      "+test=workload",
      "+test=one_context",
      "+test=gaps",
      "+test=overlap",
      "+test=window",
      "+test=malformed",
      "+test=stalls",
      "+test=latency",
      "+test=duplicate",
      "+test=reopen",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tre_aligner.tcl",
    "sdc": [
      "constraints/tre_aligner.sdc"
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
