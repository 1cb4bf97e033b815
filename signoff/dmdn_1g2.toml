include = ["signoff/dmdn_1g2.limits.toml", "signoff/dmdn_block.toml"]
design = "design_1g2.json"

[files]
synth = "build/dmdn_1g2/synth.v"
odb = "build/dmdn_1g2/final.odb"
gds = "build/dmdn_1g2/final.gds"

# MODES
# DMDN_GRADE sets core_clk's period in the functional SDC.
[[mode]]
name = "func"
sdc = ["constraints/dmdn_func.sdc"]
vars = { DMDN_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/dmdn_shift.sdc"]
vars = { DMDN_GRADE = "1g2" }
