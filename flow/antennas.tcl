# ============================================================================
# antennas.tcl : antenna repair on the global routes
# ============================================================================
# A margin of 30% below the allowed ratios leaves room for the detailed
# routes, which run longer than the global ones
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
