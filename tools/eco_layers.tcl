# ECO routing hook for laypnr: the layer range of the nets that the ECO
# keeps low ($kept_low of flow/eco_route.tcl), which OpenROAD's commands can
# only set for the whole design
set_net_routing -layers Metal2-$::env(ECO_TOP_LAYER) [get_nets $kept_low]
