# CLOCK ROUND
# The routed database's clock nets judged on its own extraction; see the
# head of flow/eco.tcl.
set eco_mode clock
source flow/eco.tcl
