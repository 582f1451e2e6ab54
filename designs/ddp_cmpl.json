{
  "top": "ddp_cmpl",
  "files": [
    "rtl/ddp_secded_enc.v",
    "rtl/ddp_secded_dec.v",
    "rtl/ddp_sram_256x64.v",
    "rtl/ddp_sram_128x64.v",
    "rtl/ddp_clock_gate.v",
    "rtl/ddp_sync.v",
    "rtl/ddp_reset_sync.v",
    "rtl/ddp_cmpl*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddp_tb",
    "files": [
      "rtl/ddp_slice*.v",
      "rtl/ddp_top*.v",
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
      "+test=core_reset",
      "+test=apb_reset",
      "+test=evict",
      "+test=ecc",
      "+test=exceptions",
      "+test=tag_wrap,hold_pending",
      "+test=test_mode"
    ],
    "instance": "dut.u_cmpl"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ddp_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddp_cmpl/config.mk",
    "sdc": [
      "constraints/ddp_cmpl/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
