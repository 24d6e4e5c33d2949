# ----------------------------------------------------------------------------
# tapcell.tcl  Rows clear of the keep-out, then well taps
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set keep_x1 [expr {[$die xMax] - round($::env(KEEPOUT_SIZE) * $dbu)}]
set keep_y1 [expr {[$die yMax] - round($::env(KEEPOUT_SIZE) * $dbu)}]

# rows under the keep-out
# Rows that reach into the keep-out are cut back to its west edge, so no tap,
# filler or rail is made there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box xMax] <= $keep_x1} continue
  set site       [$row getSite]
  set origin     [$row getOrigin]
  set site_count [expr {($keep_x1 - [lindex $origin 0]) / [$site getWidth]}]
  set name       [$row getName]
  set orient     [$row getOrient]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $site_count [$site getWidth]
  }
}

# taps
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
