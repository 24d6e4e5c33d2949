# ----------------------------------------------------------------------------
# cts_post.tcl  Clock slew, SRAM clocks, branch balance, repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] cts_cells.tcl]
source /opt/signoff/sdc.tcl

# The fanout limit that shaped the tree is lifted again, and the placed
# trunk cells are free for the later steps.
set_max_fanout 10000 [current_design]
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk|axi_clk)_} [$inst getName]]} { $inst setDoNotTouch 0 }
}

set corner_names {""}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} { set corner_names $::env(CORNERS) }
set corner_name [expr {"slow" in $corner_names ? "slow" : [lindex $corner_names 0]}]
# The estimate leaves out the wire of an ideal clock's nets, so the clocks
# are propagated first.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every net of both clock trees, from the ports through buffers, inverters,
# delay cells and the gates' clock pins
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm axi_clk] getNet]]
  set seen {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv)_} $master]
          || ([regexp {__sdlclkp_} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [clock_output $inst]
        if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
          dict set seen [$out getName] 1
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# Worst slew in ns over a net's driver and load pins, at the slowest corner
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ ""} [$iterm getName]]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to 150 ps at the typical corner. On the leaf
# nets the typical slew is about two thirds of the slow corner's (run P6),
# so the tree is held to 200 ps at the slow corner. Holding it to 145 ps
# there added 4,400 split drivers over the register file (run P5), and 280 ps
# left 895 pins over 150 ps at typical (run P6). The tree builder sizes its
# nets for the Liberty limit. A net whose pins exceed 200 ps at the slow
# corner gets a clkbuf_16 or clkinv_16 driver, and
# one that has one already gets a second in parallel that takes half of the
# loads, split across the longer side of their box. Both keep the stage's
# delay, so the balance of the tree stays. The cells are legalized after
# each repair, since the legalizer moves a cell placed on others by up to
# 200 um, and the repair runs again on the legal places. Once the tree is
# balanced the repair runs local: a second driver goes beside the first,
# and no stage is added, since a driver placed out at its loads stretches
# the net above it and the repairs of that net then cascade up the tree
# (run P13c: a 1.09 ns slew after one such split and registers 1.45 ns
# after their mean).
proc clock_slew_repair {passes local} {
  set db [ord::get_db]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    set worst 0.0
    # A full update first, since a pin's slew is not recomputed on request
    # after the parasitics change.
    sta::worst_slack_cmd max
    foreach net [clock_tree_nets] {
      set slew [clock_net_slew $net]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= 0.20} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      # A delay cell keeps its size, since a larger one has no delay to give.
      # The clkbuf_16 that heads a balanced branch with several inputs is
      # repaired like any leaf: promoted leaves had loaded one with 28
      # inputs at 0.461 ns (run P23b).
      if {[regexp {(^clock_delay|_clk_delay)[0-9]+$} [$inst getName]]
          && (![info exists ::delay_cells] || [dict exists $::delay_cells $master])} continue
      if {[regexp {__(clkbuf|clkinv)_([0-9]+)$} $master -> kind size]} {
        if {$size < 16} {
          $inst swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_16]
          incr changed
          continue
        }
      } elseif {![regexp {__sdlclkp_} $master]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      lassign [$inst getLocation] x y
      if {$local && ([regexp {__sdlclkp_} $master] || [llength $loads] < 2)} continue
      if {[regexp {__sdlclkp_} $master]} {
        # A gate drives one clkbuf_16 beside it.
        set out [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_split[incr ::clock_split] $x $y $net]
        foreach iterm $loads { $iterm connect $out }
        incr changed
        continue
      }
      if {[llength $loads] < 2} {
        # A single load at the end of a long wire gets a repeater halfway.
        if {![llength $loads]} continue
        set box [[[lindex $loads 0] getInst] getBBox]
        set out [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_split[incr ::clock_split] \
          [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}] [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}] $net]
        [lindex $loads 0] connect $out
        incr changed
        continue
      }
      set xs {}
      set ys {}
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set order [lsort -integer -indices [expr {$wide ? $xs : $ys}]]
      set half [lrange $order [expr {[llength $order] / 2}] end]
      set sum_x 0
      set sum_y 0
      foreach k $half {
        incr sum_x [lindex $xs $k]
        incr sum_y [lindex $ys $k]
      }
      set input_pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set input [$input_pin getNet]
      if {$local} {
        set input [split_feed $input $x $y]
      } else {
        set x [expr {$sum_x / [llength $half]}]
        set y [expr {$sum_y / [llength $half]}]
      }
      set out [clock_cell $master clock_split[incr ::clock_split] $x $y $input]
      foreach k $half { [lindex $loads $k] connect $out }
      incr changed
    }
    utl::report [format "Clock slew, pass %d: worst %.3f ns, %d drivers sized or split" $pass $worst $changed]
    incr total $changed
    if {!$changed} break
    clock_legalize
  }
  return $total
}

# The net that a local split or a promoted leaf hangs on, given the input
# net of the split driver or of the buffer that the leaf skips.
# A leaf after the leaf balance is fed by the last of its delay cells, which
# is sized for one clkbuf_16 input and is never sized up. A split hung on
# that net loads the delay cell with a second and third input, and once the
# legalizer has moved them apart, with their wire (run P22: a clkdlybuf4s15_1
# driving three clkbuf_16 inputs over 280 um at 1.214 ns, and its leaves
# 0.962 ns after the target). So a clkbuf_16 goes after the delay cell and
# takes over its loads, the split hangs on the buffer's output, and the
# delay cell gives up the buffer's 0.25 ns: it is swapped for the largest
# delay cell that fits in what is left, or taken out. The leaf then comes
# out early by less than one delay cell, which the next leaf balance adds
# ahead of each leaf. The buffer is named clock_delay_buffer, so that the
# balance never promotes a leaf past it and the SRAM clocks never hang on it.
proc split_feed {net x y} {
  set feeder [$net getFirstOutput]
  if {$feeder eq "NULL"} { return $net }
  set cell [$feeder getInst]
  set master [[$cell getMaster] getName]
  if {![regexp {^clock_delay[0-9]+$} [$cell getName]] || ![dict exists $::delay_cells $master]} { return $net }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set out [clock_cell sky130_fd_sc_hd__clkbuf_16 clock_delay_buffer[incr ::clock_delay_buffer] $x $y $net]
  foreach iterm $loads { $iterm connect $out }
  set left [expr {[dict get $::delay_cells $master] - 0.25}]
  set choice ""
  foreach {name delay} $::delay_cells {
    if {$choice eq "" && $delay <= $left} { set choice $name }
  }
  if {$choice ne ""} {
    $cell swapMaster [[ord::get_db] findMaster $choice]
  } else {
    [[[$out getFirstOutput] getInst] findITerm A] connect [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  return $out
}
set ::clock_delay_buffer 0

proc clock_legalize {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set ::clock_split 0
clock_slew_repair 8 0

# ----------------------------------------------------------------------------
# Arrival measures
# ----------------------------------------------------------------------------
proc mean_of {values} {
  return [expr {[llength $values] ? [::tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# Register -> seconds at one corner, for both clocks
proc register_arrivals {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set key [expr {[dict exists $corners $corner] ? $corner : [lindex [dict keys $corners] 0]}]
      dict set found [string map {\\ ""} [sta::get_full_name [$pin instance]]] [dict get $corners $key]
    }
  }
  return $found
}

proc branch_registers {net} {
  set registers {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv)_} [[$load getMaster] getName]]} {
        set out [clock_output $load]
        if {$out ne "NULL"} { lappend nets $out }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$load getMaster] isBlock]} {
        lappend registers [string map {\\ ""} [$load getName]]
      }
    }
  }
  return $registers
}

# ----------------------------------------------------------------------------
# axi_clk trunk delay
# ----------------------------------------------------------------------------
# The register file's gated tree is shallower than core_clk's, so delay
# cells go between the axi_clk input buffer and its trunk first, one at a
# time, until the two means are within 100 ps at the slow corner. The
# branch and leaf balance below then bring both clocks to one target.
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.88
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.37
  sky130_fd_sc_hd__clkbuf_2        0.19
}

proc latency_gap {corner} {
  set core [mean_clock_arrival core_clk $corner]
  set axi  [mean_clock_arrival axi_clk $corner]
  return [list $core $axi [expr {$core - $axi}]]
}

lassign [latency_gap $corner_name] core_latency axi_latency gap
utl::report [format "Mean latency at %s: core_clk %.3f ns, axi_clk %.3f ns" $corner_name $core_latency $axi_latency]
set inserted 0
while {abs($gap) > 0.1 && $inserted < 16} {
  set early [expr {$gap > 0 ? "axi_clk" : "core_clk"}]
  set sink [[$block findInst ${early}_trunk_input] findITerm A]
  lassign [[$sink getInst] getLocation] x y
  set out [clock_cell [lindex $::delay_cells 0] ${early}_delay$inserted [expr {$x - 5 * $dbu}] $y [$sink getNet]]
  $sink connect $out
  set inst [[$out getFirstOutput] getInst]
  estimate_parasitics -placement
  lassign [latency_gap $corner_name] core_latency axi_latency next_gap
  foreach smaller [lrange [dict keys $::delay_cells] 1 end] {
    if {abs($next_gap) <= 0.1 || ($next_gap > 0) == ($gap > 0)} break
    $inst swapMaster [$db findMaster $smaller]
    estimate_parasitics -placement
    lassign [latency_gap $corner_name] core_latency axi_latency next_gap
  }
  utl::report [format "%s at the %s input: core_clk %.3f ns, axi_clk %.3f ns" \
    [[$inst getMaster] getName] $early $core_latency $axi_latency]
  set gap $next_gap
  incr inserted
}

# ----------------------------------------------------------------------------
# Branch and leaf balance
# ----------------------------------------------------------------------------
# Every tap of core_clk, every gate of axi_clk and its register tap, and
# then every buffer that drives registers, is brought to one target arrival
# at the slow corner, shared by both clocks. This runs after every change
# of structure, because a split or a new load upstream moves whole halves
# of the tree (run P13: the taps of the east half ended 1.2 ns ahead of the
# west half after the slew repair that followed the branch balance). An
# early branch gets delay cells ahead of its input. A late leaf is fed from
# the input net of the buffer ahead of it, which removes one stage. Only
# cells that hold 150 ps into a clkbuf_16 input are used as delay, and
# their delays are slow-corner estimates. A branch comes out within 120 ps
# of the target either way.
proc promote {inst} {
  set pin [$inst findITerm A]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set upstream [$driver getInst]
  set name [$upstream getName]
  if {![regexp {__clkbuf_} [[$upstream getMaster] getName]]} { return 0 }
  if {[regexp {^(core_clk|axi_clk)_} $name] || [string match clock_delay* $name]} { return 0 }
  set input [[$upstream findITerm A] getNet]
  if {$input eq "NULL"} { return 0 }
  # A leaf promoted onto a delay cell's net would load it as a split does
  # (run P23c: leaves up to 1.6 ns late and a 1.32 ns slew behind delay
  # cells), so it hangs on the buffer that split_feed puts after the cell.
  lassign [$upstream getLocation] x y
  set input [split_feed $input $x $y]
  $pin connect $input
  return 1
}

# branches: name -> {input pins}; owner: register -> branch
proc clock_balance {branches owner quantile label corner {fixed ""}} {
  set db  [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added {}
  for {set round 0} {$round < 5} {incr round} {
    set arrivals [register_arrivals $corner]
    set found {}
    dict for {register seconds} $arrivals {
      if {[dict exists $owner $register]} { dict lappend found [dict get $owner $register] $seconds }
    }
    # The target of every round is set in the first.
    if {!$round} {
      set means [lsort -real [lmap {name seconds} $found {mean_of $seconds}]]
      set target [lindex $means [expr {min([llength $means] - 1, int($quantile * [llength $means]))}]]
      if {$fixed ne ""} { set target $fixed }
    }
    set changed 0
    set early 0.0
    set late 0.0
    dict for {name seconds} $found {
      set pins [dict get $branches $name]
      set cells {}
      if {[dict exists $added $name]} { lassign [dict get $added $name] pins cells }
      set gap [expr {($target - [mean_of $seconds]) * 1e9}]
      set early [expr {max($early, $gap)}]
      set late  [expr {min($late, $gap)}]
      lassign [[[lindex $pins 0] getInst] getLocation] x y
      if {$gap > 0.12} {
        # New cells go ahead of the earlier ones, so that each drives one
        # input. Where the branch enters on several pins, as a tap split for
        # slew does, the first cell is a clkbuf_16 that drives them all.
        while {$gap > 0.12} {
          set choice ""
          if {![llength $cells] && [llength $pins] > 1} {
            set choice sky130_fd_sc_hd__clkbuf_16
            set used 0.25
          }
          foreach {cell delay} $::delay_cells {
            if {$choice eq "" && $delay <= $gap + 0.07} {
              set choice $cell
              set used $delay
            }
          }
          if {$choice eq ""} { lassign [lrange $::delay_cells end-1 end] choice used }
          set out [clock_cell $choice clock_delay[incr ::clock_delay] [expr {$x - 5 * $dbu}] $y [[lindex $pins 0] getNet]]
          foreach pin $pins { $pin connect $out }
          set cell [[$out getFirstOutput] getInst]
          lappend cells $cell
          set pins [list [$cell findITerm A]]
          set gap [expr {$gap - $used}]
          incr changed
        }
      } elseif {$gap < -0.12 && [llength $cells]} {
        # A round that overshot takes the first cell down a size, or out.
        set cell [lindex $cells end]
        set sizes [dict keys $::delay_cells]
        set index [lsearch -exact $sizes [[$cell getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          $cell swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        } else {
          set out [clock_output $cell]
          set in  [[$cell findITerm A] getNet]
          set pins {}
          foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
          }
          foreach iterm $pins { $iterm connect $in }
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $out
          set cells [lrange $cells 0 end-1]
        }
        incr changed
      } elseif {$gap < -0.12 && [llength $pins] == 1} {
        incr changed [promote [[lindex $pins 0] getInst]]
      }
      dict set added $name [list $pins $cells]
    }
    utl::report [format "%s balance, round %d: target %.3f ns, earliest %.3f ns before it, latest %.3f ns after, %d cells added or changed" \
      $label $round [expr {$target * 1e9}] $early [expr {-$late}] $changed]
    if {!$changed} break
    clock_legalize
  }
  return $target
}

set branches {}
set owner {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  # A tap enters on every load of its input net, its slew clones too.
  if {[regexp {^core_clk_tap[0-9]+$} $name] || $name eq "axi_clk_register_tap"} {
    set net [[$inst findITerm A] getNet]
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  } elseif {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    set pins [list [$inst findITerm CLK]]
  } else {
    continue
  }
  dict set branches $name $pins
  foreach register [branch_registers $net] { dict set owner $register $name }
}
set ::clock_delay 0
clock_balance $branches $owner 1.0 Branch $corner_name

# Leaves: every clock buffer that drives registers directly. A local slew
# repair follows each balance, and the leaves are balanced again to the
# same target until the repair has nothing left to split.
proc clock_leaves {} {
  set branches {}
  set owner {}
  foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend registers [string map {\\ ""} [[$iterm getInst] getName]]
    }
    if {![llength $registers]} continue
    dict set branches [$inst getName] [list [$inst findITerm A]]
    foreach register $registers { dict set owner $register [$inst getName] }
  }
  return [list $branches $owner]
}

lassign [clock_leaves] branches owner
set target [clock_balance $branches $owner 0.9 Leaf $corner_name]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each macro clock pin gets its own clkbuf_8 beside it, fed from a clock net
# driven by a clkbuf_16 nearby, one pin a net, whose arrival plus the
# buffer's delay comes closest to 0.4 ns ahead of its wrapper's registers at
# the slow corner, which leaves about 0.15 ns at the fast corner.
# The address and mask pins are driven through held inverters that hold
# repair cannot delay, so the macro clock is set early instead (run P13:
# hold -0.43 ns at ss on u_weight_mem1 addr1 with the macro clocked at the
# registers' mean). Its read data leaves after the falling edge, and its
# inputs have most of a cycle, so neither side needs the time. The pins join
# once the tree is balanced, and the leaves are balanced again after them.
set sram_delay 0.22e-9
set sram_lead  0.40e-9
set register_times [register_arrivals $corner_name]
set candidates {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  # Delay cells are too weak for a further load.
  if {$driver eq "NULL" || [string match clock_delay* [[$driver getInst] getName]]} continue
  if {![regexp {__clkbuf_16} [[[$driver getInst] getMaster] getName]]} continue
  set pin [get_pins -quiet [string map {\\ ""} [$driver getName]]]
  if {$pin eq ""} continue
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk]} continue
  set corners [dict get $arrivals core_clk]
  set seconds [expr {[dict exists $corners $corner_name] ? [dict get $corners $corner_name] : [lindex $corners 1]}]
  set box [[$driver getInst] getBBox]
  lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $seconds]
}
set joined 0
set used {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wrapper [string map {\\ ""} [file dirname [$inst getName]]]/
    set times {}
    dict for {register seconds} $register_times {
      if {[string first $wrapper $register] == 0} { lappend times $seconds }
    }
    if {![llength $times]} { utl::error FLW 933 "no registers found for [$inst getName]" }
    set aim [expr {[mean_of $times] - $sram_lead}]
    # Nets beyond 250 um count only when there is none nearer.
    set best ""
    foreach candidate $candidates {
      lassign $candidate net cx cy seconds
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      set cost [expr {abs($seconds + $sram_delay - $aim) + 0.5e-12 * $distance / $dbu}]
      if {$distance > 250 * $dbu} { set cost [expr {$cost + 1e-9 * $distance / $dbu}] }
      if {[dict exists $used [$net getName]]} continue
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_distance $distance
      }
    }
    dict set used [$best getName] 1
    set out [clock_cell sky130_fd_sc_hd__clkbuf_8 [$inst getName]_${name}_buffer $x $y $best]
    $iterm connect $out
    utl::report [format "%s/%s from %s, %.0f um from its driver, aimed at %.3f ns" [$inst getName] $name \
      [$best getName] [expr {$best_distance / $dbu}] [expr {$aim * 1e9}]]
    incr joined
  }
}
if {$joined != 16} {
  utl::warn FLW 931 "joined $joined SRAM clock pins to the tree, expected 16"
}
clock_legalize

# The new loads slow the leaves beside them, so the local slew repair and
# the leaf balance run again until the repair has nothing left to split.
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [clock_leaves] branches owner
  clock_balance $branches $owner 0.9 Leaf $corner_name $target
  if {![clock_slew_repair 4 1]} break
}

# ----------------------------------------------------------------------------
# SRAM clock aim (SMG_SRAM_REAIM = 1)
# ----------------------------------------------------------------------------
if {[info exists ::env(SMG_SRAM_REAIM)] && $::env(SMG_SRAM_REAIM) == 1} {
set ::sram_lead   $sram_lead
set ::corner_name $corner_name

# Arrival in seconds of a pin's rising clock at the balance corner, or ""
proc clock_pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "" }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk]} { return "" }
  set corners [dict get $arrivals core_clk]
  return [expr {[dict exists $corners $::corner_name] ? [dict get $corners $::corner_name] : [lindex $corners 1]}]
}

# Nets driven by a clkbuf_16 other than a delay cell: {net x y seconds}
proc sram_candidates {} {
  set candidates {}
  foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    # Delay cells are too weak for a further load.
    if {$driver eq "NULL" || [string match clock_delay* [[$driver getInst] getName]]} continue
    if {![regexp {__clkbuf_16} [[[$driver getInst] getMaster] getName]]} continue
    set seconds [clock_pin_arrival [string map {\\ ""} [$driver getName]]]
    if {$seconds eq ""} continue
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $seconds]
  }
  return $candidates
}

# The candidate whose arrival plus delay comes closest to aim near (x y).
# Nets beyond 250 um count only when there is none nearer.
proc sram_choose {candidates x y aim delay used} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net cx cy seconds
    if {[dict exists $used [$net getName]]} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set cost [expr {abs($seconds + $delay - $aim) + 0.5e-12 * $distance / $dbu}]
    if {$distance > 250 * $dbu} { set cost [expr {$cost + 1e-9 * $distance / $dbu}] }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Macro clock pin -> the arrival it aims at, from its wrapper's registers
proc sram_aims {} {
  set register_times [register_arrivals $::corner_name]
  set aims {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [string map {\\ ""} [file dirname [$inst getName]]]/
    set times {}
    dict for {register seconds} $register_times {
      if {[string first $wrapper $register] == 0} { lappend times $seconds }
    }
    if {![llength $times]} { utl::error FLW 933 "no registers found for [$inst getName]" }
    foreach name {clk0 clk1} {
      if {[$inst findITerm $name] ne "NULL"} {
        dict set aims [list $inst $name] [expr {[mean_of $times] - $::sram_lead}]
      }
    }
  }
  return $aims
}

proc leaf_passes {target} {
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [clock_leaves] branches owner
    clock_balance $branches $owner 0.9 Leaf $::corner_name $target
    if {![clock_slew_repair 4 1]} break
  }
}

# SRAM clock aim
# The balance and the splits after the join move the nets that the macros
# hang on, so a macro clock can end up to 0.8 ns after its aim (run P21's
# tree), and a late macro clock eats the hold margin of its address pins,
# whose held drivers hold repair cannot delay (run P20b: -1.226 ns at
# u_chan_bank1 addr1[7]). Each pin over 0.15 ns from its aim moves its
# buffer to the net that now fits best, with the buffer's own delay, and
# the leaves are balanced again.
for {set round 0} {$round < 2} {incr round} {
  set aims [sram_aims]
  set candidates [sram_candidates]
  set moved 0
  set worst 0.0
  set used {}
  dict for {key aim} $aims {
    lassign $key inst name
    set net [[$inst findITerm $name] getNet]
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    dict set used [$input getName] 1
  }
  dict for {key aim} $aims {
    lassign $key inst name
    set net [[$inst findITerm $name] getNet]
    set buffer [[$net getFirstOutput] getInst]
    set arrival [clock_pin_arrival [string map {\\ ""} [$inst getName]]/$name]
    set start   [clock_pin_arrival [string map {\\ ""} [$buffer getName]]/A]
    if {$arrival eq "" || $start eq ""} { utl::error FLW 934 "no clock arrival at [$inst getName]/$name" }
    set off [expr {($arrival - $aim) * 1e9}]
    set worst [expr {max($worst, abs($off))}]
    if {abs($off) <= 0.15} continue
    lassign [$buffer getLocation] x y
    set input [[$buffer findITerm A] getNet]
    dict unset used [$input getName]
    lassign [sram_choose $candidates $x $y $aim [expr {$arrival - $start}] $used] best distance
    dict set used [$best getName] 1
    if {[$best getName] eq [$input getName]} continue
    [$buffer findITerm A] connect $best
    utl::report [format "%s/%s %+.3f ns from its aim, moved to %s, %.0f um away" [$inst getName] $name \
      $off [$best getName] [expr {$distance / $dbu}]]
    incr moved
  }
  utl::report [format "SRAM clock aim, round %d: widest %.3f ns from the aim, %d buffers moved" $round $worst $moved]
  if {!$moved} break
  clock_legalize
  leaf_passes $target
}

}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The gates moved to their registers, so their enable and scan-enable nets
# are long now and are buffered first. The port budgets of the SDC follow
# the registers' mean clock arrival once the tree is built, so it is read
# again here. SDC_FILE is unset at this step. Every cell of the balanced
# tree is held first, since repair_design with its margins otherwise resizes
# delay cells and makes whole taps early (run P15's first tree step: 896
# registers of taps 3 and 15 over 0.25 ns before the mean after it). The
# cells stay held through global routing's repairs.
set held 0
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr held
}
utl::report "Clock tree cells held: $held"
repair_design_helper
estimate_parasitics -placement
source $::env(SMG_FLOW_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
# The widest register offset from its clock's mean at each corner; the
# sign-off window for port registers is 0.5 ns.
foreach corner $corner_names {
  lassign [latency_gap $corner] core_latency axi_latency gap
  set spread {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      set key [expr {[dict exists $corners $corner] ? $corner : [lindex [dict keys $corners] 0]}]
      lappend values [dict get $corners $key]
    }
    set mean [mean_of $values]
    set low  [expr {([tcl::mathfunc::min {*}$values] - $mean) * 1e9}]
    set high [expr {([tcl::mathfunc::max {*}$values] - $mean) * 1e9}]
    lappend spread [format "%s %+.3f/%+.3f ns" $clock $low $high]
  }
  utl::report [format "Mean latency at %s after repair: core_clk %.3f ns, axi_clk %.3f ns; registers from their mean: %s" \
    $corner $core_latency $axi_latency [join $spread {, }]]
}
