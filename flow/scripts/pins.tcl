# ----------------------------------------------------------------------------
# pins.tcl  Pin sides by interface, clear of the keep-out
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set die_w    [expr {[$die dx] / double($dbu)}]
set die_h    [expr {[$die dy] / double($dbu)}]
set keep_x1  [expr {$die_w - $::env(KEEPOUT_SIZE)}]
set keep_y1  [expr {$die_h - $::env(KEEPOUT_SIZE)}]

proc macro_box {block pattern} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 904 "no macro matches $pattern"
}

set weight0 [macro_box $block {^u_weight_mem0[./]u_macro$}]
set weight1 [macro_box $block {^u_weight_mem1[./]u_macro$}]
set stage   [macro_box $block {^u_stage_mem[./]u_macro$}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

# west: channel estimates along the bank column
set_io_pin_constraint -pin_names [ports chest_*] -region left:40-[expr {$die_h - 40}]

# south: weights under the weight memories, then clocks and resets, then AXI4-Lite
set bw_x1    [lindex $weight0 0]
set bw_x2    [lindex $weight1 2]
set clock_x1 [expr {$bw_x2 + 20}]
set clock_x2 [expr {$bw_x2 + 80}]
set axi_x1   [expr {$bw_x2 + 100}]
set axi_x2   [expr {$die_w - 40}]
set_io_pin_constraint -pin_names [ports bw_*] -region bottom:$bw_x1-$bw_x2
set_io_pin_constraint -pin_names {core_clk axi_clk core_rst_n axi_rst_n test_mode} \
  -region bottom:$clock_x1-$clock_x2
set_io_pin_constraint -pin_names [ports s_axi_*] -region bottom:$axi_x1-$axi_x2

# east: band output beside the streamer, south of the staging memory
set band_y1 [expr {max(40, [lindex $stage 1] - 600)}]
set band_y2 [lindex $stage 3]
set_io_pin_constraint -pin_names [ports band_*] -region right:$band_y1-$band_y2

# north: scan data and enable, west of the keep-out
set_io_pin_constraint -pin_names [ports scan_*] -region top:40-[expr {$keep_x1 - 40}]

# keep-out edges
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] \
  -exclude top:$keep_x1-$die_w -exclude right:$keep_y1-$die_h]
