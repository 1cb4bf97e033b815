related_clocks = [["core_clk", "cfg_clk"]]
# A flat block of 66,000 cells: the gate-level runs and decks take longer than
# the default time-outs allow for.
patience = 2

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
# The feed points stand for the chip's bump connection: two rows of straps on
# the pad layer above M9, 60 um apart, each landing on every M9 strap (the
# block's supply pins). A row sits on the same net's M8 strap nearest y = 30
# and 90 um, where the stack down from the pad layer meets an M8 to M9 via
# array. The solver joins a point beside that crossing to M8 only along M9,
# which put about 28 mV on r1's VSS. The straps stand 5.4 um apart for each
# net, VSS from x = 5.32 um and VDD from 8.02 um.
[power]
sources.VDD = [
  ["M9", 8.02, 27.0], ["M9", 13.42, 27.0], ["M9", 18.82, 27.0], ["M9", 24.22, 27.0], ["M9", 29.62, 27.0], ["M9", 35.02, 27.0],
  ["M9", 40.42, 27.0], ["M9", 45.82, 27.0], ["M9", 51.22, 27.0], ["M9", 56.62, 27.0], ["M9", 62.02, 27.0], ["M9", 67.42, 27.0],
  ["M9", 72.82, 27.0], ["M9", 78.22, 27.0], ["M9", 83.62, 27.0], ["M9", 89.02, 27.0], ["M9", 94.42, 27.0], ["M9", 99.82, 27.0],
  ["M9", 105.22, 27.0], ["M9", 110.62, 27.0], ["M9", 116.02, 27.0], ["M9", 121.42, 27.0], ["M9", 126.82, 27.0], ["M9", 132.22, 27.0],
  ["M9", 137.62, 27.0], ["M9", 143.02, 27.0], ["M9", 148.42, 27.0], ["M9", 153.82, 27.0], ["M9", 159.22, 27.0], ["M9", 164.62, 27.0],
  ["M9", 170.02, 27.0], ["M9", 175.42, 27.0], ["M9", 180.82, 27.0], ["M9", 186.22, 27.0], ["M9", 191.62, 27.0], ["M9", 197.02, 27.0],
  ["M9", 202.42, 27.0], ["M9", 207.82, 27.0], ["M9", 213.22, 27.0], ["M9", 218.62, 27.0], ["M9", 224.02, 27.0], ["M9", 229.42, 27.0],
  ["M9", 234.82, 27.0], ["M9", 240.22, 27.0], ["M9", 245.62, 27.0], ["M9", 251.02, 27.0], ["M9", 256.42, 27.0], ["M9", 8.02, 87.0],
  ["M9", 13.42, 87.0], ["M9", 18.82, 87.0], ["M9", 24.22, 87.0], ["M9", 29.62, 87.0], ["M9", 35.02, 87.0], ["M9", 40.42, 87.0],
  ["M9", 45.82, 87.0], ["M9", 51.22, 87.0], ["M9", 56.62, 87.0], ["M9", 62.02, 87.0], ["M9", 67.42, 87.0], ["M9", 72.82, 87.0],
  ["M9", 78.22, 87.0], ["M9", 83.62, 87.0], ["M9", 89.02, 87.0], ["M9", 94.42, 87.0], ["M9", 99.82, 87.0], ["M9", 105.22, 87.0],
  ["M9", 110.62, 87.0], ["M9", 116.02, 87.0], ["M9", 121.42, 87.0], ["M9", 126.82, 87.0], ["M9", 132.22, 87.0], ["M9", 137.62, 87.0],
  ["M9", 143.02, 87.0], ["M9", 148.42, 87.0], ["M9", 153.82, 87.0], ["M9", 159.22, 87.0], ["M9", 164.62, 87.0], ["M9", 170.02, 87.0],
  ["M9", 175.42, 87.0], ["M9", 180.82, 87.0], ["M9", 186.22, 87.0], ["M9", 191.62, 87.0], ["M9", 197.02, 87.0], ["M9", 202.42, 87.0],
  ["M9", 207.82, 87.0], ["M9", 213.22, 87.0], ["M9", 218.62, 87.0], ["M9", 224.02, 87.0], ["M9", 229.42, 87.0], ["M9", 234.82, 87.0],
  ["M9", 240.22, 87.0], ["M9", 245.62, 87.0], ["M9", 251.02, 87.0], ["M9", 256.42, 87.0],
]
sources.VSS = [
  ["M9", 5.32, 33.0], ["M9", 10.72, 33.0], ["M9", 16.12, 33.0], ["M9", 21.52, 33.0], ["M9", 26.92, 33.0], ["M9", 32.32, 33.0],
  ["M9", 37.72, 33.0], ["M9", 43.12, 33.0], ["M9", 48.52, 33.0], ["M9", 53.92, 33.0], ["M9", 59.32, 33.0], ["M9", 64.72, 33.0],
  ["M9", 70.12, 33.0], ["M9", 75.52, 33.0], ["M9", 80.92, 33.0], ["M9", 86.32, 33.0], ["M9", 91.72, 33.0], ["M9", 97.12, 33.0],
  ["M9", 102.52, 33.0], ["M9", 107.92, 33.0], ["M9", 113.32, 33.0], ["M9", 118.72, 33.0], ["M9", 124.12, 33.0], ["M9", 129.52, 33.0],
  ["M9", 134.92, 33.0], ["M9", 140.32, 33.0], ["M9", 145.72, 33.0], ["M9", 151.12, 33.0], ["M9", 156.52, 33.0], ["M9", 161.92, 33.0],
  ["M9", 167.32, 33.0], ["M9", 172.72, 33.0], ["M9", 178.12, 33.0], ["M9", 183.52, 33.0], ["M9", 188.92, 33.0], ["M9", 194.32, 33.0],
  ["M9", 199.72, 33.0], ["M9", 205.12, 33.0], ["M9", 210.52, 33.0], ["M9", 215.92, 33.0], ["M9", 221.32, 33.0], ["M9", 226.72, 33.0],
  ["M9", 232.12, 33.0], ["M9", 237.52, 33.0], ["M9", 242.92, 33.0], ["M9", 248.32, 33.0], ["M9", 253.72, 33.0], ["M9", 5.32, 93.0],
  ["M9", 10.72, 93.0], ["M9", 16.12, 93.0], ["M9", 21.52, 93.0], ["M9", 26.92, 93.0], ["M9", 32.32, 93.0], ["M9", 37.72, 93.0],
  ["M9", 43.12, 93.0], ["M9", 48.52, 93.0], ["M9", 53.92, 93.0], ["M9", 59.32, 93.0], ["M9", 64.72, 93.0], ["M9", 70.12, 93.0],
  ["M9", 75.52, 93.0], ["M9", 80.92, 93.0], ["M9", 86.32, 93.0], ["M9", 91.72, 93.0], ["M9", 97.12, 93.0], ["M9", 102.52, 93.0],
  ["M9", 107.92, 93.0], ["M9", 113.32, 93.0], ["M9", 118.72, 93.0], ["M9", 124.12, 93.0], ["M9", 129.52, 93.0], ["M9", 134.92, 93.0],
  ["M9", 140.32, 93.0], ["M9", 145.72, 93.0], ["M9", 151.12, 93.0], ["M9", 156.52, 93.0], ["M9", 161.92, 93.0], ["M9", 167.32, 93.0],
  ["M9", 172.72, 93.0], ["M9", 178.12, 93.0], ["M9", 183.52, 93.0], ["M9", 188.92, 93.0], ["M9", 194.32, 93.0], ["M9", 199.72, 93.0],
  ["M9", 205.12, 93.0], ["M9", 210.52, 93.0], ["M9", 215.92, 93.0], ["M9", 221.32, 93.0], ["M9", 226.72, 93.0], ["M9", 232.12, 93.0],
  ["M9", 237.52, 93.0], ["M9", 242.92, 93.0], ["M9", 248.32, 93.0], ["M9", 253.72, 93.0],
]
