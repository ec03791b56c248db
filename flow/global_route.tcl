# ============================================================================
# global_route.tcl : routing layers and capacity for global routing
# ============================================================================
source [file join [file dirname [info script]] padding.tcl]

# Layers, met5 left to straps
set_routing_layers -signal met1-met4 -clock met3-met4

# Hold back capacity on the lower layers, where pin access and the rails take
# tracks that the global router does not see
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
