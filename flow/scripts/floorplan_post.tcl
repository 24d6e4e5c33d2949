# ----------------------------------------------------------------------------
# floorplan_post.tcl  Keep-out and scan flop replacement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# process monitor keep-out
# The chip's process monitor and its analog feed own the northeast corner, so
# the block puts no cell, wire, pin or strap there.
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keep_x1 [expr {[$die xMax] - $keepout}]
set keep_y1 [expr {[$die yMax] - $keepout}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]

odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

# scan flops
# Each flop is replaced by its mux-scan twin under the same name, so that
# registers keep their names for equivalence. OpenROAD's scan_replace picks
# the twins with an unused complementary output, which are larger.
set scan_twins {
  dfxtp  sdfxtp
  dfrtp  sdfrtp
  dfstp  sdfstp
  dfrbp  sdfrbp
  dfxbp  sdfxbp
  edfxtp sedfxtp
}
set db [ord::get_db]
set unmapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master -> kind drive]} continue
  if {![regexp {^e?df} $kind]} continue
  if {![dict exists $scan_twins $kind]} {
    lappend unmapped "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_1]
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set held {}
  foreach {pin net} $pins {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
}
if {[llength $unmapped]} {
  utl::error FLW 905 "flops without a scan twin: [join [lrange $unmapped 0 9] {, }]"
}
