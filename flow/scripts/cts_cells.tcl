# ----------------------------------------------------------------------------
# cts_cells.tcl  Placed clock cells shared by the clock-tree hooks
# ----------------------------------------------------------------------------

# Distances in database units. An inverter stage spans at most
# clock_stage_step of wire, and the stage that ends at a branch point, where
# two inverters load it, at most clock_branch_step. Both are the longest
# clkinv_16 stages whose far-end slew stays within 150 ps at ss_100C_1v60
# on met3 with the extraction's maximum RC (Pamba-SMG Specification,
# section 10.1); 350 um, which the placement estimate allows, reaches
# 154 ps there.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::clock_stage_step  [expr {round(300.0 * $dbu)}]
set ::clock_branch_step [expr {round(150.0 * $dbu)}]
set ::clock_clear       [expr {round(15.0 * $dbu)}]

# Macros and hard blockages, widened by the clearance
set ::clock_avoid {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::clock_avoid [list [expr {[$box xMin] - $::clock_clear}] [expr {[$box yMin] - $::clock_clear}] \
    [expr {[$box xMax] + $::clock_clear}] [expr {[$box yMax] + $::clock_clear}]]
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::clock_avoid [list [expr {[$box xMin] - $::clock_clear}] [expr {[$box yMin] - $::clock_clear}] \
    [expr {[$box xMax] + $::clock_clear}] [expr {[$box yMax] + $::clock_clear}]]
}

# A point inside a macro or blockage moves out past its nearest edge.
proc clock_site {x y} {
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach box $::clock_avoid {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$core xMin] + $::clock_clear), [$core xMax] - $::clock_clear)}]
  set y [expr {min(max($y, [$core yMin] + $::clock_clear), [$core yMax] - $::clock_clear)}]
  return [list $x $y]
}

# One placed clock cell driven by net; returns the net it drives.
proc clock_cell {master_name name x y net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [clock_site $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $net }
  }
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $out
    }
  }
  lappend ::clock_cells $inst
  return $out
}

# A clkinv_16 chain from (x0 y0) to (x1 y1), the first stage at the start,
# along the longer leg first. Returns {net stages}.
proc clock_wire {net x0 y0 x1 y1 name} {
  set run   [expr {abs($x1 - $x0)}]
  set rise  [expr {abs($y1 - $y0)}]
  set total [expr {$run + $rise}]
  set rest  [expr {max(0, $total - $::clock_branch_step)}]
  set count [expr {$rest > 0 ? int(ceil(double($rest) / $::clock_stage_step)) : 0}]
  set stages 0
  for {set k 0} {$k <= $count} {incr k} {
    set along [expr {$count ? $rest * $k / $count : 0}]
    if {$run >= $rise} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * min($along, $run)}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * max(0, $along - $run)}]
    } else {
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * min($along, $rise)}]
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * max(0, $along - $rise)}]
    }
    set net [clock_cell sky130_fd_sc_hd__clkinv_16 ${name}_$k [expr {round($x)}] [expr {round($y)}] $net]
    incr stages
  }
  return [list $net $stages]
}

# The driver's output net of a clock cell, or NULL
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
