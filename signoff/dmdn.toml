include = ["signoff/dmdn.limits.toml", "signoff/dmdn_block.toml"]
design = "design.json"

[files]
synth = "build/dmdn/synth.v"
odb = "build/dmdn/final.odb"
gds = "build/dmdn/final.gds"

# MODES
# DMDN_GRADE sets core_clk's period in the functional SDC.
[[mode]]
name = "func"
sdc = ["constraints/dmdn_func.sdc"]
vars = { DMDN_GRADE = "1g06" }

[[mode]]
name = "shift"
sdc = ["constraints/dmdn_shift.sdc"]
vars = { DMDN_GRADE = "1g06" }
