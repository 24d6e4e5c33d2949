# ----------------------------------------------------------------------------
# eco_port_skew.tcl  Port registers' clock arrival toward their clock's mean
# ----------------------------------------------------------------------------
# Sourced by eco.tcl with the routed database, the flow SDC and the extracted
# parasitics loaded. The clock budget of the ports counts from the mean
# arrival of each clock's registers, and the registers that launch or capture
# a port path must lie within 0.5 ns of it at every corner (specification,
# clocking section). The slow corner spreads the most, so it is balanced
# here, toward a window of ECO_SKEW_WINDOW (0.3 ns) either side.
#
# A register outside the window moves its clock pin to a leaf net of the same
# branch (behind the same clock gate, or none) within ECO_SKEW_RADIUS um whose
# registers arrive nearest the mean. An early register with no such net gets
# a delay cell ahead of its clock pin instead. Each round measures again.

set window [expr {[info exists ::env(ECO_SKEW_WINDOW)] ? $::env(ECO_SKEW_WINDOW) : 0.3}]
set radius [expr {[info exists ::env(ECO_SKEW_RADIUS)] ? $::env(ECO_SKEW_RADIUS) : 250}]
set skew_corner slow

# Registers on port paths: data pins reached from an input port, and
# registers whose output reaches an output port, each without another
# register between.
proc port_registers {} {
  set names {}
  set inputs [lsearch -all -inline -not -regexp [get_full_name [all_inputs]] {^(core_clk|axi_clk)$}]
  # Ports among the results have no instance and are passed over.
  foreach pin [concat [all_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                 [all_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
    dict set names [get_full_name $inst] 1
  }
  return $names
}

# The first clock gate or port above a clock net, which names its branch
proc clock_branch {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} { return [$inst getName] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { return none }
    set net $input
  }
  return none
}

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

set skew_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.88
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.37
  sky130_fd_sc_hd__clkbuf_2        0.19
}

set ports [port_registers]
utl::report "Port registers: [dict size $ports]"
set skew_moved 0
set ::eco_skew_count 0
set skew_delayed 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [register_arrivals]
  # mean of each clock over all its registers
  set sums {}
  dict for {name entry} $arrivals {
    lassign $entry clock seconds
    dict lappend sums $clock $seconds
  }
  set mean {}
  dict for {clock values} $sums {
    dict set mean $clock [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  # leaf nets: each clock net that drives registers, with its registers'
  # mean arrival, its branch and its driver's place
  set leaves {}
  set leaf_of {}
  dict for {name entry} $arrivals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set net [$clk getNet]
    dict lappend leaves [$net getName] [lindex $entry 1]
    dict set leaf_of $name $net
  }
  set candidates {}
  foreach net_name [dict keys $leaves] {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set dinst [$driver getInst]
    if {![regexp {__(clkbuf|clkinv)_} [[$dinst getMaster] getName]]} continue
    set values [dict get $leaves $net_name]
    lassign [$dinst getLocation] x y
    lappend candidates [list $net [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] \
      [clock_branch $net] $x $y]
  }
  set outside 0
  set fixed 0
  set worst 0.0
  dict for {name -} $ports {
    if {![dict exists $arrivals $name] || ![dict exists $leaf_of $name]} continue
    lassign [dict get $arrivals $name] clock seconds
    set gap [expr {($seconds - [dict get $mean $clock]) * 1e9}]
    set worst [expr {max($worst, abs($gap))}]
    if {abs($gap) <= $window} continue
    incr outside
    set inst [$block findInst $name]
    set net  [dict get $leaf_of $name]
    set branch [clock_branch $net]
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate cnet cseconds cbranch cx cy
      if {$cbranch ne $branch || $cnet eq $net} continue
      if {abs($cx - $x) + abs($cy - $y) > $radius * $dbu} continue
      set off [expr {abs($cseconds - [dict get $mean $clock]) * 1e9}]
      if {$off < $window * 0.7 && ($best eq "" || $off < $best_off)} {
        set best $cnet
        set best_off $off
      }
    }
    if {$best ne ""} {
      [$inst findITerm CLK] connect $best
      incr skew_moved
      incr fixed
    } elseif {$gap < 0} {
      set choice ""
      foreach {cell delay} $skew_delay_cells {
        if {$choice eq "" && $delay <= -$gap + 0.05} { set choice $cell }
      }
      if {$choice eq ""} continue
      set master [$db findMaster $choice]
      set cell [odb::dbInst_create $block $master eco_skew_delay[incr ::eco_skew_count]]
      set out [odb::dbNet_create $block eco_skew_clk$::eco_skew_count]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
      [$inst findITerm CLK] connect $out
      $cell setLocation [expr {$x - [$master getWidth]}] $y
      $cell setPlacementStatus PLACED
      incr skew_delayed
      incr fixed
    }
  }
  utl::report [format "Port skew, round %d: %d port registers outside %.2f ns (worst %.3f ns), %d moved or delayed" \
    $round $outside $window $worst $fixed]
  if {!$fixed} break
  global_connect
}
utl::report "Port skew: $skew_moved clock pins moved to another leaf, $skew_delayed delay cells"
