# ============================================================================
# extract_views.tcl : hand-off parasitics of one RC corner
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Set the kit's typical via resistances in ohms, since the technology LEF
# gives none
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
