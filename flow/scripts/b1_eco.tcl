# ----------------------------------------------------------------------------
# b1_eco.tcl  Revision B1 by spare cells on the routed base
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set base    $::env(B1_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# The script runs twice. The first session edits the base database and
# splices the new wiring in; it starts the second (B1_STAGE = route), which
# routes the changed connections in a scratch copy read from DEF. With
# B1_STAGE = splice the first session takes the last routing session's wiring.
set stage [expr {[info exists ::env(B1_STAGE)] ? $::env(B1_STAGE) : "edit"}]
if {![info exists ::env(B1_HOLD_MARGIN)]} { set ::env(B1_HOLD_MARGIN) 40 }
if {![info exists ::env(B1_ROUTE_ARGS)]} { set ::env(B1_ROUTE_ARGS) "-droute_end_iter 64 -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1" }
if {![info exists ::env(B1_CLEAR)]} { set ::env(B1_CLEAR) 0.3 }
if {![info exists ::env(B1_CROWD_PENALTY)]} { set ::env(B1_CROWD_PENALTY) 25 }
if {![info exists ::env(B1_ANTENNA_AIM)]} { set ::env(B1_ANTENNA_AIM) 250 }
set b1_wires 0

# ----------------------------------------------------------------------------
# Wiring as elements
# ----------------------------------------------------------------------------
# A net's wiring is held as a list of elements, each one path of its own:
#   seg  LAYER X1 Y1 EXT1 X2 Y2 EXT2 RULE   (EXT -1 is the default half width)
#   via  NAME LAYER X Y                      (LAYER is the path's layer before it)
#   rect LAYER X Y DX1 DY1 DX2 DY2
proc b1_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  # The decoder gives no patch offsets to Tcl, so they are read from the raw
  # wire data, four operands after each RECT opcode (14).
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set rule ""
  set point {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set rule ""
      set point {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext -1
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {$point ne {}} {
        lassign $point px py pext
        lappend elements [list seg $layer $px $py $pext $x $y $ext $rule]
      }
      set point [list $x $y $ext]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      lassign $point x y
      lappend elements [list via [$via getName] $layer $x $y]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      set point [list $x $y -1]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      set patches [lassign $patches patch]
      lappend elements [list rect $layer $x $y {*}$patch]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      utl::error FLW 970 "net [$net getName] has a virtual wire"
    }
  }
  return $elements
}

proc b1_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
  if {$via eq "NULL"} { utl::error FLW 971 "no via $name" }
  return $via
}

proc b1_via_boxes {name} {
  if {![info exists ::b1_via_cache($name)]} {
    set boxes {}
    foreach box [[b1_via $name] getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::b1_via_cache($name) $boxes
  }
  return $::b1_via_cache($name)
}

proc b1_width {layer rule} {
  set tech [ord::get_db_tech]
  if {$rule ne ""} {
    return [[[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]] getWidth]
  }
  return [[$tech findLayer $layer] getWidth]
}

# Shapes of one element as {layer x1 y1 x2 y2}
proc b1_element_boxes {element} {
  switch [lindex $element 0] {
    seg {
      lassign $element kind layer x1 y1 e1 x2 y2 e2 rule
      set half [expr {[b1_width $layer $rule] / 2}]
      if {$e1 < 0} { set e1 $half }
      if {$e2 < 0} { set e2 $half }
      if {$y1 == $y2} {
        if {$x1 > $x2} {
          lassign [list $x2 $x1 $e2 $e1] x1 x2 e1 e2
        }
        return [list [list $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]]
      }
      if {$y1 > $y2} {
        lassign [list $y2 $y1 $e2 $e1] y1 y2 e1 e2
      }
      return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]]
    }
    via {
      lassign $element kind name layer x y
      set boxes {}
      foreach box [b1_via_boxes $name] {
        lassign $box via_layer bx1 by1 bx2 by2
        lappend boxes [list $via_layer [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]]
      }
      return $boxes
    }
    rect {
      lassign $element kind layer x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
  utl::error FLW 972 "unknown wiring element $element"
}

proc b1_touches {boxes others} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_layer ox1 oy1 ox2 oy2
      if {$layer eq $other_layer && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} { return 1 }
    }
  }
  return 0
}

# Extent of an element's points
proc b1_element_span {element} {
  if {[lindex $element 0] eq "seg"} {
    lassign $element kind layer x1 y1 e1 x2 y2
    return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
  # a via is {via NAME LAYER X Y}, a patch {rect LAYER X Y ...}
  if {[lindex $element 0] eq "rect"} {
    lassign [lrange $element 2 3] x y
  } else {
    lassign [lrange $element 3 4] x y
  }
  return [list $x $y $x $y]
}

# Connected pieces of a list of elements, joined also through pin shapes
proc b1_pieces {elements pins} {
  set boxes [concat [lmap element $elements {b1_element_boxes $element}] $pins]
  set count [llength $elements]
  set nodes [llength $boxes]
  set pieces {}
  set seen {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $seen $i]} continue
    dict set seen $i 1
    set queue [list $i]
    set members {}
    while {$queue ne {}} {
      set queue [lassign $queue j]
      if {$j < $count} { lappend members [lindex $elements $j] }
      for {set k 0} {$k < $nodes} {incr k} {
        if {[dict exists $seen $k]} continue
        if {[b1_touches [lindex $boxes $j] [lindex $boxes $k]]} {
          dict set seen $k 1
          lappend queue $k
        }
      }
    }
    lappend pieces $members
  }
  return $pieces
}

# Offers pieces of a net's kept wiring to the router as block pins, one per
# piece, clipped to a window. Shapes reaching beyond the window are also
# obstructions, so that no other routed net crosses them. Returns the boxes
# offered.
proc b1_offer {net pieces window} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  lassign $window wx1 wy1 wx2 wy2
  set offered {}
  foreach piece $pieces {
    set bterm [odb::dbBTerm_create $net "b1_wire_[incr ::b1_wires]"]
    $bterm setSigType SIGNAL
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    set boxes [concat {*}[lmap element $piece {b1_element_boxes $element}]]
    set inside {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set tech_layer [$tech findLayer $layer]
      if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] < 2} continue
      set x1 [expr {max($x1, $wx1)}]
      set y1 [expr {max($y1, $wy1)}]
      set x2 [expr {min($x2, $wx2)}]
      set y2 [expr {min($y2, $wy2)}]
      if {min($x2 - $x1, $y2 - $y1) >= [$tech_layer getWidth]} { lappend inside [list $layer $x1 $y1 $x2 $y2] }
    }

    # A small piece off the window is offered whole. A long one is offered
    # by its routing shape nearest the window (run P16's B1: net8835 kept
    # such a piece, and the run stopped here).
    if {$inside eq {}} {
      set offer $boxes
      set window_of_piece {}
      foreach box $boxes { b1_extend window_of_piece [lrange $box 1 end] }
      lassign $window_of_piece px1 py1 px2 py2
      if {max($px2 - $px1, $py2 - $py1) > 20 * [$block getDbUnitsPerMicron]} {
        set nearest {}
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          set tech_layer [$tech findLayer $layer]
          if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] < 2} continue
          set distance [expr {max(0, $wx1 - $x2, $x1 - $wx2) + max(0, $wy1 - $y2, $y1 - $wy2)}]
          if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $box] }
        }
        if {$nearest eq {}} {
          utl::error FLW 980 "[$net getName]: a long piece of its wiring has no routing shape to offer"
        }
        set offer [list [lindex $nearest 1]]
        lassign [lindex $nearest 1] layer px1 py1 px2 py2
        utl::report [format "%s: a long piece offered by its nearest shape, %.1f um from the window" \
          [$net getName] [expr {double([lindex $nearest 0]) / [$block getDbUnitsPerMicron]}]]
      }
      set wx1 [expr {min($wx1, $px1)}]
      set wy1 [expr {min($wy1, $py1)}]
      set wx2 [expr {max($wx2, $px2)}]
      set wy2 [expr {max($wy2, $py2)}]
      foreach box $offer {
        set tech_layer [$tech findLayer [lindex $box 0]]
        if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] >= 2} { lappend inside $box }
      }
    }

    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$x1 < $wx1 || $x2 > $wx2 || $y1 < $wy1 || $y2 > $wy2} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
    }
    foreach box $inside {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
      lappend offered [list $x1 $y1 $x2 $y2]
    }
    $bpin setPlacementStatus FIRM
    lassign $window wx1 wy1 wx2 wy2
  }
  return $offered
}

proc b1_pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

# Shapes of a port's pins, as b1_pin_boxes gives them for a cell pin
proc b1_bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc b1_pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc b1_find_pin {pin} {
  lassign $pin inst_name term_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 973 "no instance $inst_name" }
  return [$inst findITerm $term_name]
}

proc b1_extend {name box} {
  upvar $name region
  if {[llength $box] == 1} {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$region eq {}} {
    set region $box
    return
  }
  lassign $region x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  set region [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
}

proc b1_write_wire {net elements} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {$elements eq {}} return
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch [lindex $element 0] {
      seg {
        lassign $element kind layer x1 y1 e1 x2 y2 e2 rule
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] ROUTED
        } else {
          set ndr [[ord::get_db_block] findNonDefaultRule $rule]
          $encoder newPath [$tech findLayer $layer] ROUTED [$ndr getLayerRule [$tech findLayer $layer]]
        }
        foreach x [list $x1 $x2] y [list $y1 $y2] ext [list $e1 $e2] {
          if {$ext < 0} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
      }
      via {
        lassign $element kind name layer x y
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        set via [b1_via $name]
        if {[string match *dbTechVia* $via]} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $element kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# ----------------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------------
if {$stage eq "route"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  }
  log_cmd read_def $results/b1_1_edit.def
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  source $results/b1_moves.tcl

  # Pins lost and gained per net
  set lost  [dict create]
  set added [dict create]
  foreach move $b1_moves {
    lassign $move pin old new
    if {$old ne ""} { dict lappend lost $old $pin }
    if {$new ne ""} { dict lappend added $new $pin }
  }
  foreach name [dict keys $added] {
    if {![dict exists $lost $name]} continue
    foreach pin [dict get $added $name] {
      if {[lsearch -exact [dict get $lost $name] $pin] < 0} continue
      dict set added $name [lsearch -all -inline -not -exact [dict get $added $name] $pin]
      dict set lost $name [lsearch -all -inline -not -exact [dict get $lost $name] $pin]
    }
  }
  set touched [lsort -unique [concat [dict keys $lost] [dict keys $added]]]

  # Kept wiring and li1 squares
  # A net that lost pins is routed again whole. The li1 square of each of its
  # old mcon vias stays as a patch of the net that now owns the pin under it,
  # and new vias must lie inside their pins, so li1 is left as it was.
  set kept_wire [dict create]
  set squares   [dict create]
  foreach name $touched {
    set net      [$block findNet $name]
    set elements [b1_elements $net]
    if {![dict exists $lost $name] || [dict get $lost $name] eq {}} {
      dict set kept_wire $name $elements
      continue
    }
    dict set kept_wire $name {}
    set pins [concat [$net getITerms] [lmap pin [dict get $lost $name] {b1_find_pin $pin}]]
    set pin_boxes [lmap iterm $pins {b1_pin_boxes $iterm}]
    foreach element $elements {
      if {[lindex $element 0] ne "via"} continue
      lassign $element kind via_name layer x y
      foreach box [b1_via_boxes $via_name] {
        lassign $box via_layer dx1 dy1 dx2 dy2
        if {$via_layer ne "li1"} continue
        set square [list li1 [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        set owner ""
        foreach iterm $pins boxes $pin_boxes {
          if {[b1_touches [list $square] $boxes]} {
            set owner $iterm
            break
          }
        }
        if {$owner eq ""} { utl::error FLW 974 "$name: via at ($x $y) is on none of its pins" }
        dict lappend squares [[$owner getNet] getName] \
          [list [b1_pin_name $owner] [list rect li1 $x $y $dx1 $dy1 $dx2 $dy2] [lrange $square 1 end]]
      }
    }
  }

  # Nets to route
  # The router rebuilds any net it is given from scratch, so a net that keeps
  # its wiring is given that wiring near the change as a block pin in place of
  # its old pins, and the router joins the gained pins to it.
  set routed     [dict create]
  set final_wire [dict create]
  set wire_pins  [dict create]
  set region     {}
  foreach name $touched {
    set net [$block findNet $name]
    set kept [dict get $kept_wire $name]
    dict set final_wire $name $kept
    set gained [lmap pin [expr {[dict exists $added $name] ? [dict get $added $name] : {}}] {b1_find_pin $pin}]
    if {$kept ne {} && $gained eq {}} continue
    if {$kept eq {} && [llength [$net getITerms]] < 2} continue

    dict set routed $name [$net getITerms]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$kept ne {}} {
      foreach iterm [$net getITerms] {
        if {[lsearch -exact $gained $iterm] < 0} { $iterm disconnect }
      }
      foreach bterm [$net getBTerms] { $bterm disconnect }
      dict set wire_pins $name $kept
    }
    foreach iterm [$net getITerms] { b1_extend region [$iterm getBBox] }
  }

  set squares_kept 0
  set base_squares {}
  dict for {name entries} $squares {
    foreach entry $entries {
      lassign $entry pin patch box
      dict lappend final_wire $name $patch
      lappend base_squares $box
      incr squares_kept
    }
  }
  utl::report [format "Nets routed: %d, %d of them whole, li1 squares kept: %d" [dict size $routed] \
    [expr {[dict size $routed] - [dict size $wire_pins]}] $squares_kept]

  # Neighbours over the spares used
  # A signal net whose met1 or met2 wiring crosses a spare that drives a new
  # net is cut back from the cell and rejoined by the router, since such
  # wires left no room for the new vias on the small pins of spare gates. Its
  # vias on pins are kept, so none of its pins is reached again. Clock and
  # dont_touch nets stay held.
  set clear   [expr {round($::env(B1_CLEAR) * $dbu)}]
  set windows {}
  foreach move $b1_moves {
    lassign $move pin old new
    if {$old ne ""} continue
    set box [[[b1_find_pin $pin] getInst] getBBox]
    lappend windows [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                          [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
  set windows [lsort -unique $windows]
  set around  {}
  foreach window $windows { b1_extend around $window }
  lassign $around ax1 ay1 ax2 ay2
  set cut_nets [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name] || [dict exists $kept_wire $name] || [$net getSigType] ne "SIGNAL"
        || [$net isDoNotTouch]} continue
    set elements [b1_elements $net]
    set crossed {}
    set reach {}
    set i -1
    foreach element $elements {
      incr i
      lassign [b1_element_span $element] ex1 ey1 ex2 ey2
      if {$ex2 < $ax1 - $clear || $ex1 > $ax2 + $clear || $ey2 < $ay1 - $clear || $ey1 > $ay2 + $clear} continue
      if {[lindex $element 0] eq "via" && [[[b1_via [lindex $element 1]] getBottomLayer] getRoutingLevel] < 2} continue
      foreach box [b1_element_boxes $element] {
        lassign $box layer x1 y1 x2 y2
        if {$layer ni {met1 met2}} continue
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2
          if {$x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
            lappend crossed $i
            b1_extend reach [list $x1 $y1 $x2 $y2]
            break
          }
        }
        if {[lindex $crossed end] == $i} break
      }
    }
    if {$crossed eq {}} continue

    # Pieces left that still reach a pin
    set kept_elements {}
    set i -1
    foreach element $elements {
      incr i
      if {[lsearch -exact -integer $crossed $i] < 0} { lappend kept_elements $element }
    }
    # A port counts as a pin, or the piece that reaches it is dropped (run
    # P15's B1: bw_slot[4], [3] and [1] kept only their wiring at the input
    # buffer, and the final report's extraction failed on them).
    set pins      [concat [lmap iterm [$net getITerms] {b1_pin_boxes $iterm}] \
                          [lmap bterm [$net getBTerms] {b1_bterm_boxes $bterm}]]
    set pin_boxes [concat {*}$pins]
    set pieces {}
    foreach piece [b1_pieces $kept_elements $pins] {
      set boxes [concat {*}[lmap element $piece {b1_element_boxes $element}]]
      if {[b1_touches $boxes $pin_boxes]} {
        lappend pieces $piece
        continue
      }
      foreach box $boxes { b1_extend reach [lrange $box 1 end] }
    }
    set kept [concat {*}$pieces]
    dict set kept_wire $name $kept
    dict set final_wire $name $kept
    if {[llength $pieces] < 2} continue

    dict set routed $name [$net getITerms]
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] { $iterm disconnect }
    # The port's piece is offered below like the others; the port itself is
    # left out of this session, so that the router does not run to it.
    foreach bterm [$net getBTerms] { $bterm disconnect }
    lassign $reach rx1 ry1 rx2 ry2
    set offer [expr {2 * $dbu}]
    dict set cut_nets $name [list $pieces [list [expr {$rx1 - $offer}] [expr {$ry1 - $offer}] \
                                                [expr {$rx2 + $offer}] [expr {$ry2 + $offer}]]]
  }
  utl::report "Neighbour nets cut back from [llength $windows] changed cells: [dict size $cut_nets]"

  # Kept wiring as block pins
  # A net that only gained pins is offered its wiring nearest them, clipped to
  # a window 20 um beyond the nearest shape, so that the branch stays short.
  dict for {name elements} $wire_pins {
    set net    [$block findNet $name]
    set gained {}
    foreach pin [dict get $added $name] { b1_extend gained [[b1_find_pin $pin] getBBox] }
    lassign $gained gx1 gy1 gx2 gy2

    set nearest -1
    foreach element $elements {
      foreach box [b1_element_boxes $element] {
        lassign $box layer x1 y1 x2 y2
        if {[[$tech findLayer $layer] getRoutingLevel] < 2} continue
        set distance [expr {max(0, $x1 - $gx2, $gx1 - $x2) + max(0, $y1 - $gy2, $gy1 - $y2)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      }
    }
    if {$nearest < 0} { utl::error FLW 977 "$name keeps no wiring on a routing layer" }
    set reach [expr {$nearest + 20 * $dbu}]
    foreach box [b1_offer $net [list $elements] [list [expr {$gx1 - $reach}] [expr {$gy1 - $reach}] \
                                                      [expr {$gx2 + $reach}] [expr {$gy2 + $reach}]]] {
      b1_extend region $box
    }
    utl::report [format "%-28s joined to its wiring %.1f um from its gained pins" $name [expr {double($nearest) / $dbu}]]
  }
  dict for {name entry} $cut_nets {
    lassign $entry pieces window
    foreach box [b1_offer [$block findNet $name] $pieces $window] { b1_extend region $box }
  }

  set margin [expr {round($::env(B1_HOLD_MARGIN) * $dbu)}]
  set slack  [expr {5 * $dbu}]
  lassign $region region_x1 region_y1 region_x2 region_y2
  set region [list [expr {$region_x1 - $margin}] [expr {$region_y1 - $margin}] \
                   [expr {$region_x2 + $margin}] [expr {$region_y2 + $margin}]]
  lassign $region region_x1 region_y1 region_x2 region_y2

  # Held wiring
  # Every other net is made special, so that neither router touches it, and
  # its wiring near the routed nets becomes obstructions.
  set held_nets 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setSpecial
    set name [$net getName]
    if {[dict exists $kept_wire $name]} {
      set elements [dict get $kept_wire $name]
    } else {
      set elements [b1_elements $net]
    }
    set near 0
    foreach element $elements {
      lassign [b1_element_span $element] ex1 ey1 ex2 ey2
      if {$ex2 < $region_x1 - $slack || $ex1 > $region_x2 + $slack
          || $ey2 < $region_y1 - $slack || $ey1 > $region_y2 + $slack} continue
      foreach box [b1_element_boxes $element] {
        lassign $box layer x1 y1 x2 y2
        if {$x2 < $region_x1 || $x1 > $region_x2 || $y2 < $region_y1 || $y1 > $region_y2} continue
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        incr held_shapes
        set near 1
      }
    }
    incr held_nets $near
  }
  utl::report [format "Held: %d nets, %d shapes in (%.1f %.1f) (%.1f %.1f) um" $held_nets $held_shapes \
    {*}[lmap coordinate $region {expr {double($coordinate) / $dbu}}]]

  # Routing
  # Global routing would see the held wiring as blockages and detour through
  # the empty die outside the region, so each routed net is given instead its
  # pins' bounding box, 5 um larger, on every routing layer as its guide.
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
        && $level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      lappend routing_layers $layer
    }
  }
  set guide_margin [expr {5 * $dbu}]
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    set box {}
    foreach iterm [$net getITerms] { b1_extend box [$iterm getBBox] }
    foreach bterm [$net getBTerms] { b1_extend box [$bterm getBBox] }
    lassign $box x1 y1 x2 y2
    set rect [odb::new_Rect [expr {max($x1 - $guide_margin, $region_x1)}] [expr {max($y1 - $guide_margin, $region_y1)}] \
                            [expr {min($x2 + $guide_margin, $region_x2)}] [expr {min($y2 + $guide_margin, $region_y2)}]]
    foreach layer $routing_layers { odb::dbGuide_create $net $layer $layer $rect 0 }
  }
  # The router leaves its guides where it finds no room, and it took met5,
  # the grid's layer, for a 436 um branch of the busy net (u_regs/net10100).
  # Every layer above the top signal layer is blocked over the region, since
  # set_routing_layers crashed the router on the ports above met4.
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      odb::dbObstruction_create $block $layer $region_x1 $region_y1 $region_x2 $region_y2
    }
  }
  source $::env(SMG_SCRIPTS)/grt_pre.tcl
  log_cmd detailed_route -output_drc $reports/b1_route_drc.rpt {*}$::env(B1_ROUTE_ARGS) -verbose 1

  # Routed wiring back to its nets
  set outside 0
  set leaving {}
  dict for {name pins} $routed {
    set elements [b1_elements [$block findNet $name]]
    if {$elements eq {}} { utl::error FLW 978 "$name was not routed" }
    foreach element $elements {
      foreach box [b1_element_boxes $element] {
        lassign $box layer x1 y1 x2 y2
        if {$x1 < $region_x1 || $x2 > $region_x2 || $y1 < $region_y1 || $y2 > $region_y2} {
          incr outside
          if {![dict exists $leaving $name]} { utl::warn FLW 981 "$name leaves the held region: $element" }
          dict set leaving $name 1
        }
      }
    }
    dict set final_wire $name [concat [dict get $final_wire $name] $elements]
  }
  if {$outside > 0} { utl::error FLW 979 "$outside routed shapes leave the held region: [dict keys $leaving]" }

  # New li1
  # Each new mcon via must lie on li1 that the base already has: the shapes of
  # its net's pins or the squares kept from old vias.
  set new_vias 0
  set strays   0
  set stray    [open $reports/b1_new_li1.txt w]
  dict for {name pins} $routed {
    set cover $base_squares
    foreach iterm $pins {
      foreach box [b1_pin_boxes $iterm] {
        if {[lindex $box 0] eq "li1"} { lappend cover [lrange $box 1 end] }
      }
    }
    foreach element [b1_elements [$block findNet $name]] {
      if {[lindex $element 0] ne "via"} continue
      foreach box [b1_element_boxes $element] {
        lassign $box layer x1 y1 x2 y2
        if {$layer ne "li1"} continue
        incr new_vias
        set covered 1
        foreach x [list $x1 [expr {($x1 + $x2) / 2}] $x2] {
          foreach y [list $y1 [expr {($y1 + $y2) / 2}] $y2] {
            set inside 0
            foreach rect $cover {
              lassign $rect cx1 cy1 cx2 cy2
              if {$x >= $cx1 && $x <= $cx2 && $y >= $cy1 && $y <= $cy2} {
                set inside 1
                break
              }
            }
            if {!$inside} { set covered 0 }
          }
        }
        if {$covered} continue
        puts $stray [format "%s %s (%.3f %.3f)" $name [lindex $element 1] \
          [expr {double([lindex $element 3]) / $dbu}] [expr {double([lindex $element 4]) / $dbu}]]
        incr strays
      }
    }
  }
  close $stray
  utl::report "New mcon vias: $new_vias, with li1 outside the base: $strays"
  if {$strays > 0} { utl::error FLW 982 "$strays new mcon vias reach beyond the base's li1 (b1_new_li1.txt)" }

  set out [open $results/b1_wiring.tcl w]
  puts $out "# generated by flow/scripts/b1_eco.tcl (routing session)"
  dict for {name elements} $final_wire {
    puts $out [list dict set b1_wiring $name $elements]
  }
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------
log_cmd read_db $base/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Names in the database escape brackets and keep Yosys's cell suffix, so a
# register is matched on its plain name with either separator.
proc b1_plain {name} {
  set plain [string map {\\ "" . /} $name]
  regsub {\$.*$} $plain "" plain
  return $plain
}

set b1_registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] ne "NULL"} { dict lappend b1_registers [b1_plain [$inst getName]] $inst }
}

proc b1_register {names} {
  foreach name $names {
    set wanted [string map {. /} $name]
    if {![dict exists $::b1_registers $wanted]} continue
    set found [dict get $::b1_registers $wanted]
    if {[llength $found] > 1} { utl::error FLW 961 "register $name matches [llength $found] cells" }
    return [lindex $found 0]
  }
  utl::error FLW 962 "no register named [join $names { or }]"
}

proc b1_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 963 "no net $name" }
  return $net
}

proc b1_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc b1_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  return [$driver getInst]
}

# The copy of a signal nearest a point: the net itself or one that plain
# buffers fan it out to, judged by its nearest pin
proc b1_nearest_copy {net point} {
  lassign $point x y
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend tree $out }
    }
  }
  set best $net
  set best_distance -1
  foreach candidate $tree {
    foreach iterm [$candidate getITerms] {
      lassign [b1_location [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while every input is on its cluster's tie net and its
# output drives nothing.
# The last column is the output's maximum capacitance at ss_100C_1v60 in fF.
set b1_functions {
  nand2 {sky130_fd_sc_hd__nand2_1  {A B}      Y   93.4}
  nor2  {sky130_fd_sc_hd__nor2_1   {A B}      Y   50.4}
  aoi21 {sky130_fd_sc_hd__a21oi_1  {A1 A2 B1} Y   44.9}
  oai21 {sky130_fd_sc_hd__o21ai_1  {A1 A2 B1} Y   47.6}
  mux2  {sky130_fd_sc_hd__mux2_1   {A0 A1 S}  X  108.0}
  xor2  {sky130_fd_sc_hd__xor2_1   {A B}      X   45.8}
  inv   {sky130_fd_sc_hd__inv_1    {A}        Y  115.4}
}

set b1_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend b1_spares $inst }
}
utl::report "Spare cells in the base: [llength $b1_spares]"

proc b1_is_tie {net} {
  set driver [b1_driver $net]
  return [expr {$driver ne "NULL" && [string match *__conb_* [[$driver getMaster] getName]]}]
}

# Other nets' met1 over a spare, between its rails, leaves little room for
# the vias on its pins (runs with held neighbours stalled at such cells), so
# each such shape counts as B1_CROWD_PENALTY um of distance in the choice.
set b1_crowd [dict create]
set bins     [dict create]
set bin_size [expr {20 * $dbu}]
set rail     [expr {round(0.48 * $dbu)}]
foreach inst $b1_spares {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]" $inst
  dict set b1_crowd [$inst getName] 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [b1_is_tie $net]} continue
  foreach element [b1_elements $net] {
    lassign [b1_element_span $element] x1 y1 x2 y2
    set keys {}
    for {set bx [expr {($x1 - 3 * $dbu) / $bin_size}]} {$bx <= ($x2 + 3 * $dbu) / $bin_size} {incr bx} {
      for {set by [expr {($y1 - 3 * $dbu) / $bin_size}]} {$by <= ($y2 + 3 * $dbu) / $bin_size} {incr by} {
        if {[dict exists $bins "$bx,$by"]} { lappend keys "$bx,$by" }
      }
    }
    if {$keys eq {}} continue
    foreach box [b1_element_boxes $element] {
      lassign $box layer bx1 by1 bx2 by2
      if {$layer ne "met1"} continue
      foreach key $keys {
        foreach inst [dict get $bins $key] {
          set cell [$inst getBBox]
          if {$bx1 < [$cell xMax] && [$cell xMin] < $bx2 && $by1 < [$cell yMax] - $rail && [$cell yMin] + $rail < $by2} {
            dict incr b1_crowd [$inst getName]
          }
        }
      }
    }
  }
}

proc b1_is_free {inst inputs output} {
  foreach pin $inputs {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![b1_is_tie $net]} { return 0 }
  }
  set net [[$inst findITerm $output] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}

set b1_used  [dict create]
set b1_moves {}

# Spares and their tie nets are dont_touch, which odb holds against any
# change of connection, so the flag is lifted for the edit and set again.
proc b1_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name ""
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_name [$old getName]
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $keep
  lappend ::b1_moves [list [list [$inst getName] $pin] $old_name [$net getName]]
}

proc b1_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 964 "net $name already exists" }
  return [odb::dbNet_create $block $name]
}

# A gate of a change is planned first and placed on a spare later, once all
# gates are known, so that each choice can weigh the wire to its loads too.
# Returns the new net that the gate will drive.
set b1_plan {}
proc b1_gate {function inputs output change} {
  set net [b1_new_net $output]
  lappend ::b1_plan [dict create function $function inputs $inputs output $net change $change]
  return $net
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set arbitration [expr {![info exists ::env(B1_ARBITRATION)] || $::env(B1_ARBITRATION) ne "0"}]
if {$arbitration} {
  source $::env(SMG_SCRIPTS)/b1_arbitration.tcl
} else {
  utl::report "Arbitration change left out (B1_ARBITRATION = 0)"
}
source $::env(SMG_SCRIPTS)/b1_gram_sat.tcl

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# A planned gate's wire is estimated as the Manhattan distance from its spare
# to the nearest pin of each input net and to each load of its output. The
# gates are placed in plan order on their inputs alone, then placed again
# with their loads, until no choice changes.
set b1_points [dict create]
proc b1_points {net} {
  set name [$net getName]
  if {![dict exists $::b1_points $name]} {
    set points [lmap iterm [$net getITerms] {b1_location [$iterm getInst]}]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set ::b1_points $name $points
  }
  return [dict get $::b1_points $name]
}

proc b1_plan_index {} {
  set ::b1_driven [dict create]
  set ::b1_fed    [dict create]
  set i 0
  foreach gate $::b1_plan {
    dict set ::b1_driven [[dict get $gate output] getName] $i
    foreach net [dict get $gate inputs] { dict lappend ::b1_fed [$net getName] $i }
    incr i
  }
}

proc b1_input_wire {index x y} {
  set wire 0
  foreach net [dict get [lindex $::b1_plan $index] inputs] {
    set name [$net getName]
    if {[dict exists $::b1_driven $name]} {
      set driver [dict get $::b1_driven $name]
      if {[dict exists $::b1_place $driver]} {
        lassign [lrange [dict get $::b1_place $driver] 1 2] px py
        incr wire [expr {abs($px - $x) + abs($py - $y)}]
      }
      continue
    }
    set nearest -1
    foreach point [b1_points $net] {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > 0} { incr wire $nearest }
  }
  return $wire
}

proc b1_output_wire {index x y} {
  set net  [dict get [lindex $::b1_plan $index] output]
  set wire 0
  set points [b1_points $net]
  if {[dict exists $::b1_fed [$net getName]]} {
    foreach load [dict get $::b1_fed [$net getName]] {
      if {[dict exists $::b1_place $load]} { lappend points [lrange [dict get $::b1_place $load] 1 2] }
    }
  }
  foreach point $points {
    lassign $point px py
    incr wire [expr {abs($px - $x) + abs($py - $y)}]
  }
  return [list $wire [llength $points]]
}

# Free spares by function, each as {inst x y crowd}
set b1_free [dict create]
set crowd_cost [expr {$::env(B1_CROWD_PENALTY) * $dbu}]
dict for {function entry} $b1_functions {
  lassign $entry master pins out_pin
  dict set b1_free $function {}
  foreach inst $b1_spares {
    if {[[$inst getMaster] getName] ne $master || ![b1_is_free $inst $pins $out_pin]} continue
    dict lappend b1_free $function [list $inst {*}[b1_location $inst] \
      [expr {[dict get $b1_crowd [$inst getName]] * $crowd_cost}]]
  }
}

proc b1_choose {index with_loads} {
  set function [dict get [lindex $::b1_plan $index] function]
  set best {}
  foreach spare [dict get $::b1_free $function] {
    lassign $spare inst x y crowd
    if {[dict exists $::b1_taken [$inst getName]] && [dict get $::b1_taken [$inst getName]] != $index} continue
    set cost [expr {[b1_input_wire $index $x $y] + $crowd}]
    if {$with_loads} { incr cost [lindex [b1_output_wire $index $x $y] 0] }
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $spare] }
  }
  if {$best eq {}} { utl::error FLW 965 "no free $function spare left" }
  if {[dict exists $::b1_place $index]} { dict unset ::b1_taken [[lindex [dict get $::b1_place $index] 0] getName] }
  set spare [lindex $best 1]
  dict set ::b1_place $index $spare
  dict set ::b1_taken [[lindex $spare 0] getName] $index
}

set b1_place [dict create]
set b1_taken [dict create]
b1_plan_index
for {set i 0} {$i < [llength $b1_plan]} {incr i} { b1_choose $i 0 }
for {set pass 1} {$pass <= 8} {incr pass} {
  set before $b1_place
  for {set i 0} {$i < [llength $b1_plan]} {incr i} { b1_choose $i 1 }
  if {$b1_place eq $before} break
}
utl::report "Spare choice settled after $pass passes with loads"

# Repeaters
# One-drive xor2, nor2 and aoi21 spares reach their slew limit at ss near
# 46 fF (P16n's B1: b1_slot_difference5, 335 um with nine antenna loads,
# 82.7 fF and 2.58 ns). A net is estimated at 0.25 fF per um of wire: 0.19
# as extracted there (b1_slot_difference1, 47.7 fF on 237 um) and 0.06 for
# the antenna loads joined later, one input of about 2.3 fF per 37 um. Where
# that and 2.5 fF per load pin exceed 70% of the driver's limit, an inverter
# pair beside the driver takes the net's loads, and its second inverter
# drives the long wire. The other 30% covers detours and the antenna loads'
# exact count.
proc b1_estimate {index} {
  lassign [lrange [dict get $::b1_place $index] 1 2] x y
  lassign [b1_output_wire $index $x $y] wire pins
  return [expr {0.25 * $wire / [[ord::get_db_block] getDbUnitsPerMicron] + 2.5 * $pins}]
}

set count [llength $b1_plan]
for {set i 0} {$i < $count} {incr i} {
  set gate  [lindex $b1_plan $i]
  set limit [lindex [dict get $b1_functions [dict get $gate function]] 3]
  set estimate [b1_estimate $i]
  if {$estimate <= 0.7 * $limit} continue

  set net    [dict get $gate output]
  set name   [$net getName]
  set middle [b1_new_net ${name}_repeat_n]
  set far    [b1_new_net ${name}_repeat]
  if {[dict exists $b1_fed $name]} {
    foreach load [dict get $b1_fed $name] {
      set entry [lindex $b1_plan $load]
      dict set entry inputs [lmap input [dict get $entry inputs] {expr {$input eq $net ? $far : $input}}]
      lset b1_plan $load $entry
    }
  }
  foreach iterm [$net getITerms] { b1_connect [$iterm getInst] [[$iterm getMTerm] getName] $far }
  dict unset b1_points $name
  lappend b1_plan [dict create function inv inputs [list $net] output $middle change [dict get $gate change]]
  lappend b1_plan [dict create function inv inputs [list $middle] output $far change [dict get $gate change]]
  b1_plan_index

  # both inverters nearest the driver
  lassign [lrange [dict get $b1_place $i] 1 2] x y
  foreach index [list [expr {[llength $b1_plan] - 2}] [expr {[llength $b1_plan] - 1}]] {
    set best {}
    foreach spare [dict get $b1_free inv] {
      lassign $spare inst sx sy crowd
      if {[dict exists $b1_taken [$inst getName]]} continue
      set cost [expr {abs($sx - $x) + abs($sy - $y) + $crowd}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $spare] }
    }
    if {$best eq {}} { utl::error FLW 965 "no free inv spare left" }
    dict set b1_place $index [lindex $best 1]
    dict set b1_taken [[lindex $best 1 0] getName] $index
  }
  utl::report [format "Repeater pair on %s, estimated %.1f fF against %.1f fF" $name $estimate $limit]
}

# Connections
# The estimates are taken first, since a connected load would count twice.
set estimates {}
for {set i 0} {$i < [llength $b1_plan]} {incr i} {
  lassign [dict get $b1_place $i] inst x y
  lappend estimates [list [lindex [b1_output_wire $i $x $y] 0] [b1_estimate $i]]
}
set i 0
foreach gate $b1_plan {
  lassign [dict get $b1_functions [dict get $gate function]] master pins out_pin limit
  lassign [dict get $b1_place $i] inst x y crowd
  lassign [lindex $estimates $i] wire estimate
  foreach pin $pins net [dict get $gate inputs] { b1_connect $inst $pin $net }
  b1_connect $inst $out_pin [dict get $gate output]
  dict set b1_used [$inst getName] [list [dict get $gate change] [[dict get $gate output] getName]]
  utl::report [format "%-8s %-24s %-36s %6.1f um to its loads, %5.1f of %5.1f fF, %d shapes over it" \
    [dict get $gate function] [$inst getName] [[dict get $gate output] getName] \
    [expr {double($wire) / $dbu}] $estimate $limit [dict get $b1_crowd [$inst getName]]]
  incr i
}

# ----------------------------------------------------------------------------
# Antenna loads
# ----------------------------------------------------------------------------
# A spare gate's input that B1 joins to a distant net gets a long new wire on
# a small gate: on P16 three of B1's connections broke the side-area ratio
# of 400 (a met3 run of about 240 um on an xor2_1 B input, 825; 612 on a
# nor2_1 input; 409 on met1), and a metal-only change can add no diode.
# Inputs of unused spare gates of the same cluster are joined to such a net
# instead, which adds their gate area to the ratio's denominator; their
# outputs stay open, as every unused spare's are. The wire is estimated from
# the Manhattan distance between the gate's pin and the net's nearest other
# pin, all on met3 (side area 2 x 0.845 um a um): inputs are added until
# that estimate falls to B1_ANTENNA_AIM.
set b1_gate_area [dict create]
set lef [open $::env(SC_LEF) r]
set lef_macro ""
set lef_pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> lef_macro]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> lef_pin]} continue
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set b1_gate_area $lef_macro/$lef_pin [expr {([dict exists $b1_gate_area $lef_macro/$lef_pin] ? [dict get $b1_gate_area $lef_macro/$lef_pin] : 0.0) + $area}]
  }
}
close $lef

proc b1_pin_area {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  return [expr {[dict exists $::b1_gate_area $key] ? [dict get $::b1_gate_area $key] : 0.0}]
}

# Gained input pins of the other nets, as {net x1 y1 x2 y2}
# A load input beside another net's new pin takes the track that net needs:
# on P18's B1 the loads on spare_2286_238_mux1 sat 1.3 um below the new pin
# of the gram_sat gate, and the router left a met1 spacing miss there.
if {![info exists ::env(B1_LOAD_CLEAR)]} { set ::env(B1_LOAD_CLEAR) 2.0 }
set load_clear [expr {round($::env(B1_LOAD_CLEAR) * $dbu)}]
proc b1_gained_boxes {} {
  set boxes {}
  foreach move $::b1_moves {
    lassign $move pin old new
    if {$new eq "" || [b1_is_tie [[ord::get_db_block] findNet $new]]} continue
    set box [[b1_find_pin $pin] getBBox]
    lappend boxes [list $new [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc b1_beside_other {pin net_name gained clear} {
  set box [$pin getBBox]
  foreach other $gained {
    lassign $other name x1 y1 x2 y2
    if {$name eq $net_name} continue
    if {[$box xMin] - $clear < $x2 && $x1 < [$box xMax] + $clear
        && [$box yMin] - $clear < $y2 && $y1 < [$box yMax] + $clear} { return 1 }
  }
  return 0
}

set b1_loads [dict create]
set load_pins 0
set load_skips 0
foreach name [lsort [dict keys $b1_used]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[b1_is_tie $net]} continue
    set gate [b1_pin_area $iterm]
    if {$gate <= 0} continue
    lassign [b1_location $inst] gx gy
    set nearest -1
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [b1_location [$other getInst]] ox oy
      set d [expr {(abs($ox - $gx) + abs($oy - $gy)) / double($dbu)}]
      if {$nearest < 0 || $d < $nearest} { set nearest $d }
    }
    foreach bterm [$net getBTerms] {
      set b [$bterm getBBox]
      set d [expr {(abs(([$b xMin] + [$b xMax]) / 2 - $gx) + abs(([$b yMin] + [$b yMax]) / 2 - $gy)) / double($dbu)}]
      if {$nearest < 0 || $d < $nearest} { set nearest $d }
    }
    if {$nearest < 0} continue
    set side [expr {$nearest * 2 * 0.845}]
    set total $gate
    foreach other [$net getITerms] { if {$other ne $iterm} { set total [expr {$total + [b1_pin_area $other]}] } }
    set added {}
    while {$side / $total > $::env(B1_ANTENNA_AIM)} {
      # the nearest unused spare with a tied input
      set gained [b1_gained_boxes]
      set best ""
      foreach spare $b1_spares {
        if {[dict exists $b1_used [$spare getName]] || [string match *__sdf* [[$spare getMaster] getName]]} continue
        lassign [b1_location $spare] sx sy
        set d [expr {abs($sx - $gx) + abs($sy - $gy)}]
        if {$d > 30 * $dbu} continue
        foreach pin [$spare getITerms] {
          if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || ![b1_is_tie [$pin getNet]]} continue
          if {[b1_pin_area $pin] <= 0} continue
          if {$best ne "" && $d >= $best_distance} continue
          if {[b1_beside_other $pin [$net getName] $gained $load_clear]} {
            incr load_skips
            continue
          }
          if {$best eq "" || $d < $best_distance} {
            set best $pin
            set best_distance $d
          }
        }
      }
      if {$best eq ""} break
      b1_connect [$best getInst] [[$best getMTerm] getName] $net
      dict set b1_loads [[$best getInst] getName] [$net getName]
      set total [expr {$total + [b1_pin_area $best]}]
      lappend added "[[$best getInst] getName]/[[$best getMTerm] getName]"
      incr load_pins
    }
    if {[llength $added]} {
      utl::report [format "Antenna load: %s/%s on %s, %.0f um to the nearest pin, estimated ratio %.0f with %s" \
        $name [[$iterm getMTerm] getName] [$net getName] $nearest [expr {$side / $total}] [join $added ", "]]
    } elseif {$side / $total > $::env(B1_ANTENNA_AIM)} {
      utl::report [format "Antenna load: %s/%s on %s, estimated ratio %.0f, no free spare input within 30 um" \
        $name [[$iterm getMTerm] getName] [$net getName] [expr {$side / $total}]]
    }
  }
}
utl::report "Antenna loads: $load_pins spare inputs on [llength [lsort -unique [dict values $b1_loads]]] nets, $load_skips inputs passed over beside another net's new pin"

# Every used spare must have left its tie net.
dict for {name entry} $b1_used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [b1_is_tie [$iterm getNet]]} {
      utl::error FLW 966 "$name [[$iterm getMTerm] getName] is still tied"
    }
  }
}
utl::report "Spare cells used: [dict size $b1_used], pins reconnected: [llength $b1_moves]"
log_cmd write_db $results/b1_1_edit.odb

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
set map [open $results/b1_spare_map.csv w]
puts $map "# generated by flow/scripts/b1_eco.tcl from [file tail $base]/6_final.odb, cell centres in um"
puts $map "name,master,x,y,change,output_net"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $b1_spares] {
  lassign [b1_location $inst] x y
  set change ""
  set output ""
  if {[dict exists $b1_used [$inst getName]]} { lassign [dict get $b1_used [$inst getName]] change output }
  if {[dict exists $b1_loads [$inst getName]]} { set change antenna_load; set output "" }
  puts $map [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $change $output]
}
close $map

if {[info exists ::env(B1_STOP_AFTER)] && $::env(B1_STOP_AFTER) eq "edit"} {
  utl::report "B1 stopped after the edits (B1_STOP_AFTER = edit)"
  exit
}

# ----------------------------------------------------------------------------
# Routing of the changed connections
# ----------------------------------------------------------------------------
# Only the connections that changed are routed, in a scratch session that
# holds every other wire. Rerouting whole nets moved mcon vias, and with them
# their li1 squares, on pins far from the change, and left long nets over the
# antenna ratio.
set moves [open $results/b1_moves.tcl w]
puts $moves "# generated by flow/scripts/b1_eco.tcl: pin, old net, new net"
puts $moves [list set b1_moves $b1_moves]
close $moves
log_cmd write_def $results/b1_1_edit.def

# B1_STAGE = splice takes the wiring of the last routing session again.
if {$stage ne "splice"} {
  set ::env(B1_STAGE) route
  set session [open "|$::env(OPENROAD_CMD) -no_splash [info script] 2>@1" r]
  while {[gets $session line] >= 0} { puts $line }
  if {[catch {close $session} message]} { utl::error FLW 967 "the B1 routing session failed: $message" }
}

set b1_wiring [dict create]
source $results/b1_wiring.tcl
set drc [open $reports/b1_route_drc.rpt r]
set drc_text [read $drc]
close $drc
set violations [regexp -all -line {^violation type} $drc_text]

# Notches of one net
# The router can leave a stub of a net beside its own wire, closer than the
# layer's spacing (run P19's B1: two met2 runs of one net 0.03 um apart). The
# gap, which the report gives as the violation's box, is filled on that layer,
# so both shapes become one. Only spacing misses whose sources are a single
# rewired net and whose box is thinner than the layer's spacing are filled.
set notches 0
foreach {- type body} [regexp -all -inline {violation type: ([^\n]*)\n((?:\t[^\n]*\n?)*)} $drc_text] {
  if {$type ne "Metal Spacing"} continue
  set sources [lsort -unique [regexp -all -inline {net:\S+} $body]]
  if {[llength $sources] != 1} continue
  set name [string range [lindex $sources 0] 4 end]
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $body - \
          bx1 by1 bx2 by2 layer]} continue
  if {![dict exists $b1_wiring $name]} continue
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  if {min($x2 - $x1, $y2 - $y1) >= $spacing} continue
  dict lappend b1_wiring $name [list rect $layer $x1 $y1 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  utl::report "Notch of $name filled on $layer: ($bx1 $by1) ($bx2 $by2) um"
  incr notches
}
set violations [expr {$violations - $notches}]
# The router may land a via exactly on a kept one of its own net, which the
# sign-off checker counts as a cut short, so repeated elements are dropped.
dict for {name elements} $b1_wiring {
  b1_write_wire [b1_net $name] [lsort -unique $elements]
}
utl::report "Nets rewired: [dict size $b1_wiring]"
set rewired [open $reports/b1_rewired_nets.txt w]
puts $rewired [join [lsort [dict keys $b1_wiring]] \n]
close $rewired

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antenna_nets [check_antennas -report_file $reports/b1_antennas.log]
utl::report "Antenna violations after routing: $antenna_nets nets"
utl::report "Routing violations left by the router: $violations"
if {![design_is_routed]} { utl::error FLW 968 "the B1 change left nets unrouted" }
if {$violations > 0} {
  log_cmd write_db $results/b1_2_route.odb
  utl::error FLW 969 "routing left $violations violations (b1_route_drc.rpt)"
}

log_cmd write_db $results/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $results/6_1_fill.sdc
