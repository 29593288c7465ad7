{
  "top": "mpt_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bank",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_slot_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_bank_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mpt_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpt_model.py",
  "macros": [
    "fakeram_256x128",
    "mpt_stash",
    "mpt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpt_top/config.mk",
    "sdc": [
      "constraints/mpt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
