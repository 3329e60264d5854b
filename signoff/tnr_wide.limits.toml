# Motion-compensated temporal noise reducer, wide-search derivative: revision B's function with a
# horizontal vector range of +-52 pixels, from a 128-pixel window in 512-word two-port macros,
# at 143 MHz. Clocks, modes and port budgets are the 143 MHz grade's.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 30,000 cells, as a ceiling.
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [1.0, 1.0]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

# Pixel and vector links, west and east
[[timing.port]]
name = "vid_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "mv_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "vid_out_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

# Frame-store port, north
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Register port, south, on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained workload and the constant pipeline latency
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.99

[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline: the 143 MHz grade's die (2,646,965 um2) with its window rows 82.8 um taller each
# (512x32 and 512x16 macros, 219.77 um tall against 136.97 um) and about 69 um narrower, the
# logic bands at the 143 MHz grade's density: about 3.01 mm2, with 3% margin.
[[goal]]
figure = "die_area_um2"
max = 3100000
