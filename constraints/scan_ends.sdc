# Scan chain ends at the functional periods

# The chain pins are idle outside scan mode. They get the budgets of the functional pins
# of their clock, so that the chain ends are placed at the pins like the other ports.
# Chain 7 is on clk_fab.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 2.6 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 2.9 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

set_input_delay {*}$fabric_arrival -max 4.3 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max 4.3 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[7]}]
