# Scan mode

# The shared parts are read from beside this file, so read it in place and not as a copy.
set constraints_dir [file dirname [file normalize [info script]]]

# Clocks
# Both clocks shift at 20 ns from the tester
create_clock -name clk_core -period 20.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

source $constraints_dir/environment.sdc

# Scan on
# scan_mode takes both reset pins straight onto the reset trees. scan_en stays free, so that
# shift, in which it opens every clock gate, and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/interfaces.sdc

source $constraints_dir/softbit_read.sdc

# Scan ports
# The tester drives and strobes the chains through the chip's pads. We leave it 30% of
# the shift period (6 ns), which gives the chain ends 13 ns. Chain 7 is on clk_fab.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 6.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 6.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

set_input_delay {*}$fabric_arrival -max 6.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[7]}]

# scan_en reaches the registers of both clocks. Its paths from one clock's budget to the
# other clock's registers fall under the crossing bound of one functional core period
# (7.211 ns in the base, 6.410 ns in the 156 MHz grade), so it gets the core inputs'
# 2.6 ns on both, and its buffer tree the rest of the bound either way.
set_input_delay {*}$core_arrival -max 2.6 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_arrival -max 2.6 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_arrival -min 0.0 -add_delay [get_ports scan_en]

source $constraints_dir/crossings.sdc
