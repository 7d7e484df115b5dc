# Layout flow: functional clocks with the scan controls free

# The shared parts sit beside this file. The layout flow reads a copy of it from its
# results folder, and then names this folder in CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}

# Clocks, at the periods of the speed grade
source $constraints_dir/periods.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup $fab_setup_uncertainty [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

source $constraints_dir/environment.sdc

source $constraints_dir/interfaces.sdc

source $constraints_dir/softbit_read.sdc

# Scan controls
# scan_en and scan_mode have no case analysis here, so that the shift paths get hold
# repair and scan_en a buffer tree at the functional periods. The sign-off modes set
# them by case analysis, all but scan_en in scan mode. Both reach the registers of both
# clocks, and their paths from one clock's budget to the other clock's registers fall
# under the crossing bound, so both clocks get the core inputs' 2.6 ns.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max 2.6 $scan_controls
set_input_delay {*}$core_arrival -min 0.0 $scan_controls
set_input_delay {*}$fabric_arrival -max 2.6 -add_delay $scan_controls
set_input_delay {*}$fabric_arrival -min 0.0 -add_delay $scan_controls

source $constraints_dir/scan_ends.sdc

source $constraints_dir/crossings.sdc
