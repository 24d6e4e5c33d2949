# ----------------------------------------------------------------------------
# eco_clock_pins.tcl  Register clock pins moved to nearby leaves of the tree
# ----------------------------------------------------------------------------
# Sourced by eco.tcl on the routed database with sign-off's extracted
# parasitics. Step 0 takes out tree delay cells, or moves some of their loads
# to their input nets, and step 2 sizes up or splits leaf drivers; otherwise
# only register clock pins change nets.
#
# 1. Port registers. The port budgets count from each clock's mean register
#    arrival, and sign-off holds port registers to 0.5 ns from it. The tree
#    is balanced on placement estimates, and global and detailed routing then
#    lengthen some leaves (run P15: 16 of 624 core_clk port registers up to
#    0.71 ns after the mean at ss). A port register outside ECO_PIN_WINDOW of
#    its clock's mean moves its clock pin to a leaf net nearby, of the same
#    clock branch (the same clock gate, or none), whose registers arrive
#    within ECO_PIN_TARGET of the mean. Its arrival then is that leaf's, plus
#    the short wire to it. Earlier designs fed groups of late registers from
#    new drivers (runs P13e and P13f), whose nets had no extracted wire when
#    they were timed, and missed by 0.97 and 1.26 ns; a move to an existing,
#    extracted leaf has no new net whose delay must be guessed.
# 2. Clock-pin slew. Sign-off holds clock pins to 150 ps at tt, which is
#    about 0.21 ns at ss on these leaves (run P15: 157.6 ps at tt, 0.236 ns
#    at ss). A leaf net whose pins exceed ECO_CLOCK_SLEW at ss gets a
#    clkbuf_16 or clkinv_16 driver; where it has one already, a second
#    driver beside the first takes half of its registers.
# Every move is to a leaf whose pins are below 0.15 ns of slew at ss, and a
# leaf takes ECO_PIN_LOADS new pins at most.

source $::env(SMG_SCRIPTS)/eco_clock_procs.tcl

proc eco_env {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set ::pin_window [eco_env ECO_PIN_WINDOW 0.40]
set ::pin_target [eco_env ECO_PIN_TARGET 0.30]
set ::pin_radius [eco_env ECO_PIN_RADIUS 200]
set ::pin_loads  [eco_env ECO_PIN_LOADS 2]
set ::clock_slew [eco_env ECO_CLOCK_SLEW 0.20]
set ::pin_corner slow

# Every register clock pin of both clocks at the slow corner:
# {register {clock seconds net}}, and each clock's mean over its registers,
# as sign-off measures it (/opt/signoff/sdc.tcl).
proc pin_state {} {
  set block [ord::get_db_block]
  set registers {}
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $::pin_corner]} continue
      set seconds [dict get $corners $::pin_corner]
      set name [sta::get_full_name [$pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
      if {$inst eq "NULL"} continue
      set clk [$inst findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
      dict set registers $name [list $clock $seconds [$clk getNet] $inst]
      dict lappend sums $clock $seconds
    }
  }
  set means [dict map {clock values} $sums {expr {[::tcl::mathop::+ {*}$values] / [llength $values]}}]
  return [list $registers $means]
}

# Worst slew over a net's pins at the slow corner, in ns
proc net_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} [$iterm getName]]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Leaf nets: {net name {clock branch mean_seconds driver_inst {x y ...}}}.
# A leaf is a clock net whose driver is a clock buffer or inverter (not a
# delay cell) and that drives registers.
proc leaf_nets {registers} {
  set found {}
  set members {}
  dict for {name entry} $registers {
    lassign $entry clock seconds net inst
    dict lappend members [$net getName] [list $clock $seconds $inst]
  }
  set block [ord::get_db_block]
  dict for {net_name list} $members {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set dinst [$driver getInst]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$dinst getMaster] getName]]} continue
    set clock [lindex $list 0 0]
    set times [lmap item $list {lindex $item 1}]
    set places {}
    foreach item $list {
      lassign [[lindex $item 2] getLocation] x y
      lappend places $x $y
    }
    dict set found $net_name [list $clock [clock_branch $net] \
      [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] $dinst $places]
  }
  return $found
}

# The nearest distance in um from (x y) to a leaf's registers
proc leaf_distance {leaf x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best -1
  foreach {lx ly} [lindex $leaf 4] {
    set d [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    if {$best < 0 || $d < $best} { set best $d }
  }
  return $best
}

# The best leaf for a register at (x y) of clock and branch, arriving near
# aim (seconds): {net cost predicted_seconds distance} or {}.
proc best_leaf {leaves clock branch x y aim tolerance exclude} {
  set best {}
  dict for {net_name leaf} $leaves {
    if {$net_name eq $exclude} continue
    lassign $leaf lclock lbranch lmean
    if {$lclock ne $clock || $lbranch ne $branch} continue
    if {abs($lmean - $aim) > $tolerance} continue
    if {[dict exists $::pin_added $net_name] && [dict get $::pin_added $net_name] >= $::pin_loads} continue
    set distance [leaf_distance $leaf $x $y]
    if {$distance < 0 || $distance > $::pin_radius} continue
    # The new wire is not extracted, so a leaf takes 120 um of it at most
    # (about 30 fF, a quarter of a typical leaf's load).
    set wire [expr {[dict exists $::pin_wire $net_name] ? [dict get $::pin_wire $net_name] : 0.0}]
    if {$wire + $distance > 120} continue
    if {![dict exists $::leaf_slew $net_name]} {
      dict set ::leaf_slew $net_name [net_pin_slew [[ord::get_db_block] findNet $net_name]]
    }
    if {[dict get $::leaf_slew $net_name] > 0.15} continue
    # 1 ps for each 2 um, and the wire's own delay of about 0.5 ps an um
    set predicted [expr {$lmean + 0.5e-12 * $distance}]
    set cost [expr {abs($predicted - $aim) * 1e9 + 0.0005 * $distance}]
    if {$best eq {} || $cost < [lindex $best 1]} { set best [list $net_name $cost $predicted $distance] }
  }
  return $best
}

proc move_pin {inst net_name distance} {
  set net [[ord::get_db_block] findNet $net_name]
  set old [[$inst findITerm CLK] getNet]
  if {$old ne "NULL"} { dict set ::pin_left [$old getName] 1 }
  [$inst findITerm CLK] connect $net
  dict incr ::pin_added $net_name
  dict set ::pin_wire $net_name [expr {([dict exists $::pin_wire $net_name] ? [dict get $::pin_wire $net_name] : 0.0) + $distance}]
  incr ::pin_moves
}

# Latest arrival of a pin at the slow corner, in seconds, or "" untimed
proc pin_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return "" }
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*$::pin_corner*" [$path tag]]} continue
      set time [$path arrival]
      if {$best eq "" || $time > $best} { set best $time }
    }
    $paths finish
  }
  return $best
}

# Registers below a clock cell: the tree's buffers, inverters and clock
# gates are walked through, and each register met on its CLK pin is listed.
proc branch_registers {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set cell [$sink getInst]
        set master [[$cell getMaster] getName]
        set pin [[$sink getMTerm] getName]
        if {[string match *dlclkp* $master] && $pin eq "CLK"} {
          lappend queue $cell
        } elseif {$pin eq "CLK"} {
          lappend found $cell
        } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|buf|inv)_[0-9]+$} $master]} {
          lappend queue $cell
        }
      }
    }
  }
  return $found
}

set ::pin_added {}
set ::pin_wire {}
set ::leaf_slew {}
set ::pin_left {}
set ::pin_moves 0

# ----------------------------------------------------------------------------
# Overloaded tree nets
# ----------------------------------------------------------------------------
# The tree step can leave one cell driving a wide spread of the next level:
# on run P18 clock_delay188, a clkbuf_16, drove 70 clkbuf inputs and 330 fF
# of wire (0.8 pF, 1.29 ns of slew at ss), and every register below it, the
# tap9 branch, arrived 1.1 to 1.6 ns after the core_clk mean. A tree net
# whose loads are clock cells, at least ECO_TREE_LOADS of them, and whose
# pins exceed ECO_TREE_SLEW at ss gets a level of clkbuf_16 cells, one for
# each ECO_TREE_GROUP loads, each placed at its group's centre. Groups are
# cut along the wider axis, so that each new net stays short. Where this
# changes the tree, steps 0 and 1 wait for the next round, whose extraction
# shows the new arrivals.
set ::tree_loads [eco_env ECO_TREE_LOADS 24]
set ::tree_slew  [eco_env ECO_TREE_SLEW 0.40]
set ::tree_group [eco_env ECO_TREE_GROUP 12]
set ::tree_splits 0

proc tree_groups {items count} {
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set order [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {([llength $order] * $first + $count / 2) / $count}]
  return [concat [tree_groups [lrange $order 0 [expr {$cut - 1}]] $first] \
                 [tree_groups [lrange $order $cut end] [expr {$count - $first}]]]
}

set tree_nets 0
set tree_cells 0
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach inst [$block getInsts] {
  if {![regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *diode* [$master getName]]} continue
    if {![regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|s?dlclkp)_[0-9]+$} [$master getName]]} {
      incr other
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
  if {$other || [llength $loads] < $::tree_loads} continue
  set slew [net_pin_slew $net]
  if {$slew <= $::tree_slew} continue

  set count [expr {([llength $loads] + $::tree_group - 1) / $::tree_group}]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach group [tree_groups $loads $count] {
    set name [eco_new_name eco_tree_split ::tree_splits]
    set cell [odb::dbInst_create $block $tree_master $name]
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    set sx 0
    set sy 0
    foreach item $group {
      lassign $item iterm x y
      set load [$iterm getInst]
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $out
      $load setDoNotTouch $load_held
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    $cell setLocation [expr {$sx / $n - [$tree_master getWidth] / 2}] [expr {$sy / $n - [$tree_master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $out setDoNotTouch 1
    incr tree_cells
  }
  $net setDoNotTouch $held
  incr tree_nets
  utl::report [format "Clock tree: %s %.3f ns at ss over %d clock-cell loads, split over %d clkbuf_16" \
    [$net getName] $slew [llength $loads] $count]
}
utl::report "Clock tree: $tree_nets nets split, $tree_cells cells added"

# ----------------------------------------------------------------------------
# 0. Delay cells above late branches
# ----------------------------------------------------------------------------
# The tree step balances each tap with delay cells (clock_delay*) on
# placement estimates, and routing can then make a whole branch late. On
# P16's sign-off parasitics the 660 registers below clock_delay167, a
# clkbuf_16 kept for its 0.435 ns, arrive from +0.107 to +0.706 ns after
# core_clk's mean at ss; the 16 u_status counters that no nearby leaf could
# take (run P16e) are among them. Where a delay cell's branch holds a port
# register more than ECO_PIN_WINDOW after its clock's mean, the loads of the
# cell whose own branches hold such a register move to its input net, if
# their registers all stay within ECO_PIN_WINDOW of the mean without its
# delay; the cell is taken out when every load moves. Those registers then
# arrive earlier by the cell's delay, less what the added load on the input
# net costs, and the timing repairs that follow see the new arrivals.
set ::delay_window [eco_env ECO_DELAY_WINDOW $::pin_window]
lassign [pin_state] registers means
set ports [port_registers]
# Step 0 runs in the ECO's first round only; a later round measures the
# window on its own extraction and moves pins (steps 1 and 2).
set candidates {}
foreach inst [expr {([info exists ::round] && $::round > 1) || $tree_nets ? {} : [$block getInsts]}] {
  if {![string match clock_delay* [$inst getName]]} continue
  # only a non-inverting cell can leave its branch's polarity as it is
  if {![regexp {__(clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|buf)_[0-9]+$} [[$inst getMaster] getName]]} continue
  set regs [branch_registers $inst]
  if {[llength $regs]} { lappend candidates [list [llength $regs] $inst $regs] }
}
set bypassed 0
set taken {}
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
  lassign $candidate count inst regs
  set names [lmap reg $regs {string map {\\ ""} [$reg getName]}]
  if {[llength [lmap name $names {expr {[dict exists $taken $name] ? $name : [continue]}}]]} continue
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
  }
  if {$input eq {} || $output eq {} || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  # The input net's driver takes the cell's loads, so a weak or delay cell
  # there would make the branch later, not earlier (design review row C19).
  set above [[$input getNet] getFirstOutput]
  if {$above eq "NULL" || ![regexp {__clk(buf|inv)_(8|16)$} [[[$above getInst] getMaster] getName]]} continue
  set in_time  [pin_arrival [$inst getName]/[[$input getMTerm] getName]]
  set out_time [pin_arrival [$inst getName]/[[$output getMTerm] getName]]
  if {$in_time eq "" || $out_time eq ""} continue
  set delay [expr {$out_time - $in_time}]
  set out_net [$output getNet]

  # Only the loads whose branch holds a late port register move, so that
  # the cell keeps its delay for the rest of its branch: on run P16 the
  # sequencer's entry registers, the capture end of the worst setup path,
  # sat below clock_delay167 beside the late u_status counters (design
  # review row C20).
  set moving {}
  set moved_names {}
  set diodes {}
  set late 0
  set clock ""
  foreach load [$out_net getITerms] {
    if {[$load isOutputSignal]} continue
    set cell [$load getInst]
    # an antenna diode follows the last clock load
    if {[string match *diode* [[$cell getMaster] getName]]} {
      lappend diodes $load
      continue
    }
    set sub [expr {[[$load getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[$cell getMaster] getName]]
      ? [list $cell] : [branch_registers $cell]}]
    set sub_names [lmap reg $sub {string map {\\ ""} [$reg getName]}]
    set sub_late 0
    foreach name $sub_names {
      if {![dict exists $registers $name]} continue
      lassign [dict get $registers $name] clock seconds
      set gap [expr {($seconds - [dict get $means $clock]) * 1e9}]
      if {[dict exists $ports $name] && $gap > $::pin_window} { incr sub_late }
    }
    if {!$sub_late} continue
    incr late $sub_late
    lappend moving $load
    set moved_names [concat $moved_names $sub_names]
  }
  if {!$late} continue
  set low 1.0
  set high -1.0
  foreach name $moved_names {
    if {![dict exists $registers $name]} continue
    lassign [dict get $registers $name] clock seconds
    set gap [expr {($seconds - [dict get $means $clock]) * 1e9}]
    set low [expr {min($low, $gap)}]
    set high [expr {max($high, $gap)}]
  }
  set shift [expr {$delay * 1e9}]
  if {$low - $shift < -$::delay_window || $high - $shift > $::delay_window} {
    utl::report [format "Clock delay: %s (%.3f ns) above %d late port registers kept, their branches would span %+.3f to %+.3f ns" \
      [$inst getName] $shift $late [expr {$low - $shift}] [expr {$high - $shift}]]
    continue
  }
  set dname [$inst getName]
  set in_net [$input getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set whole [expr {[llength $moving] + [llength $diodes] == [llength $loads]}]
  if {$whole} { set moving [concat $moving $diodes] }
  set in_held [$in_net isDoNotTouch]
  set out_held [$out_net isDoNotTouch]
  set inst_held [$inst isDoNotTouch]
  $in_net setDoNotTouch 0
  $out_net setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach load $moving {
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $in_net
    [$load getInst] setDoNotTouch $held
  }
  if {$whole} {
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  } else {
    $out_net setDoNotTouch $out_held
    $inst setDoNotTouch $inst_held
  }
  $in_net setDoNotTouch $in_held
  foreach name $moved_names { dict set taken $name 1 }
  incr bypassed
  utl::report [format "Clock delay: %s (%.3f ns) %s above %d registers of %s (%d late port registers), from %+.3f..%+.3f ns to about %+.3f..%+.3f ns" \
    $dname $shift [expr {$whole ? "taken out" : "bypassed by [llength $moving] of its [llength $loads] loads"}] \
    [llength $moved_names] $clock $late $low $high [expr {$low - $shift}] [expr {$high - $shift}]]
}
utl::report "Clock delay cells taken out: $bypassed"

# ----------------------------------------------------------------------------
# 1. Port registers
# ----------------------------------------------------------------------------
lassign [pin_state] registers means
set leaves [leaf_nets $registers]
set ports [port_registers]
set counts {}
dict for {name -} $ports {
  if {[dict exists $registers $name]} { dict incr counts [lindex [dict get $registers $name] 0] }
}
utl::report "Port registers: [dict size $ports] found from the ports, by clock: $counts"
set outside 0
set moved 0
set worst_before 0.0
dict for {name -} $ports {
  if {$tree_nets} break
  if {![dict exists $registers $name]} continue
  lassign [dict get $registers $name] clock seconds net inst
  set mean [dict get $means $clock]
  set gap [expr {($seconds - $mean) * 1e9}]
  set worst_before [expr {max($worst_before, abs($gap))}]
  if {abs($gap) <= $::pin_window} continue
  incr outside
  lassign [$inst getLocation] x y
  set choice [best_leaf $leaves $clock [clock_branch $net] $x $y $mean [expr {$::pin_target * 1e-9}] [$net getName]]
  if {$choice eq {}} {
    utl::report [format "Clock pin: %s at %+.3f ns from the %s mean, no leaf within %.0f um arrives within %.2f ns of it" \
      $name $gap $clock $::pin_radius $::pin_target]
    continue
  }
  lassign $choice leaf_net cost predicted distance
  move_pin $inst $leaf_net $distance
  incr moved
  utl::report [format "Clock pin: %s at %+.3f ns from the %s mean moved from %s to %s (%.0f um), expected %+.3f ns" \
    $name $gap $clock [$net getName] $leaf_net $distance [expr {($predicted - $mean) * 1e9}]]
}
if {$tree_nets} {
  utl::report "Clock pins, port registers: left for the next round, whose extraction shows the split tree"
} else {
  utl::report [format "Clock pins, port registers: %d outside %.2f ns of their clock's mean (worst %.3f ns), %d moved" \
    $outside $::pin_window $worst_before $moved]
}

# ----------------------------------------------------------------------------
# 2. Clock-pin slew
# ----------------------------------------------------------------------------
sta::worst_slack_cmd max
set sized 0
set split 0
set ::clock_splits 0
set slow_leaves 0
dict for {net_name leaf} $leaves {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::warn FLW 954 "clock leaf $net_name not found again, left as it is"
    continue
  }
  set slew [net_pin_slew $net]
  if {$slew <= $::clock_slew} continue
  incr slow_leaves
  lassign $leaf clock branch lmean dinst
  set master [[$dinst getMaster] getName]
  if {[regexp {__(clkbuf|clkinv|buf|inv)_([0-9]+)$} $master -> kind size] && $size < 16} {
    set kind [expr {$kind in {clkbuf buf} ? "clkbuf" : "clkinv"}]
    # The tree's cells are held since the tree step.
    $dinst setDoNotTouch 0
    $dinst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_16]
    $dinst setDoNotTouch 1
    incr sized
    utl::report [format "Clock slew: %s %.3f ns at ss, driver %s now %s_16" $net_name $slew [$dinst getName] $kind]
    continue
  }
  lassign [$dinst getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend far [list 0 $inst $x $y]
  }
  if {[llength $far] < 2} continue
  # A second driver of the same master beside the first, on the same input,
  # takes the half of the registers on the far side of the wider axis. Both
  # keep the stage's delay.
  set input_pin [lindex [lmap iterm [$dinst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set input [expr {$input_pin eq "" ? "NULL" : [$input_pin getNet]}]
  if {$input eq "NULL"} {
    utl::warn FLW 955 "leaf driver [$dinst getName] of $net_name has no input net, left as it is"
    continue
  }
  # A weak or delay cell above would slow both halves (0.06 ns at ss for a
  # clkbuf_2 with two clkbuf_16 inputs). Where it drives this leaf driver
  # alone, it is copied too, from its own input net, so that each copy keeps
  # the stage's load (run P18: clock_delay1193, a clkbuf_2, above a leaf of
  # nine scramble registers spread over 276 um). Otherwise the leaf is left
  # as it is.
  set above [$input getFirstOutput]
  set feed $input
  if {$above eq "NULL" || ![regexp {__clk(buf|inv)_(8|16)$} [[[$above getInst] getMaster] getName]]} {
    set upper [expr {$above eq "NULL" ? "NULL" : [$above getInst]}]
    set upper_input ""
    set alone 0
    if {$upper ne "NULL"} {
      set upper_input [lindex [lmap iterm [$upper getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set sinks [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] &&
        ![string match *diode* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
      set alone [expr {[llength $sinks] == 1 && $upper_input ne "" && [$upper_input getNet] ne "NULL" &&
        [regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|buf|inv)_[0-9]+$} [[$upper getMaster] getName]]}]
    }
    if {!$alone} {
      utl::report [format "Clock slew: %s %.3f ns at ss, not split: its input comes from %s" $net_name $slew \
        [expr {$upper eq "NULL" ? "no cell" : [[$upper getMaster] getName]}]]
      continue
    }
    set upper_name [eco_new_name eco_clock_split ::clock_splits]
    set upper_clone [odb::dbInst_create $block [$upper getMaster] $upper_name]
    set feed [odb::dbNet_create $block ${upper_name}_clk]
    $feed setSigType CLOCK
    set source [$upper_input getNet]
    set source_held [$source isDoNotTouch]
    $source setDoNotTouch 0
    foreach iterm [$upper_clone getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $source }
      if {[$iterm isOutputSignal]} { $iterm connect $feed }
    }
    $source setDoNotTouch $source_held
    lassign [$upper getLocation] ux uy
    $upper_clone setLocation [expr {$ux + [[$upper getMaster] getWidth]}] $uy
    $upper_clone setPlacementStatus PLACED
    $upper_clone setDoNotTouch 1
    $feed setDoNotTouch 1
    utl::report [format "Clock slew: %s drives only the leaf driver %s, copied as %s" \
      [$upper getName] [$dinst getName] $upper_name]
  }
  set wide [expr {[tcl::mathfunc::max {*}[lmap item $far {lindex $item 2}]] - [tcl::mathfunc::min {*}[lmap item $far {lindex $item 2}]] >=
                  [tcl::mathfunc::max {*}[lmap item $far {lindex $item 3}]] - [tcl::mathfunc::min {*}[lmap item $far {lindex $item 3}]]}]
  set order [lsort -integer -index [expr {$wide ? 2 : 3}] $far]
  set name [eco_new_name eco_clock_split ::clock_splits]
  set clone [odb::dbInst_create $block [$dinst getMaster] $name]
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  set feed_held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $feed }
    if {[$iterm isOutputSignal]} { $iterm connect $out }
  }
  $feed setDoNotTouch $feed_held
  $clone setLocation [expr {$dx + [[$dinst getMaster] getWidth]}] $dy
  $clone setPlacementStatus PLACED
  foreach item [lrange $order [expr {[llength $order] / 2}] end] {
    [[lindex $item 1] findITerm CLK] connect $out
  }
  incr split
  utl::report [format "Clock slew: %s %.3f ns at ss, split, %s takes %d of its %d registers" $net_name $slew $name \
    [expr {[llength $order] - [llength $order] / 2}] [llength $order]]
}
utl::report "Clock pins, slew: $slow_leaves leaves over $::clock_slew ns at ss, $sized drivers sized, $split split"
utl::report "Clock pins moved in all: $::pin_moves"

# Emptied leaves
# A leaf whose every register moved keeps only its driver, and the detailed
# router stops on a pin that no guide visits (DRT-0222 on run P18's second
# round), so the driver and its net are removed, and so in turn is a tree
# cell above it that drove only that driver.
set emptied 0
set queue [dict keys $::pin_left]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] > 1} continue
  set inst [$driver getInst]
  if {![regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
  set above ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set above [[$iterm getNet] getName] }
  }
  utl::report "Clock pins: [$net getName] has no load left, [$inst getName] removed"
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
  if {$above ne ""} { lappend queue $above }
}
utl::report "Clock pins: emptied leaves removed: $emptied"
set ::clock_changes [expr {$tree_nets + $bypassed + $::pin_moves + $sized + $split + $emptied}]
