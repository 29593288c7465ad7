{
  "top": "mpt_stash",
  "files": [
    "rtl/mpt_stash.v",
    "rtl/stash_*.v",
    "rtl/mpt_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_slot",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_slot_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mpt_tb",
    "files": [
      "rtl/mpt_top.v",
      "rtl/top_*.v",
      "rtl/mpt_slice.v",
      "rtl/slice_*.v",
      "rtl/mpt_sram.v",
      "rtl/mpt_clock_mux.v",
      "tb/models/fakeram_256x128.v",
      "tb/mpt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotbank",
      "+test=collide",
      "+test=forward",
      "+test=init",
      "+test=ecc",
      "+test=bank_reset",
      "+test=slot_reset",
      "+test=config",
      "+test=overwrite",
      "+test=cases",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_stash"
  },
  "spec": "doc/spec.rst",
  "model": "model/mpt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpt_stash/config.mk",
    "sdc": [
      "constraints/mpt_stash.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
