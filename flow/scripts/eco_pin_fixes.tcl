# ----------------------------------------------------------------------------
# eco_pin_fixes.tcl  Antenna diodes at the pins left over, SRAM input drivers
# ----------------------------------------------------------------------------
# Edits of a later ECO round, made on the previous round's routed database
# before the repairs (eco.tcl, section 2).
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
# held cells (floorplan_pre.tcl). Three edits are here. The move
# (ECO_SRAM_PIN_SLEW) sends a driver to the front of its pin and leaves its
# site to the legalizer; on run P16l the rows beside the macro were full, the
# driver took a site 16 um further from its first inverter, and the pin went
# from 0.04003 to 0.04215 ns. The exchange (ECO_SRAM_SWAP_SLEW) trades the
# places of two held drivers; on runs P16n and P16o the partner pin ended
# over the limit. Both are off unless their variables are set. The placement
# of the pair (ECO_SRAM_PLACE_SLEW, on by default) is the one that serves.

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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach pair [eco_sram_pairs] {
    lassign $pair name macro iterm cell
    set slew [eco_sram_pin_slew $name]
    if {$slew <= $limit} continue
    if {!$move} { incr moved; continue }
    set master [$cell getMaster]
    lassign [eco_point_outside $macro $iterm [expr {2 * $dbu}]] x y
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    utl::report [format "SRAM pin %s at %.5f ns: driver %s moved to its front" $name $slew [$cell getName]]
    incr moved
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
  foreach pair [eco_sram_pairs] {
    lassign $pair name macro - cell
    set slew [eco_sram_pin_slew $name]
    dict set drivers $name [list [$macro getName] $cell $slew]
    if {$slew > $limit} { lappend over $name }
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

# ----------------------------------------------------------------------------
# SRAM driver pairs at their pins
# ----------------------------------------------------------------------------
# The move and the exchange above leave the held drivers where the legalizer
# finds room, and in the full rows beside the macros that was 20 to 30 um of
# wire away. For each pin over ECO_SRAM_PLACE_SLEW on the round's
# extraction, the clkinv_16 takes the legal site whose centre lies nearest
# the point just outside the halo in front of the pin, and the inv_16 the
# one nearest the clkinv_16. The pair moves only when that shortens it by
# 1 um or more. Held cells, taps, diodes, tie cells with their padding, the
# macros and the pairs' wrapper flops are never displaced. The pair is held
# FIRM while the displaced cells are legalized, at once and before the
# round's repairs, so that the repairs time them where they end.
proc eco_box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc eco_box_centre_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
}

proc eco_inst_box {inst} {
  set bbox [$inst getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# Cells within window of a point: lists of {inst box held}
proc eco_cells_near {x y window skip held_extra} {
  set block [ord::get_db_block]
  set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set cells {}
  set area [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  foreach inst [$block getInsts] {
    if {$inst in $skip} continue
    set box [eco_inst_box $inst]
    if {![eco_box_overlaps $box $area]} continue
    set master [$inst getMaster]
    set held [expr {[$inst isDoNotTouch] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
                    || [$master getType] ne "CORE" || [dict exists $held_extra [$inst getName]]}]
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
# the point in y, at every site whose centre lies within reach in x. The
# cost is the distance of the cell's centre from the point plus a quarter
# of the width of the free cells that it displaces.
proc eco_site_near {master x y reach cells taken} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
    if {abs($ry - $y) > $reach} continue
    set step [$row getSpacing]
    set first [expr {[$rbox xMin] + max(0, ($x - $reach - $width / 2 - [$rbox xMin]) / $step) * $step}]
    for {set sx $first} {$sx + $width <= [$rbox xMax] && $sx + $width / 2 <= $x + $reach} {incr sx $step} {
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
      set cost [expr {[eco_box_centre_distance $box $x $y] + $displaced / 4}]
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

# Held SRAM input pairs: {pin macro iterm second first flop} each. A pin
# whose net or first stage is not the pair's own is reported and left out.
proc eco_sram_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set second [$driver getInst]
      if {![$second isDoNotTouch] || [[$second getMaster] isBlock]} continue
      set name "[$macro getName]/[[$iterm getMTerm] getName]"
      set feed [[$second findITerm A] getNet]
      set first [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
      if {[llength [$net getITerms]] != 2 || $first eq "NULL" || ![[$first getInst] isDoNotTouch]
          || [llength [$feed getITerms]] != 2} {
        utl::warn FLW 975 "SRAM pin $name: its held driver [$second getName] is not a pair of its own, left out"
        continue
      }
      set first [$first getInst]
      set input [[$first findITerm A] getNet]
      set flop [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
      set flop [expr {$flop eq "NULL" ? "NULL" : [$flop getInst]}]
      lappend pairs [list $name $macro $iterm $second $first $flop]
    }
  }
  return $pairs
}

set ::eco_placed_drivers {}
set ::eco_pair_cells {}
set ::eco_free_cells {}

# Places the pairs of pins over limit; with move 0 only counts the pins
# whose pair would move. Returns the number of pins.
proc eco_sram_driver_place {limit {move 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {8 * $dbu}]
  set pairs [eco_sram_pairs]
  set flops {}
  foreach pair $pairs {
    set flop [lindex $pair 5]
    if {$flop ne "NULL"} { dict set flops [$flop getName] 1 }
  }
  set placed 0
  foreach pair $pairs {
    lassign $pair name macro iterm second first flop
    set slew [eco_sram_pin_slew $name]
    if {$slew <= $limit} continue

    # second stage in front of the pin
    lassign [eco_point_outside $macro $iterm [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]] px py
    set cells [eco_cells_near $px $py [expr {40 * $dbu}] [list $second $first] $flops]
    set spot [eco_site_near [$second getMaster] $px $py $reach $cells {}]
    if {$spot eq {}} {
      utl::report "SRAM pin $name at [format %.5f $slew] ns: no legal site for its driver within 8 um"
      continue
    }
    lassign $spot cost row x y box
    set taken [list [list $second $box 1]]

    # first stage beside it
    lassign $box x0 y0 x1 y1
    set sx [expr {($x0 + $x1) / 2}]
    set sy [expr {($y0 + $y1) / 2}]
    set near [eco_site_near [$first getMaster] $sx $sy [expr {2 * $reach}] $cells $taken]
    if {$near eq {}} {
      utl::report "SRAM pin $name at [format %.5f $slew] ns: no legal site for its first stage within 16 um"
      continue
    }
    lassign $near - first_row fx fy first_box

    # only where the pair gets shorter
    set present_box [eco_inst_box $second]
    lassign $present_box p0 q0 p1 q1
    set present [expr {[eco_box_centre_distance $present_box $px $py]
                       + [eco_box_centre_distance [eco_inst_box $first] [expr {($p0 + $p1) / 2}] [expr {($q0 + $q1) / 2}]]}]
    set proposed [expr {[eco_box_centre_distance $box $px $py] + [eco_box_centre_distance $first_box $sx $sy]}]
    if {$proposed > $present - $dbu} {
      utl::report [format "SRAM pin %s at %.5f ns: its pair is as short where it is (%.2f against %.2f um)" \
        $name $slew [expr {double($present) / $dbu}] [expr {double($proposed) / $dbu}]]
      continue
    }
    incr placed
    if {!$move} continue

    foreach cell $cells {
      lassign $cell inst cbox held
      if {$held} continue
      if {[eco_box_overlaps $cbox $box] || [eco_box_overlaps $cbox $first_box]} {
        dict set ::eco_free_cells [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
      }
    }
    lassign [$second getLocation] old_x old_y
    eco_place_at $second $row $x $y
    eco_place_at $first $first_row $fx $fy
    lappend ::eco_placed_drivers $second $first
    utl::report [format "SRAM pin %s at %.5f ns: %s from (%.2f, %.2f) to (%.2f, %.2f), %s to (%.2f, %.2f); pair %.2f um, was %.2f um; cells to move: %d" \
      $name $slew [$second getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$first getName] \
      [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] \
      [expr {double($proposed) / $dbu}] [expr {double($present) / $dbu}] [dict size $::eco_free_cells]]
  }
  return $placed
}

# Legalizes the cells that the pairs displaced, every other placed cell
# locked, and reports how far each moved.
proc eco_sram_pairs_legalize {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $::eco_placed_drivers]} { return }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::eco_free_cells [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  log_cmd detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $::eco_placed_drivers { $inst setPlacementStatus PLACED }
  dict for {name before} $::eco_free_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $before x0 y0
    lassign [$inst getLocation] x1 y1
    utl::report [format "Displaced by an SRAM driver pair: %s by %.2f um" $name [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
  }
  set ::eco_pair_cells [concat $::eco_pair_cells $::eco_placed_drivers]
  set ::eco_placed_drivers {}
}
