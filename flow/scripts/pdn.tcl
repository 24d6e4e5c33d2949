# ----------------------------------------------------------------------------
# pdn.tcl  Rails, met4 and met5 straps, SRAM supply connections
# ----------------------------------------------------------------------------

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}

# global_connect skips cells marked dont_touch, which leaves the SRAM pin
# drivers unpowered, so the mark is lifted while the supplies are joined.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The met5 straps follow the chip's 180 um pitch, one VDD and one VSS each,
# and are the block's supply pins. The chip feeds them from the block's edges.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.10 -pitch 180.0 -spacing 86.9 -offset 45.0 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The macros' vccd1 and vssd1 strips run north to south on met4, and the met5
# straps cross them by via4. Rotated macros are not allowed, so only the four
# upright orientations are listed.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
