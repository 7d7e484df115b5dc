# The 156 MHz speed grade, in the base's outline and pins. Read by the
# Makefile and by the layout flow.

# Design description with the grade's periods, and the base's routed DEF that
# the frozen check holds the outline and pins to
DESIGN = design_g156.json
FROZEN_START = $(BASE_DEF)

# Repair buffers that the global-route stage adds on a fenced path join its
# region (flow/global_route_post.tcl). The base has no such step, so that its
# layout stays as released.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl

# Spare clusters that the others make redundant are left out, so that the
# grade's larger netlist starts within 52% +-1 of the L. The reach is judged
# on the rows after global placement, 10 um inside the spare target.
export SPARE_PRUNE_REACH = 90
