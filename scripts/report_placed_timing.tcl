# ============================================================================
# report_placed_timing.tcl : slow-corner timing of the placed design
# ============================================================================
# Required settings
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES PLACED_DEF TIMING_SDC SETRC_TCL} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  timing inputs: $name not given"
    exit 1
  }
}

# Libraries, design and SDC
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
read_sdc $::env(TIMING_SDC)
source $::env(SETRC_TCL)

# 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Repair slew, capacitance and fanout in memory as the flow does after global
# placement, since nets such as the reset would otherwise dominate every path
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Summary and worst paths
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3

# Port paths
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -sort_by_slack -digits 3
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -sort_by_slack -digits 3
