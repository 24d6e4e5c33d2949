# ----------------------------------------------------------------------------
# pin_drivers.tcl  Moves SRAM pin drivers and their flops to the pins
# ----------------------------------------------------------------------------

# Global placement leaves the held inverter pairs wherever their flop pulls
# them. Each clkinv_8 is moved out from its pin by the halo and a little, the
# clkinv_4 and the wrapper flop behind it, and detailed placement legalizes
# them there, within about 15 um of the pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {round(2.5 * $dbu)}]
set clear [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]

proc put_near {inst x y} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set mbox [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]

    # outward direction from the nearest macro edge
    set gaps [list \
      [list [expr {$px - [$mbox xMin]}] -1 0] [list [expr {[$mbox xMax] - $px}] 1 0] \
      [list [expr {$py - [$mbox yMin]}] 0 -1] [list [expr {[$mbox yMax] - $py}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap dx dy
    set x [expr {$dx < 0 ? [$mbox xMin] : $dx > 0 ? [$mbox xMax] : $px}]
    set y [expr {$dy < 0 ? [$mbox yMin] : $dy > 0 ? [$mbox yMax] : $py}]

    set second [[$iterm getNet] getFirstOutput]
    set first  [[[$second getInst] findITerm A] getNet]
    set first  [$first getFirstOutput]
    set flop   [[[$first getInst] findITerm A] getNet]
    set flop   [$flop getFirstOutput]

    set offset $clear
    foreach driver [list [$second getInst] [$first getInst] [$flop getInst]] {
      put_near $driver [expr {$x + $dx * $offset}] [expr {$y + $dy * $offset}]
      incr offset $step
    }
    incr moved
  }
}
utl::report "Moved $moved SRAM pin drivers to their pins"
