include = ["signoff/dmdn_1g2.limits.toml", "signoff/dmdn_block.toml"]
design = "design_1g2_eco1.json"

[files]
synth = "build/dmdn_1g2_eco1/synth.v"
odb = "build/dmdn_1g2_eco1/final.odb"
gds = "build/dmdn_1g2_eco1/final.gds"

# FROZEN LAYOUT
# The ECO adds cells to the grade's released database and reroutes only the
# nets it touches. Fill may give way where a new cell lands.
[frozen]
start = "build/dmdn_1g2/final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "CTRL.ORDER is added as a functional ECO on the released layout"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO's plan: 56 functional cells (two of them buffers that tap the reset
# synchronizers), at most 8 hold buffers and copies of scan-link buffers, and
# 270 spare cells in 27 groups. Fill is not counted.
[[goal]]
figure = "cells_added"
max = 334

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
