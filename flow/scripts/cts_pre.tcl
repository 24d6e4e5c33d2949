# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clocks off, gates to their registers, inverter trunks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_cells {}
source [file join [file dirname [info script]] cts_cells.tcl]
source $::env(SMG_SCRIPTS)/padding.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked ahead
# of the registers. Their clock pins are left open here and joined to the
# register tree in the post hook.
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
# Clock gates
# ----------------------------------------------------------------------------
# The placer leaves the register-file gates beside the axi_clk pin, up to
# 850 um from the registers they clock, and an sdlclkp_4 reaches 150 ps slew
# at 23 fF. Each gate moves to the centre of its registers, so that its own
# tree starts there and the shared axi_clk trunk carries the distance.
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue
  lassign [clock_site [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend gates $inst
}
utl::report "Clock gates moved to their registers: [llength $gates]"

# ----------------------------------------------------------------------------
# Trunks and taps
# ----------------------------------------------------------------------------
# Each clock port drives one clkbuf_16 beside its pin and then a clkinv_16
# chain, since an inverter stage covers 300 um in about 0.18 ns at the slow
# corner, two to three times faster per mm than any buffer. Every path
# has an even number of inverters. Each tap ends in a clkbuf_16, ahead of
# which the post hook adds delay to balance the taps.

# Centre of a set of instance terminals' cells
proc clock_centre {iterms} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}] $x0 $y0 $x1 $y1]
}

# A tap at (x y) fed by net: an inverter evens the count, then the clkbuf_16
# that drives the sinks.
proc clock_tap {net stages x y name sinks} {
  if {$stages % 2} {
    set net [clock_cell sky130_fd_sc_hd__clkinv_16 ${name}_even $x $y $net]
  }
  set tap [clock_cell sky130_fd_sc_hd__clkbuf_16 $name $x $y $net]
  foreach iterm $sinks { $iterm connect $tap }
  return $tap
}

# The port's own buffer and the chain to (x y); returns {net stages}.
proc clock_trunk {port x y name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  lassign [clock_site [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] pin_x pin_y
  set net [clock_cell sky130_fd_sc_hd__clkbuf_16 ${name}_input $pin_x $pin_y [$bterm getNet]]
  return [clock_wire $net $pin_x $pin_y $x $y $name]
}

set core_sinks {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend core_sinks $iterm }
}
lassign [clock_centre $core_sinks] root_x root_y
lassign [clock_trunk core_clk $root_x $root_y core_clk_trunk] root_net root_stages

# Binary tree over the core_clk registers: each level halves a node's
# registers at their median across the longer side of their box, so that
# the 16 taps below the fourth level each hold about the same number of
# registers in a compact region and their trees come out alike.
set nodes [list [list $root_net $root_stages $root_x $root_y $core_sinks]]
set tap_nets {}
for {set level 0} {$level < 4} {incr level} {
  set next {}
  set branch 0
  foreach node $nodes {
    lassign $node net stages nx ny sinks
    lassign [clock_centre $sinks] cx cy x0 y0 x1 y1
    set across [expr {$x1 - $x0 >= $y1 - $y0}]
    set keyed {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set coordinate [expr {$across ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      lappend keyed [list $coordinate $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
      if {![llength $part]} continue
      set part [lmap entry $part {lindex $entry 1}]
      lassign [clock_centre $part] cx cy
      lassign [clock_wire $net $nx $ny $cx $cy core_clk_h${level}_$branch] child child_stages
      lappend next [list $child [expr {$stages + $child_stages}] $cx $cy $part]
      incr branch
    }
  }
  set nodes $next
}
set k 0
foreach node $nodes {
  lassign $node net stages x y sinks
  lappend tap_nets [clock_tap $net $stages $x $y core_clk_tap$k $sinks]
  incr k
}
utl::report "core_clk: [llength $core_sinks] sinks on [llength $tap_nets] taps, trunk to\
  [format %.0f [expr {$root_x / double($dbu)}]] [format %.0f [expr {$root_y / double($dbu)}]] um"

# axi_clk: one tap for the gates and one for the registers it clocks directly
set gate_sinks {}
set register_sinks {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[regexp {__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
lassign [clock_centre [concat $gate_sinks $register_sinks]] root_x root_y
lassign [clock_trunk axi_clk $root_x $root_y axi_clk_trunk] root_net root_stages
set axi_nets {}
foreach {sinks name} [list $gate_sinks axi_clk_gate_tap $register_sinks axi_clk_register_tap] {
  if {![llength $sinks]} continue
  lassign [clock_centre $sinks] x y
  lassign [clock_wire $root_net $root_x $root_y $x $y ${name}_wire] net stages
  lappend axi_nets [clock_tap $net [expr {$root_stages + $stages}] $x $y $name $sinks]
}
foreach inst $::clock_cells { $inst setDoNotTouch 1 }
global_connect
utl::report "Clock cells placed: [llength $::clock_cells]"

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------
# Named roots keep the trunks from being buffered again, and a net behind a
# clock gate gets a tree only when it is named too.
set clock_nets [concat $tap_nets $axi_nets]
foreach gate $gates { lappend clock_nets [[$gate findITerm GCLK] getNet] }

# The characterization keeps only wire segments under 200 ps of slew at the
# slow corner, about 130 ps at the typical corner that sign-off reads. The
# builder stops splitting a region at the design's fanout limit (15 when
# none is set), so a limit of 12 holds while the tree is built and the post
# hook lifts it again. The nets that still exceed 200 ps at the slow corner, mostly branch nets
# with a dozen buffer inputs, are split in the post hook. Dummy loads are
# left out, since they only add to those nets.
configure_cts_characterization -max_slew 2.0e-10
set_max_fanout 12 [current_design]

set cts_args [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load]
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
