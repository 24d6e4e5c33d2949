# ----------------------------------------------------------------------------
# global_place_pre.tcl  Tie padding and the configuration table array
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] table_array.tcl]
