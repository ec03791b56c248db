# ============================================================================
# stage_instances.tcl : instance names of a saved layout stage
# ============================================================================
read_db $::env(STAGE_DB)

set names [open $::env(NAMES_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $names [$inst getName]
}
close $names
