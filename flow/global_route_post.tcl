# After global routing and its repairs: the repair buffers that these put on a
# fenced path join its region, as after the clock tree, and are placed again
# inside it, and the nets that moved are routed again. At the 156 MHz grade
# the repair of the routed estimates buffered lane 0's read-port nets again,
# and its buffers, in no region, stood south of the lane's fence: the read
# port measured 362.5 um of routed wire along the logic, against 350 um.

global_route -start_incremental
source [file join [file dirname [info script]] region_buffers.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_region_buffers.rpt
write_guides $::env(RESULTS_DIR)/route.guide
