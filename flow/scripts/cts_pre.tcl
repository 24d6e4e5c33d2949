# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clocks off the tree, placed core_clk trunk
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked ahead
# of the registers. Their clock pins are left open here and joined to the
# register tree's leaves in the post hook.
set released {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    lappend released "[$inst getName]/$name"
  }
}
utl::report "SRAM clock pins taken off the clock: [llength $released]"

# ----------------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------------
# Buffers about every 400 um lead from the south pin up and across to the
# centre of the core_clk registers, and the tree is built below the last one.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_step   [expr {400.0 * $dbu}]

set port [$block findBTerm core_clk]
set root [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend sinks $iterm
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {round($sum_x / [llength $sinks])}]
set centre_y [expr {round($sum_y / [llength $sinks])}]

set core [$block getCoreArea]
set start_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set start_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]

# Points up from the pin, then across to the centre
set points {}
set rise [expr {abs($centre_y - $start_y)}]
set run  [expr {abs($centre_x - $start_x)}]
set count [expr {max(1, int(ceil(($rise + $run) / $trunk_step)))}]
for {set k 0} {$k <= $count} {incr k} {
  set along [expr {($rise + $run) * $k / $count}]
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($along - $rise)}]
    set y $centre_y
  }
  lappend points [list [expr {round($x)}] [expr {round($y)}]]
}

# A point inside a macro or blockage moves out past the nearest edge.
set clear [expr {round(20.0 * $dbu)}]
set avoid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placed {}
foreach point $points {
  lassign $point x y
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach box $avoid {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 - $clear || $x > $x1 + $clear || $y < $y0 - $clear || $y > $y1 + $clear} continue
      set moves [list \
        [list [expr {$x - $x0 + $clear}] [expr {$x0 - $clear}] $y] \
        [list [expr {$x1 + $clear - $x}] [expr {$x1 + $clear}] $y] \
        [list [expr {$y - $y0 + $clear}] $x [expr {$y0 - $clear}]] \
        [list [expr {$y1 + $clear - $y}] $x [expr {$y1 + $clear}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$core xMin] + $clear), [$core xMax] - $clear)}]
  set y [expr {min(max($y, [$core yMin] + $clear), [$core yMax] - $clear)}]
  lappend placed [list $x $y]
}

set previous $root
set k 0
foreach point $placed {
  lassign $point x y
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk$k]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block core_clk_trunk${k}_x]
  $previous setSigType CLOCK
  [$buffer findITerm X] connect $previous
  incr k
}
foreach iterm $sinks {
  $iterm connect $previous
}
set tap $previous
global_connect
utl::report "core_clk trunk: $k buffers from ([expr {$pin_x / $dbu}], [expr {$pin_y / $dbu}]) to\
  ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um, [llength $sinks] sinks on [$tap getName]"

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------
# Named roots keep the trunk from being buffered again. A net behind a clock
# gate gets a tree only when it is named too, so every clock net found below
# the tap and the axi_clk port is listed.
set clock_nets [list $tap [[$block findBTerm axi_clk] getNet]]
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
  foreach iterm [[lindex $clock_nets $i] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_} $master]} {
      set out [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
    } else {
      continue
    }
    if {$out ne "NULL" && [lsearch -exact $clock_nets $out] < 0} { lappend clock_nets $out }
  }
}

set cts_args [list -sink_clustering_enable -repair_clock_nets]
foreach {name flag} {
  CTS_BUF_DISTANCE     -distance_between_buffers
  CTS_CLUSTER_SIZE     -sink_clustering_size
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_LIST         -buf_list
  CTS_LIB_NAME         -library
} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend cts_args $flag $::env($name) }
}
# The tree builder splits the names at spaces and looks them up as the
# database spells them, escapes included, so they go as one plain string.
lappend cts_args -clk_nets [join [lmap net $clock_nets {$net getName}] " "]
set ::env(CTS_ARGS) $cts_args
utl::report "Tree roots: [llength $clock_nets] clock nets"
