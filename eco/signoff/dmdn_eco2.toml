include = ["signoff/dmdn.limits.toml", "signoff/dmdn_block.toml"]
design = "design_eco2.json"

[files]
synth = "build/dmdn_eco1/synth.v"
odb = "build/dmdn_eco2/final.odb"
gds = "build/dmdn_eco2/final.gds"

# FROZEN LAYOUT
# The metal-only ECO rewires eco1's spare cells and touches no cell, fill
# included. M8, M9 and the vias between them carry only the power grid.
[frozen]
start = "build/dmdn_eco1/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the ECO's reset and read merge are rewired with spare cells and metal only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Sign-off counts every net whose wires moved. Trial run m3 (before the
# checker's rounds) counted 16; the rounds may free about ten neighbours of a
# marker for the router to move, and a rebuild may differ by a few more.
[[goal]]
figure = "nets_rerouted"
max = 31

# Setup slack at SS that the rewiring must give back.
[[goal]]
figure = "setup_slack_ns"
min = 0.0249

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
