# ----------------------------------------------------------------------------
# eco_pin_fixes.tcl  Antenna diodes at the pins left over, SRAM input drivers
# ----------------------------------------------------------------------------
# Two edits of a later ECO round, made on the previous round's routed
# database before the repairs (eco.tcl, section 2).
#
# Antenna pins left over. The stock repair_antennas puts a diode beside a
# gate and routes again; on run P16k its second pass left two combiner nets
# over the ratio on met2 (u_engine.u_combiner/net10007 at _3233_/B, 1,614
# against 400), each a long met2 run round u_chan_bank1 joined to the gate
# below met3 with no diode on the net in the routed database. Each pin that
# check_antennas reports on the routed input gets a diode_2 of its own at
# the gate's cell; the legalizer puts it on the nearest free site and the
# net, whose pins then changed, is routed again whole.
#
# SRAM input pins. The flow reads the SRAMs' Liberty without their 0.04 ns
# input limit (flow/config.mk), so no repair sees it, and the pin drivers are
# held cells (floorplan_pre.tcl). Run P16k's sign-off read
# u_stage_mem/u_macro/addr1[5] at 0.04003 ns, its clkinv_16 about 9 um off
# the pin's row. With ECO_SRAM_PIN_SLEW set (ns), a held driver whose pin
# reads over it on the round's extraction moves to the point just outside
# the macro in front of its pin, and the legalizer places it. Tried at 0.039
# on run P16l's third round, it made the pin worse: the rows beside the macro
# were full, the legalizer gave the driver the site that the other moved
# driver had left, 16 um further from its first inverter, and the pin read
# 0.04215 ns. The step is therefore off unless the variable is set; the pin
# drivers' places belong to the floorplan (floorplan_pre.tcl).

set ::eco_diode_master sky130_fd_sc_hd__diode_2
if {![info exists ::eco_diode_count]} { set ::eco_diode_count 0 }
set ::eco_estimated 0

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Pins over an antenna ratio in a check_antennas report: a list of
# {net instance pin} entries. A line that the parser does not know stops it.
proc eco_antenna_report_pins {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  set net ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *(VIOLATED)* $line]} {
      if {$net eq "" || $pin eq ""} { utl::error FLW 970 "antenna report $file: a violation outside a net and pin: $line" }
      set slash [string last / $pin]
      lappend pins [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
      continue
    }
    if {[regexp {^\s*$|^\s+Layer:|^\s+Partial area ratio:|^\s+Cumulative area ratio:|^\s+Required ratio:} $line]} continue
    utl::error FLW 970 "antenna report $file: unparsed line: $line"
  }
  return [lsort -unique $pins]
}

# Gives every pin of the report (check_antennas on the routed database) a
# diode of its own. Returns the number of diodes added.
proc eco_antenna_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_diode_master]
  if {$master eq "NULL"} { utl::error FLW 971 "no master $::eco_diode_master" }
  set added 0
  foreach entry [eco_antenna_report_pins $report] {
    lassign $entry net_name inst_name pin_name
    set net [eco_find_net $net_name]
    set inst [eco_find_inst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} { utl::error FLW 972 "antenna report names $net_name at $inst_name/$pin_name, which the database lacks" }
    if {[$net isDoNotTouch]} {
      utl::warn FLW 973 "antenna pin $inst_name/$pin_name on held net $net_name: no diode"
      continue
    }
    set name [eco_new_name eco_antenna_diode ::eco_diode_count]
    set diode [odb::dbInst_create $block $master $name]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    utl::report "Antenna pin $inst_name/$pin_name on $net_name: diode $name"
    incr added
  }
  return $added
}

# Moves each held SRAM input driver whose pin reads over the limit to the
# front of its pin (with move 0, only counts them). Returns the number.
proc eco_sram_pin_drivers {limit {move 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {![$cell isDoNotTouch] || [[$cell getMaster] isBlock]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 974 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      if {!$move} { incr moved; continue }
      set master [$cell getMaster]
      lassign [eco_point_outside $inst $iterm [expr {2 * $dbu}]] x y
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
      utl::report [format "SRAM pin %s/%s at %.5f ns: driver %s moved to its front" \
        [$inst getName] [[$iterm getMTerm] getName] $slew [$cell getName]]
      incr moved
    }
  }
  return $moved
}

# SRAM input pins over the limit, by exchange. Two held drivers of one
# master trade places, which needs no legalization and moves no other cell.
# For each pin over the limit on the round's extraction, every held driver
# of the same master within ECO_SRAM_SWAP_REACH um (60 unless set) that
# drives another input of the same macro is tried in its place: each trial
# is timed on placement estimates, and the pins' extracted slews are
# predicted as the extracted value plus the estimate's change. The exchange
# that brings the pin lowest is made if that is under the limit and leaves
# the other pin under the limit too. Tried by hand on run P16m's database:
# exchanging u_stage_mem's addr1[5] and addr1[3] drivers lowered the
# addr1[5] estimate by 3.4 ps and raised addr1[3]'s by 0.06 ps. The
# estimates replace the extracted parasitics, so they are read again after.
# Returns the number of exchanges.
proc eco_sram_pin_slew {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 974 "no timing pin for $pin_name" }
  return [get_property $pin slew_max]
}

# The orientation is set before the location: set after it, a flip moves
# the cell by its height, so that a trial and its undoing left both cells a
# row off (seen on run P16n, whose legalizer then moved u_chan_bank3's
# addr0[0] driver four rows from its pin).
proc eco_swap_places {a b} {
  set la [$a getLocation]; set oa [$a getOrient]
  set lb [$b getLocation]; set ob [$b getOrient]
  $a setOrient $ob; $a setLocation {*}$lb
  $b setOrient $oa; $b setLocation {*}$la
}

proc eco_sram_driver_swaps {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {([info exists ::env(ECO_SRAM_SWAP_REACH)] && $::env(ECO_SRAM_SWAP_REACH) ne "" ? $::env(ECO_SRAM_SWAP_REACH) : 60) * $dbu}]
  # held drivers of macro inputs: pin name -> driver instance, per macro
  set drivers {}
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {![$cell isDoNotTouch] || [[$cell getMaster] isBlock]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [eco_sram_pin_slew $name]
      dict set drivers $name [list [$inst getName] $cell $slew]
      if {$slew > $limit} { lappend over $name }
    }
  }
  utl::report "SRAM input pins with held drivers: [dict size $drivers], over $limit ns: [llength $over]"
  if {![llength $over]} { return 0 }
  set swaps 0
  foreach name $over {
    lassign [dict get $drivers $name] macro cell extracted
    lassign [$cell getLocation] x y
    set candidates {}
    dict for {other entry} $drivers {
      lassign $entry other_macro other_cell other_extracted
      if {$other eq $name || $other_macro ne $macro} continue
      if {[$other_cell getMaster] ne [$cell getMaster]} continue
      lassign [$other_cell getLocation] ox oy
      if {abs($ox - $x) + abs($oy - $y) > $reach} continue
      lappend candidates $other
    }
    if {![llength $candidates]} {
      utl::report "SRAM pin $name at [format %.5f $extracted] ns: no held driver of its master within reach"
      continue
    }
    estimate_parasitics -placement
    set ::eco_estimated 1
    set base_pin [eco_sram_pin_slew $name]
    set best ""
    set best_slew $extracted
    foreach other $candidates {
      lassign [dict get $drivers $other] - other_cell other_extracted
      set base_other [eco_sram_pin_slew $other]
      eco_swap_places $cell $other_cell
      estimate_parasitics -placement
      set pin_slew [expr {$extracted + [eco_sram_pin_slew $name] - $base_pin}]
      set other_slew [expr {$other_extracted + [eco_sram_pin_slew $other] - $base_other}]
      eco_swap_places $cell $other_cell
      utl::report [format "  exchange %s with %s: predicted %.5f and %.5f ns" $name $other $pin_slew $other_slew]
      if {$pin_slew < $best_slew && $other_slew <= $limit} {
        set best $other
        set best_slew $pin_slew
        set best_other $other_slew
      }
    }
    if {$best eq "" || $best_slew > $limit} {
      utl::report "SRAM pin $name at [format %.5f $extracted] ns: no exchange brings it under $limit ns"
      continue
    }
    lassign [dict get $drivers $best] - other_cell -
    eco_swap_places $cell $other_cell
    # both pins' entries now hold the predicted slews
    dict set drivers $name [list $macro $cell $best_slew]
    dict set drivers $best [list $macro $other_cell $best_other]
    utl::report [format "SRAM pin %s at %.5f ns: driver exchanged with that of %s, predicted %.5f and %.5f ns" \
      $name $extracted $best $best_slew $best_other]
    incr swaps
  }
  return $swaps
}

# SRAM input pins over the limit, by placing the pair at the pin. The move
# and the exchange above leave the held drivers where the legalizer finds
# room, and in the full rows beside the macros that was 20 to 30 um of wire
# away. Here, for each pin over ECO_SRAM_PLACE_SLEW on the round's
# extraction, the clkinv_16 takes the nearest legal site in front of the pin
# and the inv_16 the nearest one beside it, both held FIRM through the
# legalization, and the free cells on those sites are left for the legalizer
# to move. Held cells, taps, tie cells with their padding and the macros are
# never displaced. Returns the number of pins whose pair was placed.
proc eco_box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Cells within window of a point: lists of {inst box held}
proc eco_cells_near {x y window skip} {
  set block [ord::get_db_block]
  set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set cells {}
  set area [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  foreach inst [$block getInsts] {
    if {$inst in $skip} continue
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![eco_box_overlaps $box $area]} continue
    set master [$inst getMaster]
    set held [expr {[$inst isDoNotTouch] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
                    || [$master getType] ne "CORE"}]
    if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
      set held 1
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - $site}] $y0 [expr {$x1 + $site}] $y1]
    }
    lappend cells [list $inst $box $held]
  }
  return $cells
}

# The cheapest legal site for master near a point: {cost row x y box}, or
# an empty list. Sites are tried in rows whose centre lies within reach of
# the point in y, at every site whose cell comes within reach in x. The cost
# is the cell's distance from the point plus a quarter of the width of free
# cells that it displaces.
proc eco_site_near {master x y reach cells taken} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
    if {abs($ry - $y) > $reach} continue
    set step [$row getSpacing]
    set first [expr {[$rbox xMin] + max(0, ($x - $reach - $width - [$rbox xMin]) / $step) * $step}]
    for {set sx $first} {$sx + $width <= [$rbox xMax] && $sx <= $x + $reach} {incr sx $step} {
      set box [list $sx [$rbox yMin] [expr {$sx + $width}] [$rbox yMax]]
      set displaced 0
      set legal 1
      foreach cell [concat $cells $taken] {
        lassign $cell - cbox held
        if {![eco_box_overlaps $box $cbox]} continue
        if {$held} { set legal 0; break }
        incr displaced [expr {min([lindex $box 2], [lindex $cbox 2]) - max([lindex $box 0], [lindex $cbox 0])}]
      }
      if {!$legal} continue
      set cost [expr {max(0, $sx - $x, $x - $sx - $width) + abs($ry - $y) + $displaced / 4}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row $sx [$rbox yMin] $box] }
    }
  }
  return $best
}

proc eco_place_at {inst row x y} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set ::eco_placed_drivers {}
set ::eco_free_cells {}
proc eco_sram_driver_place {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {8 * $dbu}]
  set placed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set second [$driver getInst]
      if {![$second isDoNotTouch] || [[$second getMaster] isBlock]} continue
      set name "[$macro getName]/[[$iterm getMTerm] getName]"
      set slew [eco_sram_pin_slew $name]
      if {$slew <= $limit} continue
      set feed [[$second findITerm A] getNet]
      set first [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
      if {$first eq "NULL" || ![[$first getInst] isDoNotTouch] || [llength [$feed getITerms]] != 2} {
        utl::warn FLW 975 "SRAM pin $name at [format %.5f $slew] ns: its driver [$second getName] has no held first stage of its own"
        continue
      }
      set first [$first getInst]

      # second stage in front of the pin
      lassign [eco_point_outside $macro $iterm [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]] px py
      set cells [eco_cells_near $px $py [expr {40 * $dbu}] [list $second $first]]
      set spot [eco_site_near [$second getMaster] $px $py $reach $cells {}]
      if {$spot eq {}} {
        utl::report "SRAM pin $name at [format %.5f $slew] ns: no legal site for its driver within 8 um"
        continue
      }
      lassign $spot - row x y box
      set taken [list [list $second $box 1]]

      # first stage beside it
      lassign $box x0 y0 x1 y1
      set near [eco_site_near [$first getMaster] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        [expr {2 * $reach}] $cells $taken]
      if {$near eq {}} {
        utl::report "SRAM pin $name at [format %.5f $slew] ns: no legal site for its first stage within 16 um"
        continue
      }
      lassign $near - first_row fx fy first_box
      lappend taken [list $first $first_box 1]

      foreach cell $cells {
        lassign $cell inst cbox held
        if {$held} continue
        if {[eco_box_overlaps $cbox $box] || [eco_box_overlaps $cbox $first_box]} {
          dict set ::eco_free_cells [$inst getName] 1
        }
      }
      lassign [$second getLocation] old_x old_y
      eco_place_at $second $row $x $y
      eco_place_at $first $first_row $fx $fy
      lappend ::eco_placed_drivers $second $first
      utl::report [format "SRAM pin %s at %.5f ns: %s from (%.2f, %.2f) to (%.2f, %.2f), %s to (%.2f, %.2f); cells to move: %d" \
        $name $slew [$second getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$first getName] \
        [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] [dict size $::eco_free_cells]]
      incr placed
    }
  }
  return $placed
}
