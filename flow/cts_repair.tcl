# ============================================================================
# cts_repair.tcl : timing repair under the built tree's port budgets
# ============================================================================
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# reg_clk tree
# ----------------------------------------------------------------------------
# Put a buffer between reg_clk and its registers, since the tree builder can
# leave a clock with few registers without a tree
set register_clock [[$block findBTerm reg_clk] getNet]
set direct 0
foreach iterm [$register_clock getITerms] {
  if {[[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL"} {
    incr direct
  }
}
if {$direct > 0} {
  insert_buffer -net [$register_clock getName] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -buffer_name reg_clk_root -net_name reg_clk_root
  puts "cts  reg_clk drove $direct register clock pins directly, now through reg_clk_root"
}

# ----------------------------------------------------------------------------
# Constraints of the built tree
# ----------------------------------------------------------------------------
# SDC with the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Limits, then setup and hold at both corners
# ----------------------------------------------------------------------------
# Buffer wires over 800 um as well, since a 1.5 mm wire with one load into
# the bank channel passed the flow's estimate and gave 0.83 ns of slew
# against 0.75 ns at sign-off
repair_design_helper
repair_design -max_wire_length 800 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Worst slack and limits
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
