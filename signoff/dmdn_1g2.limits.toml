kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed instances

# SPEED GRADE
# The same block at core_clk 1.2 GHz, with cfg_clk still core_clk divided by
# two. Outline, memories, port budgets in ps, uncertainty, drop limit and
# latency in cycles are those of the 1.06 GHz grade.

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
# The neighbours' delays do not shrink with the clock, so the budgets stay in ps.
[[timing.port]]
name = ["s_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
# One pixel a cycle for every two of the three lanes at 1.2 GHz is 1.8 Gpixel/s.
[[goal]]
figure = "pixel_rate_gpix_s"
value = "bench_pixels_per_cycle / period_ns"
min = 1.78

[[goal]]
figure = "pixels_per_lane_pair"
value = "2 * bench_pixels_per_cycle / bench_shrink_lanes"
min = 0.99

[[goal]]
figure = "bench_latency_cycles"
max = 12544

# OUTLINE
# The 1.06 GHz grade's die, 261.36 x 130.68 um.
[[goal]]
figure = "die_area_um2"
max = 34155
