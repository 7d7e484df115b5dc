# After the clock tree: port budgets move to the registers' mean clock
# arrival, so the constraints are read again before timing repair

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Hold at the SRAM inputs reads about 0.09 ns worse extracted than on the
# estimates that repair works with, and 0.15 ns worse at one pin in ten, so
# the layout flow times the SRAM clock pins with 0.1 ns of hold uncertainty in
# place of 0.05. The committed constraints keep 0.05.
set_clock_uncertainty -hold 0.1 [get_pins -of_objects [get_cells -filter is_memory] -filter is_register_clock]

# Branches of the core clock to one insertion delay, where the level asks for it
if {[info exists ::env(CTS_BALANCE_CLOCK)]} {
  source [file join [file dirname [info script]] cts_balance.tcl]

  # The port budgets follow the registers' new mean arrival
  read_sdc $::env(FLOW_SDC)
  set_clock_uncertainty -hold 0.1 [get_pins -of_objects [get_cells -filter is_memory] -filter is_register_clock]
}

source [file join [file dirname [info script]] port_buffers.tcl]

repair_timing_helper
source [file join [file dirname [info script]] region_buffers.tcl]
detailed_placement
