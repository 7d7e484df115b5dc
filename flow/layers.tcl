# Signal layers and global-route capacity

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 carries most of the pin access and Metal3 the rest, so global
# routing leaves them the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
