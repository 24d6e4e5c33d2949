# ----------------------------------------------------------------------------
# pin_drivers.tcl  Moves SRAM pin drivers and their flops to the pins
# ----------------------------------------------------------------------------

# Global placement leaves the held inverter pairs wherever their flop pulls
# them. Each clkinv_8 is moved out from its pin by the halo and a little, the
# clkinv_4 and the wrapper flop behind it, and detailed placement legalizes
# them there, within about 15 um of the pin (run P3 left 30 of 344 at up to
# 17.4 um with all three cells on one line 2.5 um apart).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [expr {round(2.72 * $dbu)}]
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

    # Along a west or east edge the three cells sit end to end in the pin's
    # row. Along a south or north edge neighbouring pins are closer than a
    # clkinv_8 is wide, so each cell takes its own row, and the wide flop
    # goes two rows further out to keep it from pushing the inverters away.
    set drivers [list [$second getInst] [$first getInst] [$flop getInst]]
    if {$dx != 0} {
      set offset $clear
      foreach driver $drivers {
        set half [expr {[[$driver getMaster] getWidth] / 2}]
        put_near $driver [expr {$x + $dx * ($offset + $half)}] $y
        incr offset [expr {2 * $half}]
      }
    } else {
      set offset [expr {$clear + $row / 2}]
      foreach driver $drivers rows {0 1 4} {
        put_near $driver $x [expr {$y + $dy * ($offset + $rows * $row)}]
      }
    }
    incr moved
  }
}
utl::report "Moved $moved SRAM pin drivers to their pins"
