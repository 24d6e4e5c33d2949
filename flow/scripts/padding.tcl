# ----------------------------------------------------------------------------
# padding.tcl  One site of room on each side of tie cells
# ----------------------------------------------------------------------------

# A conb_1 abutting some cells (o21ai_0, and3_1) breaks the npc.2 spacing rule,
# so every legalisation keeps one site free on each side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
