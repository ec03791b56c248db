# ============================================================================
# post_global_route.tcl : steps of the flow after global routing
# ============================================================================
source [file join [file dirname [info script]] input_hold.tcl]
source [file join [file dirname [info script]] antennas.tcl]
