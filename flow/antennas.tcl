# ============================================================================
# antennas.tcl : antenna repair on the global routes
# ============================================================================
# Repair to 30% below the allowed ratios, since the detailed routes run
# longer than the global ones
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
