# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clocks on the leaves, axi_clk latency, repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc post_cts_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each open macro clock pin joins the core_clk leaf whose driver is nearest,
# so the macro is clocked with the registers around its pins.
set clock_nets [list [[$block findBTerm core_clk] getNet]]
set leaves {}
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
  set net [lindex $clock_nets $i]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf|clkinv|inv)_} [[$inst getMaster] getName]]} {
      set out [post_cts_output $inst]
      if {$out ne "NULL"} { lappend clock_nets $out }
    } elseif {[$inst findITerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::report "[$inst getName]/$name on [$best getName],\
      [format %.0f [expr {$best_distance / $dbu}]] um from its driver"
    incr joined
  }
}
if {$joined != 16} {
  utl::warn FLW 931 "joined $joined SRAM clock pins to the tree, expected 16"
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets of the SDC follow the registers' mean clock arrival once
# the tree is built, so it is read again here. SDC_FILE is unset at this step.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SMG_FLOW_SDC)

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The tree builder leaves the registers behind a clock gate up to a
# nanosecond ahead of the free registers of their clock. A gate whose
# registers are over 100 ps early on average at the slow corner gets delay
# cells at its clock input, and each round is measured again. The estimates
# below are the cells' slow-corner delays, which the next round corrects.
set corner_names {""}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} { set corner_names $::env(CORNERS) }
set corner_name [expr {"slow" in $corner_names ? "slow" : [lindex $corner_names 0]}]
set db [ord::get_db]
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.75
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.45
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.30
  sky130_fd_sc_hd__clkbuf_2        0.15
}

# {clock {instance seconds}} at one corner
proc register_latency {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set key [expr {$corner ne "" && [dict exists $corners $corner] ? $corner : [lindex [dict keys $corners] 0]}]
      dict set found $clock [sta::get_full_name [$pin instance]] [dict get $corners $key]
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[llength $values] ? [::tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

set gates {}
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
  set members {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {__(clkbuf|buf|clkinv|inv)_} [[$load getMaster] getName]]} {
        set out [post_cts_output $load]
        if {$out ne "NULL"} { lappend nets $out }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend members [$load getName]
      }
    }
  }
  if {[llength $members]} { dict set gates [$inst getName] [list $inst $members {}] }
}

set owner {}
dict for {name entry} $gates {
  # The timer's names carry no escapes.
  foreach member [lindex $entry 1] { dict set owner [string map {\\ ""} $member] $name }
}

set number 0
for {set round 0} {$round < 4 && [dict size $gates]} {incr round} {
  set free {}
  set own {}
  set clock_of {}
  dict for {clock registers} [register_latency $corner_name] {
    dict for {register seconds} $registers {
      if {[dict exists $owner $register]} {
        set name [dict get $owner $register]
        dict lappend own $name $seconds
        dict set clock_of $name $clock
      } else {
        dict lappend free $clock $seconds
      }
    }
  }
  set changed 0
  set late 0
  set early 0
  set widest 0.0
  dict for {name entry} $gates {
    lassign $entry gate members added
    if {![dict exists $own $name] || ![dict exists $free [dict get $clock_of $name]]} continue
    set gap [expr {([mean_of [dict get $free [dict get $clock_of $name]]] - [mean_of [dict get $own $name]]) * 1e9}]
    set widest [expr {max($widest, abs($gap))}]
    set sink [$gate findITerm CLK]
    lassign [$gate getLocation] x y

    if {$gap > 0.1} {
      incr early
      while {$gap > 0.1} {
        set choice ""
        foreach {cell delay} $delay_cells {
          if {$delay <= $gap + 0.05} { set choice $cell; set used $delay; break }
        }
        if {$choice eq ""} { lassign [lrange $delay_cells end-1 end] choice used }
        set cell [odb::dbInst_create $block [$db findMaster $choice] clk_gate_delay[incr number]]
        set net  [odb::dbNet_create $block clk_gate_delay${number}_x]
        $net setSigType CLOCK
        [$cell findITerm A] connect [$sink getNet]
        [$cell findITerm X] connect $net
        $sink connect $net
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
        $cell setPlacementStatus PLACED
        lappend added $cell
        set gap [expr {$gap - $used}]
        incr changed
      }
    } elseif {$gap < -0.1 && [llength $added]} {
      # A round that overshot takes the last cell down a size, or out.
      incr late
      set cell [lindex $added end]
      set sizes [dict keys $delay_cells]
      set index [lsearch -exact $sizes [[$cell getMaster] getName]]
      if {$index < [llength $sizes] - 1} {
        $cell swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      } else {
        set out [[$cell findITerm X] getNet]
        set in  [[$cell findITerm A] getNet]
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $in }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
        set added [lrange $added 0 end-1]
      }
      incr changed
    }
    dict set gates $name [list $gate $members $added]
  }
  utl::report [format "Gated branches, round %d: %d early, %d late, widest gap %.3f ns, %d cells added or changed" \
    $round $early $late $widest $changed]
  if {!$changed} break
  global_connect
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# axi_clk latency
# ----------------------------------------------------------------------------
# Every crossing between the domains is timed, so the mean register latency
# of axi_clk is brought within 100 ps of core_clk's at the slow corner. Delay
# cells go at the root of the earlier clock, one at a time, and a cell that
# overshoots is swapped for a shorter one.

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
  set port  [$block findBTerm $early]
  set pin_box [$port getBBox]
  set name  "${early}_delay$inserted"
  set cell  [lindex $delay_cells 0]
  set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -buffer_name $name \
    -net_name ${name}_out \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 15.0 + 5.0 * $inserted}]]]
  set inst [$block findInst [get_full_name $buffer]]
  lassign [latency_gap $corner_name] core_latency axi_latency next_gap
  foreach smaller [lrange [dict keys $delay_cells] 1 end] {
    if {abs($next_gap) <= 0.1 || ($next_gap > 0) == ($gap > 0)} break
    $inst swapMaster [$db findMaster $smaller]
    lassign [latency_gap $corner_name] core_latency axi_latency next_gap
  }
  utl::report [format "%s at the %s root: core_clk %.3f ns, axi_clk %.3f ns" \
    [[$inst getMaster] getName] $early $core_latency $axi_latency]
  set gap $next_gap
  incr inserted
}
if {abs($gap) > 0.1} {
  utl::warn FLW 932 [format "axi_clk mean latency is %.3f ns from core_clk's" [expr {-$gap}]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $corner_names {
  lassign [latency_gap $corner] core_latency axi_latency gap
  utl::report [format "Mean latency at %s after repair: core_clk %.3f ns, axi_clk %.3f ns" \
    $corner $core_latency $axi_latency]
}
