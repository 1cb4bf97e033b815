include = "signoff/dmdn.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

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
# Feed points on the M9 straps, which are the block's supply pins. The straps
# keep their place against the core origin whatever the die size, 21.6 um
# apart, and the two rows lie inside the smallest core the floorplan allows.
[power]
sources.VDD = [
  ["M9", 15.32, 30.0], ["M9", 36.92, 30.0], ["M9", 58.52, 30.0], ["M9", 80.12, 30.0], ["M9", 101.72, 30.0],
  ["M9", 123.32, 30.0], ["M9", 144.92, 30.0], ["M9", 166.52, 30.0], ["M9", 188.12, 30.0], ["M9", 209.72, 30.0],
  ["M9", 15.32, 90.0], ["M9", 36.92, 90.0], ["M9", 58.52, 90.0], ["M9", 80.12, 90.0], ["M9", 101.72, 90.0],
  ["M9", 123.32, 90.0], ["M9", 144.92, 90.0], ["M9", 166.52, 90.0], ["M9", 188.12, 90.0], ["M9", 209.72, 90.0],
]
sources.VSS = [
  ["M9", 13.32, 30.0], ["M9", 34.92, 30.0], ["M9", 56.52, 30.0], ["M9", 78.12, 30.0], ["M9", 99.72, 30.0],
  ["M9", 121.32, 30.0], ["M9", 142.92, 30.0], ["M9", 164.52, 30.0], ["M9", 186.12, 30.0], ["M9", 207.72, 30.0],
  ["M9", 13.32, 90.0], ["M9", 34.92, 90.0], ["M9", 56.52, 90.0], ["M9", 78.12, 90.0], ["M9", 99.72, 90.0],
  ["M9", 121.32, 90.0], ["M9", 142.92, 90.0], ["M9", 164.52, 90.0], ["M9", 186.12, 90.0], ["M9", 207.72, 90.0],
]
