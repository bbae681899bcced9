# CQM base revision with the screened rule read (low power): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 61000                    # ceiling: twice the estimate of 30,500 cells

# core clock, 115 MHz in function
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

# control clock, 50 MHz in function
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# header stream from the LAN bridge, across the die
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

# pop port to the burst builder, adjacent
[[timing.port]]
name = "pop_*"
modes = ["func"]
input_ns = [0.0, 3.05]
output_ns = [0.0, 3.05]
driver = "sg13g2_buf_4"
load_ff = 10

# backlog bus to the request generator
[[timing.port]]
name = "bklg_*"
modes = ["func"]
output_ns = [0.0, 3.50]
driver = "sg13g2_buf_4"
load_ff = 10

# register port on the control clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks, resets and scan included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# four frames per 64-cycle pass with a full table
[[goal]]
figure = "bench_frame_cycles"
max = 16.0

# the outline of the base revision: an L in a bounding box of 2,401.92 x 1,512.00 um
[[goal]]
figure = "die_area_um2"
max = 3631704

# sustained workload at the typical corner, 16% below the base revision of release 1.1
[[goal]]
figure = "power_mw"
max = 80.0
