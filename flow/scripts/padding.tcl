# ----------------------------------------------------------------------------
# padding.tcl  Placement padding of tie cells and the weight ingest
# ----------------------------------------------------------------------------

# A conb_1 abutting some cells (o21ai_0, and3_1) breaks the npc.2 spacing rule,
# so every legalisation keeps one site free on each side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Weight ingest
# Run P21 packed the weight ingest and the register file to 65% of the
# 640 x 220 um east of u_weight_mem1, and global routing overflowed there by
# one or two tracks and detoured nets of the weight ingest by millimetres (a
# nor3_1 at 31 ns slew). A site of padding each side spreads the weight
# ingest. The register file's tables are placed as arrays and keep none.
set_placement_padding -instances [get_cells -hierarchical u_weight_ingest/*] -left 1 -right 1

