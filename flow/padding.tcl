# ============================================================================
# padding.tcl : placement padding of the tie cells
# ============================================================================
# Keep one site clear on either side of conb_1, since it breaks the kit's
# npc.2 rule when it abuts some cells (o21ai_0, and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
