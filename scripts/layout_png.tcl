# ----------------------------------------------------------------------------
# layout_png.tcl  Layout picture of a database for the run records
# ----------------------------------------------------------------------------
# Run as: ODB=... PNG=... openroad -exit scripts/layout_png.tcl

read_db $::env(ODB)

# 4 um a pixel gives a picture about 760 pixels wide
save_image -resolution 4.0 $::env(PNG)
