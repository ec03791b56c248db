# ============================================================================
# eco_trial.tcl : stepping B patch on the base's clock-tree database
# ============================================================================
set_thread_count $::env(LAYOUT_THREADS)

# Base database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_ODB)
read_sdc $::env(BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(TRIAL_REPORTS)
file mkdir $reports

# Slack figures and path reports
proc trial_figures {stage} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set tns   [sta::total_negative_slack -max]
  puts [format "TRIAL: %-22s setup %8.3f ns  tns %10.3f ns  hold %7.3f ns" $stage \
        $setup $tns $hold]
}

proc trial_paths {stage through} {
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
    -slack_max 1.0 > $::reports/${stage}_ends.rpt
  set file $::reports/$stage.rpt
  report_checks -path_delay max -fields {fanout cap slew} -digits 3 -group_path_count 5 > $file
  if {[llength $through]} {
    report_checks -path_delay max -through $through -fields {fanout cap slew} -digits 3 \
      -group_path_count 5 >> $file
  }
}

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
trial_figures "base, placed"
trial_paths base_placed {}

source $::env(FLOW_DIR)/global_route.tcl
global_route -congestion_iterations 50
estimate_parasitics -global_routing
trial_figures "base, global routes"
trial_paths base_grt {}

# ----------------------------------------------------------------------------
# Patch, placement and repair of the new cells
# ----------------------------------------------------------------------------
# Touched nets routed again
global_route -start_incremental
set new_cells     {}
set removed_cells {}
source $::env(FLOW_DIR)/stepping_b_patch.tcl
source $::env(FLOW_DIR)/eco_place.tcl

estimate_parasitics -placement
trial_figures "patched, placed"
trial_paths patched_placed [get_pins -of_objects $new_cells -filter "direction == output"]

# Repair and global routes
source $::env(FLOW_DIR)/eco_repair.tcl
estimate_parasitics -placement
trial_figures "repaired, placed"
global_route -end_incremental
estimate_parasitics -global_routing
trial_figures "repaired, global routes"
set new_outputs [get_pins -of_objects [get_cells [lmap inst $new_cells {$inst getName}]] -filter "direction == output"]
trial_paths patched_grt $new_outputs
puts "TRIAL: [llength $new_cells] cells added, [llength $removed_cells] removed"
