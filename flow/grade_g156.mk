# Layout settings of the 156 MHz speed grade that differ from the base's

# Repair buffers that the global-route stage adds on a fenced path join its
# region (flow/global_route_post.tcl). The base has no such step, so that its
# layout stays as released.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl
