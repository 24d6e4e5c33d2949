# ----------------------------------------------------------------------------
# eco_guides.tcl  Guides of the ECO's changed nets
# ----------------------------------------------------------------------------
# The incremental global route leaves a few changed nets with guides that miss
# a pin or fall into two parts, and the detailed router then has to patch
# them. Such a net gets its pins' box, 5 um larger, on every routing layer as
# its guide; every other net keeps the global route's guides.
#
# This check did not cure the detailed router's stops on the ECOs of runs
# P15e and P16g (signal 6 in GuideProcessor::genGuides). Their cause was a
# probec_p_8 that the ECO's repairs had placed, a probe cell with its output
# on met5, above the top routing layer; each of the two databases holds one.
# The ECO now bars the platform's DONT_USE_CELLS (eco.tcl, eco_checks.tcl).

# Routing level of a guide's layer, or -1 below the routing layers
proc eco_guide_level {layer} {
  if {[$layer getType] ne "ROUTING"} { return -1 }
  return [$layer getRoutingLevel]
}

proc eco_boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc eco_rect_list {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Root of node i in the caller's array of parents
proc eco_find {arr i} {
  upvar 1 $arr parent
  while {$parent($i) != $i} { set i $parent($i) }
  return $i
}

# Returns 1 when the net's guides reach every pin and form one part: guides
# join where they overlap on one layer or on adjacent routing levels, and a
# pin joins every guide that overlaps its box.
proc eco_guides_connected {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [eco_guide_level [$guide getLayer]] [eco_rect_list [$guide getBox]]]
  }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [eco_rect_list [$iterm getBBox]] }
  foreach bterm [$net getBTerms] { lappend pins [eco_rect_list [$bterm getBBox]] }
  if {[llength $pins] < 2} { return 1 }
  if {![llength $guides]} { return 0 }
  set count [llength $guides]
  set nodes [expr {$count + [llength $pins]}]
  for {set i 0} {$i < $nodes} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $guides $i] li bi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $guides $j] lj bj
      if {abs($li - $lj) <= 1 && [eco_boxes_touch $bi $bj]} {
        set parent([eco_find parent $i]) [eco_find parent $j]
      }
    }
  }
  set k $count
  foreach pin $pins {
    set hit 0
    for {set i 0} {$i < $count} {incr i} {
      if {[eco_boxes_touch $pin [lindex $guides $i 1]]} {
        set parent([eco_find parent $k]) [eco_find parent $i]
        set hit 1
      }
    }
    if {!$hit} { return 0 }
    incr k
  }
  set root [eco_find parent $count]
  for {set k [expr {$count + 1}]} {$k < $nodes} {incr k} {
    if {[eco_find parent $k] != $root} { return 0 }
  }
  return 1
}

# Gives the net its pins' box, grown by margin (database units) and held to
# the die, on each of the routing layers as its guide.
proc eco_box_guides {net routing_layers margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set box {}
  set terms [concat [$net getITerms] [$net getBTerms]]
  foreach term $terms {
    set b [$term getBBox]
    set box [expr {$box eq {} ? [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] :
      [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
            [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]}]
  }
  if {$box eq {}} { return 0 }
  lassign $box x1 y1 x2 y2
  set rect [odb::new_Rect [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
                          [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]]
  foreach layer $routing_layers { odb::dbGuide_create $net $layer $layer $rect 0 }
  return 1
}

# The incremental route of repair_antennas marks the guides of a congested
# route, and the detailed router then refuses to start (DRT-0352 on run
# P16f's first antenna round). The overflow is the incremental global route's
# own, which the detailed router had already resolved on the same route's
# guides (0 violations after its eighth pass on P16f), so the marked guides are
# written again unmarked. Returns their count.
proc eco_unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { lappend marked $guide }
    }
    foreach guide $marked {
      set via [$guide getViaLayer]
      if {$via eq "NULL" || $via eq ""} { set via [$guide getLayer] }
      set copy [odb::dbGuide_create $net [$guide getLayer] $via [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}

# Length of a net's global-route guides (um): the longer side of each guide
# on a routing layer, summed. Guides per gcell or per segment both give about
# the wire length; a stack of vias adds about a gcell a layer.
proc eco_guide_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  foreach guide [$net getGuides] {
    if {[eco_guide_level [$guide getLayer]] < 0} continue
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return [expr {double($length) / $dbu}]
}

# Half perimeter of the net's pins' box (um)
proc eco_pin_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set b [$term getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
                    [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  if {$box eq {}} { return 0.0 }
  lassign $box x1 y1 x2 y2
  return [expr {double(($x2 - $x1) + ($y2 - $y1)) / $dbu}]
}

# A changed two-pin net that the incremental global route sent the long
# way: its guides are over twice its pins' span and 100 um longer. Run
# P16i's worst setup path ran through such a net (308 fF, design review row
# C21); the ECO's repairs had sized its driver for the short way. A net of
# more pins is left alone, since its tree can be longer than twice the span,
# and boxing 223 such nets beside the clock nets slowed run P16j's detailed
# routing to 4,301 violations after five passes.
#
# A net whose pins' box reaches over an SRAM goes round it, and its box
# would send the detailed router straight across the macro: three such nets
# of P16j's first round were routed on met2 over u_chan_bank1 and ended as
# shorts with its obstructions. Such a net keeps its guides.
proc eco_macro_boxes {} {
  if {![info exists ::eco_macro_box_list]} {
    set ::eco_macro_box_list {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set b [$inst getBBox]
      lappend ::eco_macro_box_list [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return $::eco_macro_box_list
}

proc eco_pins_over_macro {net} {
  set box {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set b [$term getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
                    [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  if {$box eq {}} { return 0 }
  foreach macro [eco_macro_boxes] {
    if {[eco_boxes_touch $box $macro]} { return 1 }
  }
  return 0
}

proc eco_guides_detoured {net} {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} { return 0 }
  if {[eco_pins_over_macro $net]} { return 0 }
  set span [eco_pin_span $net]
  set length [eco_guide_length $net]
  return [expr {$length > 2.0 * $span && $length > $span + 100.0}]
}

# Obstructions of the macros on routing layers, in die coordinates: a list
# per macro of its box and of {layer box} pairs. The SRAMs obstruct met1 and
# met2 over their whole outline and met3 and met4 in parts.
proc eco_macro_obstructions {} {
  if {[info exists ::eco_macro_obstruction_list]} { return $::eco_macro_obstruction_list }
  set ::eco_macro_obstruction_list {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] lx ly
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { utl::error FLW 969 "macro [$inst getName] in orientation $orient, which the guide check does not transform" }
    set shapes {}
    foreach obs [$master getObstructions] {
      set layer [$obs getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x1 [$obs xMin]; set y1 [$obs yMin]; set x2 [$obs xMax]; set y2 [$obs yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2 }
      if {$orient in {MX R180}} { lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2 }
      lappend shapes [list [$layer getName] [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]]]
    }
    set b [$inst getBBox]
    lappend ::eco_macro_obstruction_list [list [$inst getName] [eco_rect_list $b] $shapes]
  }
  return $::eco_macro_obstruction_list
}

# Guides of the net that the detailed router cannot follow: a guide on a
# layer of which one macro obstruction covers a square as wide as the guide
# (a whole gcell of a segment guide). Run P16k's second round sent
# u_engine.u_combiner/net9199 on met2 straight across u_chan_bank1, whose
# met2 obstruction covers the whole macro; the detailed router kept the
# short through 64 passes (design review row C33). Returns a list of
# "macro layer" entries, one per blocked guide.
proc eco_guides_obstructed {net} {
  set hits {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[eco_guide_level $layer] < 0} continue
    set name [$layer getName]
    set g [eco_rect_list [$guide getBox]]
    lassign $g gx1 gy1 gx2 gy2
    set side [expr {min($gx2 - $gx1, $gy2 - $gy1)}]
    foreach macro [eco_macro_obstructions] {
      lassign $macro macro_name macro_box shapes
      if {![eco_boxes_touch $g $macro_box]} continue
      foreach shape $shapes {
        lassign $shape shape_layer box
        if {$shape_layer ne $name} continue
        lassign $box ox1 oy1 ox2 oy2
        set dx [expr {min($gx2, $ox2) - max($gx1, $ox1)}]
        set dy [expr {min($gy2, $oy2) - max($gy1, $oy1)}]
        if {$dx >= $side && $dy >= $side && $side > 0} {
          lappend hits "$macro_name $name"
          break
        }
      }
    }
  }
  return [lsort -unique $hits]
}

# Standalone: openroad -exit eco_guides.tcl with ECO_GUIDES_ODB set checks
# the guides of every signal net of that database and stops (FLW-0968) on
# any that a macro obstructs.
if {[info exists ::env(ECO_GUIDES_ODB)]} {
  read_db $::env(ECO_GUIDES_ODB)
  set checked 0
  set blocked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr checked
    set hits [eco_guides_obstructed $net]
    if {[llength $hits]} { lappend blocked "[$net getName] ([join $hits {, }])" }
  }
  utl::report "Nets checked: $checked, with guides over a macro's obstruction: [llength $blocked]"
  if {[llength $blocked]} {
    utl::error FLW 968 "[llength $blocked] nets have guides that a macro obstructs: [join [lrange $blocked 0 4] {; }]"
  }
}
