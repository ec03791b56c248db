# ============================================================================
# global_route.tcl : routing layers and capacity for global routing
# ============================================================================
source [file join [file dirname [info script]] padding.tcl]

# Signals on met1 to met4, clocks on met3 and met4, met5 for the straps
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on the crowded lower layers, where pin access and the
# rails take tracks that the global router does not see
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
