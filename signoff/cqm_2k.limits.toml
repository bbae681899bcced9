# CQM 2,048-descriptor derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the estimate of about 31,000 cells (30,500 and the wider pointers and counts)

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

# outline fixed at the derivative's trial from 51% utilization of its scan
# netlist, grown only where a placed trial needs it for the 65% site budget:
# at most what 49% gives for a scan netlist 1.5% larger than the base's
[[goal]]
figure = "die_area_um2"
max = 4059000
