{
  "top": "ddp_top",
  "files": [
    "rtl/ddp_secded_enc.v",
    "rtl/ddp_secded_dec.v",
    "rtl/ddp_sram_256x64.v",
    "rtl/ddp_sram_128x64.v",
    "rtl/ddp_clock_gate.v",
    "rtl/ddp_sync.v",
    "rtl/ddp_reset_sync.v",
    "rtl/ddp_slice*.v",
    "rtl/ddp_cmpl*.v",
    "rtl/ddp_top*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddp_tb",
    "files": [
      "tb/ddp_ref.sv",
      "tb/ddp_scoreboard.sv",
      "tb/ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_slice",
      "+test=stalls",
      "+test=core_reset,apb_core_reset,short_reset",
      "+test=apb_reset",
      "+test=evict",
      "+test=ecc",
      "+test=exceptions",
      "+test=tag_wrap,hold_pending",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ddp_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "ddp_slice",
    "ddp_cmpl"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddp_top/config.mk",
    "sdc": [
      "constraints/ddp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
