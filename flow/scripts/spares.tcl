# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters on the core clock, reset and scan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clusters are on a grid of at most 160 um, and more are added until no flop
# is over 115 um from one, which leaves 5 um of the 120 um limit for
# legalization. The area share is above the 2% floor because the tree and
# timing repair add cells after this step.
set grid_limit   160.0
set reach_limit  115.0
set area_share   0.025

set kinds {
  dff  sky130_fd_sc_hd__sdfrtp_1 2
  nand sky130_fd_sc_hd__nand2_1  1
  nor  sky130_fd_sc_hd__nor2_1   1
  aoi  sky130_fd_sc_hd__a21oi_1  1
  oai  sky130_fd_sc_hd__o21ai_1  1
  mux  sky130_fd_sc_hd__mux2_1   1
  xor  sky130_fd_sc_hd__xor2_1   1
  inv  sky130_fd_sc_hd__inv_1    2
}
set tie_master sky130_fd_sc_hd__conb_1

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
proc spare_is_buffer {master {inverting 1}} {
  set pattern {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_}
  if {$inverting} {
    set pattern {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv)_}
  }
  return [regexp $pattern [$master getName]]
}

# The port behind a net through buffers and inverters, or "" where a clock
# gate or other logic stands in the way
proc spare_clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![spare_is_buffer [$inst getMaster]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The first net behind a net that is not driven by a plain buffer
proc spare_buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![spare_is_buffer [$inst getMaster] 0]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# The net and every net that plain buffers fan it out to
proc spare_buffer_tree {root} {
  set tree [list $root]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![spare_is_buffer [$inst getMaster] 0]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend tree $out }
    }
  }
  return $tree
}

proc spare_nearest {x y entries} {
  set best ""
  set best_distance 0
  foreach entry $entries {
    set dx [expr {[lindex $entry 0] - $x}]
    set dy [expr {[lindex $entry 1] - $y}]
    set distance [expr {$dx * $dx + $dy * $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
proc spare_write_map {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set gated {}
  set cell_area 0.0
  set spare_area 0.0
  set members {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      lappend flops [spare_center $inst]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match spare_* [$inst getName]]} continue
    set spare_area [expr {$spare_area + $area}]
    lassign [spare_center $inst] x y
    regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
    dict lappend members $cluster [list $x $y]
    set clock ""
    set reset ""
    if {[set pin [$inst findITerm CLK]] ne "NULL" && [$pin getNet] ne "NULL"} {
      set clock [[$pin getNet] getName]
      if {[spare_clock_port [$pin getNet]] ne "core_clk"} { lappend gated [$inst getName] }
    }
    if {[set pin [$inst findITerm RESET_B]] ne "NULL" && [$pin getNet] ne "NULL"} {
      set reset [[$pin getNet] getName]
    }
    lappend rows [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $reset]
  }
  if {[llength $gated]} {
    utl::error FLW 921 "spare flops off an ungated core_clk leaf: [lrange $gated 0 4]"
  }
  # reach from the placed clusters
  set centres {}
  dict for {cluster points} $members {
    set sum_x [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set sum_y [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set worst 0.0
  foreach flop $flops {
    lassign $flop x y
    set nearest [spare_nearest $x $y $centres]
    set worst [expr {max($worst, hypot([lindex $nearest 0] - $x, [lindex $nearest 1] - $y))}]
  }
  utl::report [format "Farthest flop from a placed spare cluster: %.1f um" [expr {$worst / $dbu}]]

  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out "# generated by flow/scripts/spares.tcl from [$block getName], cell centres in um"
  puts $out "name,master,x,y,clock_net,reset_net"
  puts $out [join [lsort $rows] \n]
  close $out
  utl::report [format "Spare map: %d cells, %.2f%% of the cell area, in %s" \
    [llength $rows] [expr {100.0 * $spare_area / $cell_area}] $path]
}

if {[info exists ::env(SPARE_MAP)]} {
  set map_path $::env(SPARE_MAP)
} else {
  set map_path [file join $::env(RESULTS_DIR) spare_map.csv]
}

# A database that already holds spares only gets its map rewritten, so the
# map can follow the cells through the tree, repair and routing.
set existing 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr existing }
}

if {$existing} {
  spare_write_map $block $map_path
  return
}

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set margin [expr {round(5.0 * $dbu)}]
set avoid  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round(15.0 * $dbu)}]
  lappend avoid [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# The keep-out is a hard blockage, and the soft ones keep the macro mouths
# clear for routing.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_is_free {x y core avoid margin} {
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin} { return 0 }
  if {$y < [$core yMin] + $margin || $y > [$core yMax] - $margin} { return 0 }
  foreach box $avoid {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set flops {}
set core_flops {}
set async_flops {}
set sync_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  lassign [spare_center $inst] x y
  lappend flops [list $x $y]
  set port [spare_clock_port [$clock_pin getNet]]
  if {$port ne "core_clk"} continue
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
    lappend async_flops $inst
    if {[llength [[spare_buffer_root [$reset_pin getNet]] getBTerms]]} {
      lappend sync_flops $inst
    }
  }
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend core_flops [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Synchronized core reset
# ----------------------------------------------------------------------------
# The reset synchronizer's flops are the core flops reset straight from the
# port. The synchronized reset is the net behind the reset pins of the other
# core flops, and it must lead back to the synchronizer's output through the
# test-mode bypass. Synthesis can invert the bypass mux, so the pins give the
# polarity.
set roots [dict create]
foreach inst $async_flops {
  if {$inst in $sync_flops} continue
  dict incr roots [spare_buffer_root [[$inst findITerm RESET_B] getNet]]
}
if {![dict size $roots]} {
  utl::error FLW 922 "no core flop with an asynchronous reset behind the synchronizer"
}
set reset_root [lindex [lsort -integer -stride 2 -index 1 -decreasing $roots] 0]
set sync_outputs [lmap inst $sync_flops {[$inst findITerm Q] getNet}]
set behind [list $reset_root]
set found 0
for {set i 0} {$i < [llength $behind] && $i < 32 && !$found} {incr i} {
  set driver [[lindex $behind $i] getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] in $sync_outputs} { set found 1 }
    lappend behind [$iterm getNet]
  }
}
if {!$found} {
  utl::error FLW 925 "[$reset_root getName] does not lead back to the core reset synchronizer"
}
set reset_loads {}
foreach net [spare_buffer_tree $reset_root] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [spare_center [$iterm getInst]] x y
    lappend reset_loads [list $x $y $net]
  }
}
utl::report "Core reset for spares: [$reset_root getName], [llength $reset_loads] loads"

# ----------------------------------------------------------------------------
# Chain neighbours
# ----------------------------------------------------------------------------
# A spare flop goes into the chain just ahead of a nearby core flop. Flops
# whose scan input is their data input (the second stage of a synchronizer)
# and held nets are passed over, so a synchronizer's first stage still feeds
# only its second.
set neighbours {}
foreach entry $core_flops {
  set inst [lindex $entry 2]
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net eq "NULL" || [$scan_net isDoNotTouch]} continue
  if {[[$inst findITerm SCE] getNet] eq "NULL"} continue
  if {[[$inst findITerm D] getNet] eq $scan_net} continue
  lappend neighbours $entry
}
if {![llength $neighbours]} {
  utl::error FLW 923 "no stitched core_clk scan flop to join the spares to"
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($grid_limit * $dbu)))}]
set rows    [expr {int(ceil($core_height / ($grid_limit * $dbu)))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set sample  [expr {round(10.0 * $dbu)}]

set bins [dict create]
foreach flop $flops {
  lassign $flop x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
  set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
  dict lappend bins $column,$row $flop
}

# Each grid cell with room gets one cluster, at the free point nearest the
# centre of its flops, or of its free area where it holds none.
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $pitch_x}]
    set y0 [expr {[$core yMin] + $row * $pitch_y}]
    set free {}
    for {set x [expr {$x0 + $sample / 2}]} {$x < $x0 + $pitch_x} {incr x $sample} {
      for {set y [expr {$y0 + $sample / 2}]} {$y < $y0 + $pitch_y} {incr y $sample} {
        if {[spare_is_free $x $y $core $avoid $margin]} { lappend free [list $x $y] }
      }
    }
    if {[llength $free] < 6} continue
    set points $free
    if {[dict exists $bins $column,$row]} { set points [dict get $bins $column,$row] }
    set mean_x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set mean_y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend sites [lrange [spare_nearest $mean_x $mean_y $free] 0 1]
  }
}
set grid_sites [llength $sites]

# Flops left over the reach get a cluster at their own place.
set reach [expr {$reach_limit * $dbu}]
set gaps  {}
foreach flop $flops {
  lassign $flop x y
  set nearest [spare_nearest $x $y $sites]
  set distance [expr {hypot([lindex $nearest 0] - $x, [lindex $nearest 1] - $y)}]
  if {$distance > $reach} { lappend gaps [list $distance $x $y] }
}
while {[llength $gaps]} {
  set gaps [lsort -real -decreasing -index 0 $gaps]
  lassign [lindex $gaps 0] distance x y
  lappend sites [list $x $y]
  set gaps [lmap gap $gaps {
    lassign $gap distance gx gy
    set distance [expr {min($distance, hypot($gx - $x, $gy - $y))}]
    expr {$distance > $reach ? [list $distance $gx $gy] : [continue]}
  }]
}
utl::report "Spare clusters: $grid_sites on a ${columns} x ${rows} grid of\
  [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um,\
  [expr {[llength $sites] - $grid_sites}] more for reach"

# ----------------------------------------------------------------------------
# Cluster size
# ----------------------------------------------------------------------------
proc spare_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [spare_area $master]}] }
}
set set_area [spare_area [$db findMaster $tie_master]]
foreach {kind name count} $kinds {
  set set_area [expr {$set_area + $count * [spare_area [$db findMaster $name]]}]
}
# spares / (cells + spares) >= share
set needed [expr {$area_share * $cell_area / (1.0 - $area_share)}]
set extra  [expr {max(0, int(ceil($needed / $set_area)) - [llength $sites])}]

# Every cluster holds one set, and the sets beyond that go to the clusters
# nearest the sequencer and the Gram rounding, where the B1 changes land.
set centres {}
foreach {label pattern} {sequencer {^u_sequencer[./]} rounding {^u_engine[./]u_gram/}} {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $pattern $name] && ![regexp {g_lane} $name]} { lappend points [spare_center $inst] }
  }
  if {![llength $points]} {
    utl::warn FLW 924 "no cell matches $pattern"
    continue
  }
  set mean_x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set mean_y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend centres [list $label $mean_x $mean_y]
}
set ranked {}
foreach site $sites {
  lassign $site x y
  set distance inf
  foreach centre $centres {
    lassign $centre label cx cy
    set distance [expr {min($distance, hypot($cx - $x, $cy - $y))}]
  }
  lappend ranked [list $distance $site]
}
set sets_of [dict create]
foreach site $sites { dict set sets_of $site 1 }
set ranked [lsort -real -index 0 $ranked]
for {set i 0} {$i < $extra} {incr i} {
  set site [lindex $ranked [expr {$i % [llength $ranked]} ] 1]
  dict incr sets_of $site
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set step_y   [[$db findMaster $tie_master] getHeight]
set row_span [expr {round(24.0 * $dbu)}]
set spare_area_total 0.0
set spare_flops 0

foreach site $sites {
  lassign $site cx cy
  set tag "spare_[expr {round(double($cx) / $dbu)}]_[expr {round(double($cy) / $dbu)}]"

  # tie
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${tag}_tie0]
  set spare_area_total [expr {$spare_area_total + [spare_area [$tie getMaster]]}]
  set tie_net [odb::dbNet_create $block ${tag}_tie0_lo]
  [$tie findITerm LO] connect $tie_net
  set members [list $tie]

  # clock, reset and chain from the nearest core flop
  lassign [spare_nearest $cx $cy $neighbours] nx ny neighbour
  set clock_net [[$neighbour findITerm CLK] getNet]
  set enable_net [[$neighbour findITerm SCE] getNet]
  set reset_net [lindex [spare_nearest $cx $cy $reset_loads] 2]
  set chain_net [[$neighbour findITerm SCD] getNet]

  set copies [dict get $sets_of $site]
  foreach {kind name count} $kinds {
    set master [$db findMaster $name]
    for {set n 0} {$n < $count * $copies} {incr n} {
      set inst [odb::dbInst_create $block $master ${tag}_${kind}${n}]
      lappend members $inst
      set spare_area_total [expr {$spare_area_total + [spare_area $master]}]
      if {$kind eq "dff"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $chain_net
        set chain_net [odb::dbNet_create $block ${tag}_${kind}${n}_q]
        [$inst findITerm Q] connect $chain_net
        incr spare_flops
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $inst setDoNotTouch 1
    }
  }
  [$neighbour findITerm SCD] connect $chain_net
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  # Cells go in rows around the site, and detailed placement legalizes them.
  set x [expr {$cx - $row_span / 2}]
  set y [expr {$cy - $step_y}]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $cx + $row_span / 2} {
      set x [expr {$cx - $row_span / 2}]
      incr y $step_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# The supply rules skip cells marked dont_touch, so the mark is lifted while
# the new cells are joined to the grid.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set share [expr {100.0 * $spare_area_total / ($cell_area + $spare_area_total)}]
utl::report "Spare cells: [llength $sites] clusters, $extra with an extra set, $spare_flops flops,\
  [format %.0f [expr {$spare_area_total / $dbu / $dbu}]] um^2, [format %.2f $share]% of the cell area"

# ----------------------------------------------------------------------------
# Reach and the B1 sites
# ----------------------------------------------------------------------------
set worst 0.0
foreach flop $flops {
  lassign $flop x y
  set nearest [spare_nearest $x $y $sites]
  set worst [expr {max($worst, hypot([lindex $nearest 0] - $x, [lindex $nearest 1] - $y))}]
}
utl::report "Farthest flop from a spare cluster: [format %.1f [expr {$worst / $dbu}]] um"

foreach centre $centres {
  lassign $centre label mean_x mean_y
  lassign [spare_nearest $mean_x $mean_y $sites] sx sy
  utl::report "Nearest cluster to the $label: spare_[expr {round(double($sx) / $dbu)}]_[expr {round(double($sy) / $dbu)}],\
    [format %.1f [expr {hypot($sx - $mean_x, $sy - $mean_y) / $dbu}]] um from its centre,\
    [dict get $sets_of [list $sx $sy]] sets"
}

spare_write_map $block $map_path
