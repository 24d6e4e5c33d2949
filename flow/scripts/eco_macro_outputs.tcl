# ----------------------------------------------------------------------------
# eco_macro_outputs.tcl  Buffers at SRAM output pins over their load limit
# ----------------------------------------------------------------------------
# The SRAMs' read data pins allow 27.6 fF in their Liberty, and neither the
# flow's repairs nor the ECO's took a net that a macro drives: runs P16 to
# P16i left u_resp_mem dout1[1] and u_weight_mem0 dout1[4] at 45 to 61 fF at
# every corner. Each such pin gets a buffer just outside the macro, in front
# of its pin, that takes over every load of the net, so that the pin drives
# the buffer's input and a few microns of wire. detailed_placement then puts
# the buffer on the nearest free site.

source $::env(SMG_SCRIPTS)/detour_buffers.tcl

# The buffer: a four-drive buffer, whose input (about 2.4 fF) and a short wire
# lie far below the pin's limit.
set ::eco_macro_output_master sky130_fd_sc_hd__buf_4

# Returns the point (dbu) just outside the macro's outline in front of the
# pin: the pin's centre moved across the nearest macro edge by the margin.
proc eco_point_outside {inst iterm margin} {
  set pin [$iterm getBBox]
  set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set distances [list \
    west  [expr {$cx - [$box xMin]}] east  [expr {[$box xMax] - $cx}] \
    south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
  set side west
  set best [dict get $distances west]
  dict for {name distance} $distances {
    if {$distance < $best} { set side $name; set best $distance }
  }
  switch $side {
    west  { return [list [expr {[$box xMin] - $margin}] $cy] }
    east  { return [list [expr {[$box xMax] + $margin}] $cy] }
    south { return [list $cx [expr {[$box yMin] - $margin}]] }
    north { return [list $cx [expr {[$box yMax] + $margin}]] }
  }
}

# Buffers every macro output pin over a capacitance or slew limit on the
# current parasitics. Returns the number of pins buffered.
proc eco_macro_output_buffers {report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set master [$db findMaster $::eco_macro_output_master]
  if {$master eq "NULL"} { utl::error FLW 960 "no master $::eco_macro_output_master" }
  set count 0
  foreach name [limit_violators $report] {
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    set held_loads [lmap term $loads {expr {[[$term getInst] isDoNotTouch] ? [$term getName] : [continue]}}]
    if {[llength $held_loads]} {
      utl::warn FLW 966 "macro output $name not buffered: held loads [join [lrange $held_loads 0 2] {, }]"
      continue
    }
    set base [eco_new_name eco_macro_buffer ::eco_macro_count]
    set out [odb::dbNet_create $block ${base}_out]
    set buffer [odb::dbInst_create $block $master $base]
    lassign [eco_point_outside $inst $iterm [expr {2 * $dbu}]] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach term $loads { $term connect $out }
    if {$held} { $net setDoNotTouch 1 }
    utl::report "Macro output $name: [llength $loads] loads moved to $base"
    incr count
  }
  return $count
}

if {![info exists ::eco_macro_count]} { set ::eco_macro_count 0 }
