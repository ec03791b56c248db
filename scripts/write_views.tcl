# ============================================================================
# write_views.tcl : hand-off timing model of one corner
# ============================================================================
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)

# Database and parasitics
read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

read_spef $out_dir/luma_inter_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Read the resolved functional SDC without its input driving cell, since the
# model would count that cell into every input arc and hide hold at the top
# level
read_sdc $::env(VIEW_SDC)

# Setup and hold reports
report_checks -path_delay max -format end -group_path_count 1 > $out_dir/luma_inter_$corner.setup.txt
report_checks -path_delay min -format end -group_path_count 1 > $out_dir/luma_inter_$corner.hold.txt
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name luma_inter_$corner $out_dir/luma_inter_$corner.lib
