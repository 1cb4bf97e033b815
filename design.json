{
  "top": "dmdn",
  "files": [
    "rtl/dmdn_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "cfg_clk", "period_ns": 1.8868, "target_ns": 1.8868}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dmdn_tb",
    "files": ["model/dmdn_model.sv", "build/bench/tb/dmdn_tb.sv"],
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
      "+test=status_overlap",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmdn_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dmdn_func.sdc"]},
  "goal": {"figure": "pixel_rate_gpix_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
