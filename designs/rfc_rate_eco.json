{
  "top": "rfc_rate",
  "files": [
    "build/eco/rtl/rfc_pkg.sv",
    "build/eco/rtl/rfc_reset_sync.sv",
    "build/eco/rtl/rfc_sync.sv",
    "build/eco/rtl/rfc_clock_gate.sv",
    "build/eco/rtl/rfc_sram_256x128.sv",
    "build/eco/rtl/rfc_sram_256x32.sv",
    "build/eco/rtl/rfc_rate*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gauze_rfc_tb",
    "files": [
      "build/eco/rtl/rfc_sram_1r1w_64x64.sv",
      "build/eco/rtl/rfc_lane*.sv",
      "build/eco/rtl/rfc_top_*.sv",
      "build/eco/rtl/rfc_tsensor.sv",
      "build/eco/rtl/gauze_rfc.sv",
      "build/eco/tb/rfc_ref_codec.sv",
      "build/eco/tb/rfc_ref_meta.sv",
      "build/eco/tb/rfc_tb_pkg.sv",
      "build/eco/tb/gauze_rfc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_rate",
    "plusargs": [
      "+test=workload",
      "+test=warm",
      "+test=resets",
      "+test=hazards",
      "+test=modes",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=coding",
      "+test=cache",
      "+test=flush"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "build/eco/tb/rfc_ref_codec.sv",
    "build/eco/tb/rfc_ref_meta.sv"
  ],
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rfc_rate.sdc"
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
