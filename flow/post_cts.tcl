# After the clock tree: port budgets move to the registers' mean clock
# arrival, so the constraints are read again before timing repair

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source [file join [file dirname [info script]] port_buffers.tcl]

repair_timing_helper
source [file join [file dirname [info script]] region_buffers.tcl]
detailed_placement
