# DMSC block on IHP SG13G2: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
# The requirements plan about 31,000 cells.
cells = 31000

[limits]
# The requirement's 3% per rail covers the chip and this block together, since
# their drops add. The block's share is 1%, from the TopMetal2 crossings to its
# cells; the other 2% are the chip's, from its pads to the crossings.
ir_drop_pct = 1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 9.8
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Port delays
[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_*", "stat_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# Drivers and loads
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

[[goal]]
figure = "bench_latency_extra_clocks"
max = 64

# Outline fixed at RTL freeze: 1.6:1 at 53% starting utilization of the
# frozen netlist's cells and macros, die 2,982.72 x 1,874.88 um
[[goal]]
figure = "die_area_um2"
max = 5592300
