# ============================================================================
# pdn_check.tcl : every supply shape joined to the grid
# ============================================================================
foreach net {VDD VSS} {
  check_power_grid -net $net
}
