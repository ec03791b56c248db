# ============================================================================
# luma_inter_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The speed grade's core period comes from the run (CORE_PERIOD_NS), else the
# 80 MHz grade's 12.5 ns
set core_period 12.5
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: no shift, and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays are derated by
# 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The macros' Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The run-time copy of that Liberty drops the limit, so these pins are
# held to the design's limit of 0.75 ns, half the cells' own limit at the
# slow corner.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Port budgets are shares of the core period, rounded up to the picosecond
proc budget {share period} {
  expr {ceil($share * $period * 10.0 - 1e-6) / 1000.0}
}

set_input_delay  {*}$core -max [budget 35.2 $core_period] [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core -min 0.00 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max [budget 35.2 $core_period] [get_ports cmd_ready]
set_output_delay {*}$core -min 0.00 [get_ports cmd_ready]

set_input_delay  {*}$core -max [budget 50.0 $core_period] [get_ports fabric_req_ready]
set_input_delay  {*}$core -min 0.00 [get_ports fabric_req_ready]
set_output_delay {*}$core -max [budget 50.0 $core_period] [get_ports {fabric_req_valid fabric_req_addr*}]
set_output_delay {*}$core -min 0.00 [get_ports {fabric_req_valid fabric_req_addr*}]

set_input_delay  {*}$core -max [budget 54.4 $core_period] [get_ports {fabric_rsp_valid fabric_rsp_data*}]
set_input_delay  {*}$core -min 0.00 [get_ports {fabric_rsp_valid fabric_rsp_data*}]
set_output_delay {*}$core -max [budget 54.4 $core_period] [get_ports fabric_rsp_ready]
set_output_delay {*}$core -min 0.00 [get_ports fabric_rsp_ready]

set_input_delay  {*}$core -max [budget 40.0 $core_period] [get_ports pred_ready]
set_input_delay  {*}$core -min 0.00 [get_ports pred_ready]
set_output_delay {*}$core -max [budget 40.0 $core_period] [get_ports {pred_valid pred_data* pred_x* pred_y* pred_row* pred_last}]
set_output_delay {*}$core -min 0.00 [get_ports {pred_valid pred_data* pred_x* pred_y* pred_row* pred_last}]

set_input_delay  {*}$core -max [budget 50.0 $core_period] [get_ports motion_ready]
set_input_delay  {*}$core -min 0.00 [get_ports motion_ready]
set_output_delay {*}$core -max [budget 50.0 $core_period] [get_ports {motion_valid motion_data*}]
set_output_delay {*}$core -min 0.00 [get_ports {motion_valid motion_data*}]

# Scan chains 0 to 14 shift on clk, chain 15 on reg_clk
set core_scan_in  {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max [budget 50.0 $core_period] [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0.00 [get_ports $core_scan_in]
set_output_delay {*}$core -max [budget 50.0 $core_period] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.00 [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# reg_clk ports
# ----------------------------------------------------------------------------
set register_port [at_mean_arrival reg_clk]

set_input_delay  {*}$register_port -max 25.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register_port -min 0.00 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_port -max 25.0 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$register_port -min 0.00 [get_ports {reg_rdata* reg_ack}]

set_input_delay  {*}$register_port -max 25.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_port -min 0.00 [get_ports {scan_in[15]}]
set_output_delay {*}$register_port -max 25.0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0.00 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets       [get_ports {rst_n reg_rst_n}]
set cleared_pins [all_registers -async_pins]

# rst_n and reg_rst_n are asynchronous to both clocks. They clear the reset
# synchronizers, which release on their own clock edge, so the paths keep a
# bound on their delay and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $resets -to $cleared_pins
set_false_path -hold -from $resets -to $cleared_pins

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
set port_to_core [get_cells {u_register_block.request_level* u_register_block.held_write* u_register_block.held_address* u_register_block.held_write_data*}]
set core_to_port [get_cells {u_register_block.acknowledge_level* u_register_block.held_read_data*}]

# The request level and the held address and write words go from reg_clk to
# clk. The words are stable from before the level rises until the core has
# acknowledged, and the level passes a two-flop synchronizer, so each path
# needs only a bound on its delay.
set_max_delay $core_period -ignore_clock_latency -from $port_to_core -to [get_clocks clk]
set_false_path -hold -from $port_to_core -to [get_clocks clk]

# The acknowledge level and the held read word go back from clk to reg_clk
# under the same rule
set_max_delay $core_period -ignore_clock_latency -from $core_to_port -to [get_clocks reg_clk]
set_false_path -hold -from $core_to_port -to [get_clocks reg_clk]
