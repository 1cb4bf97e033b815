{
  "top": "dmdn",
  "files": [
    "build/dmdn_1g2_eco1/src/rtl/dmdn_pkg.sv",
    "build/dmdn_1g2_eco1/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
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
    "top": "dmdn_tb",
    "files": [
      "build/dmdn_1g2_eco1/src/model/dmdn_model.sv",
      "build/dmdn_1g2_eco1/src/tb/dmdn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=frames",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=regs",
      "+test=cfa",
      "+test=extreme",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/dmdn_1g2_eco1/src/model/dmdn_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmdn_func.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_rate_gpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}