# Limits of the cleburne_sla specification: one flat level on sky130hd
kind = "block"
kit = "sky130hd"

# Planned size 37,000 placed cells; the ceiling is twice that
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is assumed to draw 6 mW
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

# Functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.056
uncertainty_ns = [0.05, 0.362]

# Forwarded lane clocks: their only checks are the lane windows at the pins,
# and data and txclk leave on one core_clk edge, so their jitter is common.
# The 300 ps window is the budget; 3% of the period would leave no window.
[[timing.clock]]
name = "txclk*"
modes = ["func"]
period_ns = 24.112
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = "fb_clk"
modes = ["func"]
period_ns = 24.112
uncertainty_ns = [0.05, 0.724]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift: every clock pin at 25 MHz; forwarded clocks, where defined, at half that
[[timing.clock]]
name = "txclk*"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Frame input, north edge
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Through bus, west to east
[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 6.6]

[[timing.port]]
name = "thru_out_*"
modes = ["func"]
output_ns = [0.0, 6.0]

# Register ring, timed at the ring_clk pin
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# Carrier lanes: every data pin within 300 ps of its txclk edge, both edges
[[timing.port]]
name = "lane_data"
modes = ["func"]
output_ns = [0.3, -0.3]
against = "pin"
both_edges = true

# Feedback lane: data within 400 ps of either fb_clk edge
[[timing.port]]
name = "fb_data"
modes = ["func"]
input_ns = [-0.4, 0.4]
against = "pin"
both_edges = true

[[timing.port]]
name = "fb_valid"
modes = ["func"]
input_ns = [-0.4, 0.4]
against = "pin"
both_edges = true

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput: every lane delivers one sample every four core cycles
[[goal]]
figure = "bench_lane_cycles_per_sample"
max = 4.0

# Launch latency from time match to the lane pins
[[goal]]
figure = "bench_launch_latency_cycles"
max = 24

# Lanes leave in the same core cycle for equal offsets and trims
[[goal]]
figure = "bench_launch_spread_cycles"
max = 0

# One loopback capture measures a known delay
[[goal]]
figure = "bench_loopback_error_ns"
max = 500

# Outline fixed at RTL freeze: 46% starting utilization, 2:1 core, die 3,162.96 x 1,604.80 um
[[goal]]
figure = "die_area_um2"
max = 5076000
