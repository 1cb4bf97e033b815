include = "signoff/dmdn.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]
# A flat block of 66,000 cells: the gate-level runs and decks take longer than
# the default time-outs allow for.
patience = 2

[files]
synth = "build/dmdn/synth.v"
odb = "build/dmdn/final.odb"
gds = "build/dmdn/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmdn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmdn_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added on the placed database, and the RTL ties scan_out low until then"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies, so both response fields are tied to 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw reset pins, each taken through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets static while shifting"

# POWER
# Feed points on every M9 strap, which are the block's supply pins, in two
# rows. The straps keep their place against the core origin, 21.6 um apart,
# and the last pair lies 4 um inside the east core edge.
[power]
sources.VDD = [
  ["M9", 15.32, 30.0], ["M9", 36.92, 30.0], ["M9", 58.52, 30.0], ["M9", 80.12, 30.0], ["M9", 101.72, 30.0], ["M9", 123.32, 30.0],
  ["M9", 144.92, 30.0], ["M9", 166.52, 30.0], ["M9", 188.12, 30.0], ["M9", 209.72, 30.0], ["M9", 231.32, 30.0], ["M9", 252.92, 30.0],
  ["M9", 15.32, 90.0], ["M9", 36.92, 90.0], ["M9", 58.52, 90.0], ["M9", 80.12, 90.0], ["M9", 101.72, 90.0], ["M9", 123.32, 90.0],
  ["M9", 144.92, 90.0], ["M9", 166.52, 90.0], ["M9", 188.12, 90.0], ["M9", 209.72, 90.0], ["M9", 231.32, 90.0], ["M9", 252.92, 90.0],
]
sources.VSS = [
  ["M9", 13.32, 30.0], ["M9", 34.92, 30.0], ["M9", 56.52, 30.0], ["M9", 78.12, 30.0], ["M9", 99.72, 30.0], ["M9", 121.32, 30.0],
  ["M9", 142.92, 30.0], ["M9", 164.52, 30.0], ["M9", 186.12, 30.0], ["M9", 207.72, 30.0], ["M9", 229.32, 30.0], ["M9", 250.92, 30.0],
  ["M9", 13.32, 90.0], ["M9", 34.92, 90.0], ["M9", 56.52, 90.0], ["M9", 78.12, 90.0], ["M9", 99.72, 90.0], ["M9", 121.32, 90.0],
  ["M9", 142.92, 90.0], ["M9", 164.52, 90.0], ["M9", 186.12, 90.0], ["M9", 207.72, 90.0], ["M9", 229.32, 90.0], ["M9", 250.92, 90.0],
]
