# ============================================================================
# padding.tcl : placement padding of the tie cells
# ============================================================================
# conb_1 abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule,
# so every legalization keeps one site clear on either side of it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
