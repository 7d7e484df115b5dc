# Khoper-EQ 156 MHz speed grade: sign-off limits, from the specification with
# the core clock at 576 times the GSM symbol rate (six times the 26 MHz
# reference). Every other bar is the 138.67 MHz block's.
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
period_ns = 6.410
uncertainty_ns = [0.05, 0.192]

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
# the 138.67 MHz block's bound of 5,000 cycles, 32 us at 156 MHz
[[goal]]
figure = "bench_burst_cycles"
max = 5000

# the 138.67 MHz block's outline bound, so that the grade fits the same footprint
[[goal]]
figure = "die_area_um2"
max = 3006000
