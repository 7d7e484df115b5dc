# Port budgets of the functional interfaces

# Budgets count from the mean clock arrival at the registers. Before the clock tree is
# built at_mean_arrival gives only the clock, and afterwards a reference pin as well.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fab]

# Sample port
set sample_inputs [get_ports {smp_valid smp_start smp_ts* smp_bnum* smp_i* smp_q*}]
set_input_delay {*}$core_arrival -max 2.6 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs

# Status outputs and interrupt
set status_outputs [get_ports {st_busy st_mod_8psk st_burst_done st_overrun st_usf_valid irq}]
set_output_delay {*}$core_arrival -max 2.9 $status_outputs
set_output_delay {*}$core_arrival -min 0.0 $status_outputs

# Soft-bit read port
set softbit_inputs [get_ports {sb_rd_req sb_rd_ts* sb_rd_addr* sb_release*}]
set_input_delay {*}$fabric_arrival -max 4.3 $softbit_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $softbit_inputs

set softbit_outputs [get_ports {sb_rd_valid sb_rd_data* sb_ready*}]
set_output_delay {*}$fabric_arrival -max 4.3 $softbit_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $softbit_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$fabric_arrival -max 4.3 $register_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$fabric_arrival -max 4.3 $register_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $register_outputs
