# ============================================================================
# pre_global_route.tcl : steps of the flow before global routing
# ============================================================================
source [file join [file dirname [info script]] global_route.tcl]

# SRAM input buffers
source [file join [file dirname [info script]] sram_inputs.tcl]
detailed_placement
check_placement -verbose
