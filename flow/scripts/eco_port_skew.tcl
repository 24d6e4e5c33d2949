# ----------------------------------------------------------------------------
# eco_port_skew.tcl  Port registers' clock arrival toward their clock's mean
# ----------------------------------------------------------------------------
# The port budgets count from each clock's mean register arrival, and the
# flow's tree leaves groups of port registers at the die's edges up to 1.3 ns
# from it. Each group outside the window gets a clkbuf_16 of its own, fed
# from the tree point whose arrival, through delay cells, comes nearest the
# mean; every round measures again. Registers behind a clock gate stay there.

set window [expr {[info exists ::env(ECO_SKEW_WINDOW)] ? $::env(ECO_SKEW_WINDOW) : 0.3}]
set radius [expr {[info exists ::env(ECO_SKEW_RADIUS)] ? $::env(ECO_SKEW_RADIUS) : 500}]
set skew_corner slow

source $::env(SMG_SCRIPTS)/eco_clock_procs.tcl

# {register {clock seconds}} at the slow corner, for every register clock pin
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $::skew_corner]} continue
      dict set found [sta::get_full_name [$pin instance]] [list $clock [dict get $corners $::skew_corner]]
    }
  }
  return $found
}

# Delay cells that may go ahead of a new driver, with their slow-corner
# delays, and the new driver's own delay with a group of registers
set chains {
  {}                                                                 0.00
  {sky130_fd_sc_hd__clkbuf_2}                                        0.19
  {sky130_fd_sc_hd__clkdlybuf4s15_1}                                 0.37
  {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_1} 0.74
  {sky130_fd_sc_hd__clkdlybuf4s50_2}                                 0.88
  {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s15_1} 1.25
}
set driver_delay 0.20

# Every net of the two ungated trees, from the ports through buffers and
# inverters, with its driver's place and the upright arrival at its driver
# at the slow corner: {net clock seconds x y}. Delay cells' nets are left
# out, since they can take no further load.
proc tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {core_clk axi_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)\d*_} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          lappend nets [$out getNet]
          if {[regexp {clkdlybuf4s} [[$inst getMaster] getName]]} continue
          # the drivers added here take no further load
          if {[string match eco_skew_* [$inst getName]]} continue
          set pin [get_pins -quiet [string map {\\ ""} [$out getName]]]
          if {$pin eq ""} continue
          set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
          if {![dict exists $arrivals $port $::skew_corner]} continue
          lassign [$inst getLocation] x y
          lappend found [list [$out getNet] $port [dict get $arrivals $port $::skew_corner] $x $y]
        }
      }
    }
  }
  return $found
}

# A cell of the given master at (x y) with its input on net; returns its
# output net.
proc skew_cell {master_name x y net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name eco_skew_[incr ::eco_skew_count]
  set cell [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $out }
  }
  $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
  $cell setPlacementStatus PLACED
  lappend ::skew_cells $cell
  return $out
}

# the timer's names (without escapes) to database instances
set odb_of {}
foreach inst [$block getInsts] { dict set odb_of [string map {\\ ""} [$inst getName]] $inst }

set ports [port_registers]
utl::report "Port registers: [dict size $ports]"
set ::eco_skew_count 0
set ::skew_cells {}
set ::skew_used {}
set ::skew_aims {}
set skew_groups 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  set sums {}
  dict for {name entry} $arrivals {
    lassign $entry clock seconds
    dict lappend sums $clock $seconds
  }
  set mean {}
  dict for {clock values} $sums {
    dict set mean $clock [expr {[::tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
  }
  # port registers outside the window, grouped by their clock net
  set groups {}
  set outside 0
  set worst 0.0
  dict for {name -} $ports {
    if {![dict exists $arrivals $name]} continue
    lassign [dict get $arrivals $name] clock seconds
    set gap [expr {$seconds * 1e9 - [dict get $mean $clock]}]
    set worst [expr {max($worst, abs($gap))}]
    if {abs($gap) <= $window} continue
    set inst [dict get $odb_of $name]
    set net [[$inst findITerm CLK] getNet]
    # registers behind a clock gate stay on its tree
    if {[clock_branch $net] ne $clock} continue
    incr outside
    # groups: registers late or early alike within one 60 um square
    lassign [$inst getLocation] x y
    set key [list $clock [expr {$gap > 0}] [expr {$x / (60 * $dbu)}] [expr {$y / (60 * $dbu)}]]
    dict lappend groups $key [list $inst $clock $gap]
  }
  # The new drivers of the last round against their aim: the median miss
  # corrects the driver delay that this round assumes.
  set misses {}
  dict for {out_name aim} $::skew_aims {
    set values {}
    dict for {name entry} $arrivals {
      if {![dict exists $odb_of $name]} continue
      set clk [[dict get $odb_of $name] findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [[$clk getNet] getName] ne $out_name} continue
      lassign $entry clock seconds
      lappend values [expr {$seconds * 1e9 - [dict get $mean $clock]}]
    }
    if {[llength $values]} { lappend misses [expr {[::tcl::mathop::+ {*}$values] / [llength $values] - $aim}] }
  }
  if {[llength $misses]} {
    set misses [lsort -real $misses]
    set median [lindex $misses [expr {[llength $misses] / 2}]]
    set driver_delay [expr {$driver_delay + $median}]
    utl::report [format "Port skew: the last round's drivers missed their aim by %+.3f ns (median of %d), driver delay now %.3f ns" \
      $median [llength $misses] $driver_delay]
  }
  set ::skew_aims {}
  utl::report [format "Port skew, round %d: %d port registers outside %.2f ns of their clock's mean (worst %.3f ns), %d groups" \
    $round $outside $window $worst [dict size $groups]]
  if {![dict size $groups]} break
  set sources [tree_nets]
  dict for {key members} $groups {
    set net_name [[[[lindex $members 0 0] findITerm CLK] getNet] getName]
    set clock [lindex $members 0 1]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set now [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set gx [expr {$sum_x / [llength $members]}]
    set gy [expr {$sum_y / [llength $members]}]
    # the source net and delay chain whose arrival comes nearest the mean,
    # with 1 ps for each 2 um to the group
    set best ""
    foreach source $sources {
      lassign $source snet sclock sseconds sx sy
      if {$sclock ne $clock} continue
      # a net feeds four new drivers at most, since each adds load to it
      if {[dict exists $::skew_used [$snet getName]] && [dict get $::skew_used [$snet getName]] >= 4} continue
      set distance [expr {(abs($sx - $gx) + abs($sy - $gy)) / double($dbu)}]
      if {$distance > $radius} continue
      foreach {chain delay} $chains {
        set signed [expr {$sseconds * 1e9 + $delay + $driver_delay - [dict get $mean $clock]}]
        set off [expr {abs($signed)}]
        set cost [expr {$off + 0.0005 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $snet $chain]
          set best_cost $cost
          set best_off $off
          set best_sign [expr {$signed < 0 ? -1 : 1}]
        }
      }
    }
    if {$best eq "" || $best_off > $window} continue
    lassign $best snet chain
    dict incr ::skew_used [$snet getName]
    set feed $snet
    foreach cell $chain { set feed [skew_cell $cell $gx $gy $feed] }
    set out [skew_cell sky130_fd_sc_hd__clkbuf_16 $gx $gy $feed]
    foreach member $members { [[lindex $member 0] findITerm CLK] connect $out }
    dict set ::skew_aims [$out getName] [expr {$best_off * $best_sign}]
    incr skew_groups
    utl::report [format "Port skew group: %d registers at %+.3f ns on %s, now from %s through %d delay cells, aimed at %+.3f ns" \
      [llength $members] $now $net_name [$snet getName] [llength $chain] \
      [expr {$best_off * ($best_sign)}]]
  }
  global_connect
  if {$::spefs eq "estimate" || $::design_estimate} { estimate_parasitics -placement }
}
utl::report "Port skew: $skew_groups groups moved to new drivers, [llength $::skew_cells] cells added"
