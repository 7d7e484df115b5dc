# Paths between clk_core and clk_fab, and from the asynchronous resets

# Every path between the two clocks, the scan controls aside, is a handshake level into a
# two-flop synchronizer, or data that stays stable while its level is high and is read
# only after the level has passed both flops, which leaves it at least two destination
# cycles. We bound each path at one functional core period of the speed grade, the
# shorter of the two clocks, in both modes, ignoring clock latency, and drop hold, which
# has no meaning between asynchronous clocks.
source $constraints_dir/periods.sdc
set crossing_bound $core_period

# Core to fabric
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Fabric to core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Asynchronous resets
# Each reset pin asserts at once and is released through a synchronizer in each clock
# domain, or in scan mode straight onto the reset trees. The same bound keeps the pin's
# arrival at either synchronizer within one core period, and removal has no meaning for
# a pin with no clock.
set reset_inputs [get_ports {rst_core_n rst_fab_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Asynchronous pins, no hold or removal relation
set_false_path -hold -from $reset_inputs
