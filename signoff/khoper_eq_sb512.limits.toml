# Khoper-EQ derivative with 512-word soft-bit macros: sign-off limits, from the
# specification with the four timeslots' soft-bit store in two two-port
# 512x32 SRAMs, two timeslots each, and the block in a rectangular outline at
# 65% starting utilization. Every other bar is the 138.67 MHz block's.
kind = "block"
kit = "ihp-sg13g2"
# size ceiling: twice the specification's estimate of 31,000 cells, because
# synthesis settings alone move the count by about half
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.211
uncertainty_ns = [0.05, 0.217]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.289]

# sample input, notch edges
[[timing.port]]
name = "smp_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10
input_ns = [0.0, 2.6]

# status and interrupt
[[timing.port]]
name = "st_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10
output_ns = [0.0, 2.9]

[[timing.port]]
name = "irq"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10
output_ns = [0.0, 2.9]

# soft-bit read and register ports, south edge
[[timing.port]]
name = "sb_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# burst latency at the two lanes built, from the workload's FIGURE burst_cycles:
# an 8PSK step of 64 / 2 + 7 = 39 cycles gives the specification's bound of
# 5,000 cycles (36 us at 138.67 MHz, inside the 40 us of frame timing)
[[goal]]
figure = "bench_burst_cycles"
max = 5000

# outline: a rectangle sized at 65% starting utilization, the cells as first
# placed, the spare cells and the four SRAMs (two 1P 256x32, two 2P 512x32,
# 400,277 um2 against the six's 484,043) over the core; about 1,825,000 um2
# as estimated from the compact layout's cells, with room for rows and sites
[[goal]]
figure = "die_area_um2"
max = 1860000
