# Functional mode

# The shared parts are read from beside this file, so read it in place and not as a copy.
set constraints_dir [file dirname [file normalize [info script]]]

# Clocks, at the periods of the speed grade
source $constraints_dir/periods.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup $fab_setup_uncertainty [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

source $constraints_dir/environment.sdc

# Scan off
# Functional mode holds scan_mode and scan_en low, which opens the clock gates only by
# their enables, takes the resets through their synchronizers and keeps the chains idle.
set_case_analysis 0 [get_ports scan_mode]
# Shift paths are timed in scan mode only
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/interfaces.sdc

source $constraints_dir/softbit_read.sdc

source $constraints_dir/scan_ends.sdc

source $constraints_dir/crossings.sdc
