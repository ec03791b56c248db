# ============================================================================
# input_hold.tcl : hold at the inputs under an ideal edge
# ============================================================================
# The timing models leave the input driver to the top level, so the inputs
# must meet hold with an ideal edge as well. A driving cell cannot be taken
# off a loaded design, so the inputs' early arrival is moved ahead by more
# than the sign-off driver adds at the fast corner, and the constraints are
# read again once the inputs are padded.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)

set ideal_edge_ns 0.15
set clock_inputs    [get_ports {cmd_valid cmd_data* fabric_req_ready fabric_rsp_valid fabric_rsp_data*
                                pred_ready motion_ready}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set_input_delay {*}$core          -min -$ideal_edge_ns $clock_inputs
set_input_delay {*}$core          -min -$ideal_edge_ns [get_ports $core_scan_in]
set_input_delay {*}$register_port -min -$ideal_edge_ns $register_inputs

estimate_parasitics -global_routing
report_worst_slack -min

# Hold repair can leave a weak buffer at the far end of a long input wire,
# so slew and load are repaired behind it
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental

# Constraints as signed off
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
