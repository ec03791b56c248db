# ============================================================================
# cts_repair.tcl : timing repair with the port budgets of the built tree
# ============================================================================
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# reg_clk tree
# ----------------------------------------------------------------------------
# The tree builder can leave a clock with few registers without a tree. A
# buffer then goes between the port and the registers.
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
# The port delays count from the mean clock arrival at the registers, which
# the SDC finds only once the tree stands
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Limits, then setup and hold at both corners
# ----------------------------------------------------------------------------
# A wire of 1.5 mm from the fabric port's side into the bank channel, with
# one load, passed the flow's estimate and gave 0.83 ns of slew against
# 0.75 ns at sign-off, so wires longer than 800 um are buffered as well
repair_design_helper
repair_design -max_wire_length 800 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
