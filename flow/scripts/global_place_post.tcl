# ----------------------------------------------------------------------------
# global_place_post.tcl  SRAM pin drivers, then scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_drivers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
