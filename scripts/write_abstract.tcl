# ============================================================================
# write_abstract.tcl : hand-off LEF abstract and netlist
# ============================================================================
read_db $::env(VIEW_DB)

# Obstruct every routing layer that the block uses, so that the top level
# routes over the block on met5 alone
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/luma_inter.lef
write_verilog $::env(VIEW_DIR)/luma_inter.v
