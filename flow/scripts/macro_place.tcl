# ----------------------------------------------------------------------------
# macro_place.tcl  SRAM places by data flow, halos and mouth blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# Finds one SRAM by its master and its wrapper's instance name, whatever
# separator synthesis left in the hierarchical name.
proc find_sram {block master wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Places a macro with its lower left corner at x, y from the core origin,
# snapped to the site and row grid so that rows are cut cleanly.
proc put_sram {inst x y orient} {
  upvar core_x core_x core_y core_y site_width site_width row_height row_height
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set bank_master   sky130_sram_2kbyte_1rw1r_32x512_8
set weight_master sky130_sram_1kbyte_1rw1r_32x256_8
set bank_width    683.1
set bank_height   416.54
set weight_width  479.78

# ----------------------------------------------------------------------------
# Channel bank column
# ----------------------------------------------------------------------------
# The banks alternate R0 and MX from the south, so bank 0 and 1 read into one
# channel, bank 1 and 2 write from the next and bank 2 and 3 read from the
# third. The south end channel carries one port. The channels keep their
# planned widths when the outline comes out taller, and the north end channel
# takes what is left.
set column_x    60.0
set end_channel 40.0
set mid_channel 85.0
set north_channel [expr {$core_height - 4 * $bank_height - 3 * $mid_channel - $end_channel}]
if {$north_channel < $end_channel - 3.0} {
  utl::error FLW 903 "core is [format %.1f $core_height] um high, leaving [format %.1f $north_channel] um north of the banks: the bank column needs two columns of two"
}

set bank_y {}
for {set b 0} {$b < 4} {incr b} {
  set y [expr {$end_channel + $b * ($bank_height + $mid_channel)}]
  lappend bank_y $y
  set orient [expr {$b % 2 ? "MX" : "R0"}]
  put_sram [find_sram $block $bank_master u_chan_bank$b] $column_x $y $orient
}

# ----------------------------------------------------------------------------
# Weight memories, response memory and band staging
# ----------------------------------------------------------------------------
# Weight memories sit in the south row under the combiner, port 0 down to the
# bw_ pins and port 1 up to the combiner. The strip under them carries the
# bw_ port wires east to the weight ingest and both memories' write buses
# west from it, with the pin drivers and input registers of port 0. At
# 70 um it held about 100 met3 tracks for some 140 nets, and global routing
# overflowed there and in the weight ingest and register file east of
# u_weight_mem1 (runs P21 and P22: 312 and 393 edges). At 160 um the first
# route still left 430 edges, and at 250 um none (runs P23d and P23c). 250 um
# is 66 rows (179.52 um) above 70 um, about one 180 um met5 strap pitch, so
# the straps cross the memories at the same heights within 0.5 um.
set weight_y    250.0
set weight0_x   [expr {$column_x + $bank_width + 100.0}]
set weight1_x   [expr {$weight0_x + $weight_width + 60.0}]
put_sram [find_sram $block $weight_master u_weight_mem0] $weight0_x $weight_y R0
put_sram [find_sram $block $weight_master u_weight_mem1] $weight1_x $weight_y R0

# The response memory is centred, written by the convolver from the south and
# read by the Gram array from the north.
set resp_x [expr {($core_width - $bank_width) / 2.0}]
set resp_y [expr {($core_height - $bank_height) / 2.0}]
put_sram [find_sram $block $bank_master u_resp_mem] $resp_x $resp_y R0

# Band staging is mirrored so that the Gram array writes from the north,
# through the channel under the keep-out, and the streamer reads from the south.
set keepout_y [expr {([$die yMax] / double($dbu)) - $::env(KEEPOUT_SIZE) - $core_y}]
set stage_x   [expr {$core_width - 40.0 - $bank_width}]
set stage_y   [expr {$keepout_y - 85.0 - $bank_height}]
put_sram [find_sram $block $bank_master u_stage_mem] $stage_x $stage_y MX

# ----------------------------------------------------------------------------
# Halos and channel mouths
# ----------------------------------------------------------------------------
# Rows are cut around each macro by the halo in the tap cell step. The mouths
# of the bank channels, where every read and write bus turns east, get soft
# blockages so that global placement leaves them to the wires and buffers.
set mouth_depth 40.0
set mouth_x1    [expr {$core_x + $column_x + $bank_width}]
set mouth_x2    [expr {$mouth_x1 + $mouth_depth}]
set channel_edges [list [list 0.0 [lindex $bank_y 0]]]
for {set b 0} {$b < 3} {incr b} {
  lappend channel_edges [list [expr {[lindex $bank_y $b] + $bank_height}] [lindex $bank_y [expr {$b + 1}]]]
}
lappend channel_edges [list [expr {[lindex $bank_y 3] + $bank_height}] $core_height]

foreach edges $channel_edges {
  lassign $edges y1 y2
  create_blockage -soft -region [list $mouth_x1 [expr {$core_y + $y1}] $mouth_x2 [expr {$core_y + $y2}]]
}

# The 60 um gap between the weight memories opens north to the combiner.
set gap_x1 [expr {$core_x + $weight0_x + $weight_width}]
set gap_y1 [expr {$core_y + $weight_y + 397.5 - $mouth_depth}]
create_blockage -soft -region [list $gap_x1 $gap_y1 [expr {$gap_x1 + 60.0}] [expr {$gap_y1 + 2 * $mouth_depth}]]
