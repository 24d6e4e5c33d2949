# ----------------------------------------------------------------------------
# b1_eco.tcl  Revision B1 by spare cells on the routed base
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set base    $::env(B1_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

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

proc b1_mean {points} {
  set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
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
set b1_functions {
  nand2 {sky130_fd_sc_hd__nand2_1  {A B}      Y}
  nor2  {sky130_fd_sc_hd__nor2_1   {A B}      Y}
  aoi21 {sky130_fd_sc_hd__a21oi_1  {A1 A2 B1} Y}
  oai21 {sky130_fd_sc_hd__o21ai_1  {A1 A2 B1} Y}
  mux2  {sky130_fd_sc_hd__mux2_1   {A0 A1 S}  X}
  xor2  {sky130_fd_sc_hd__xor2_1   {A B}      X}
  inv   {sky130_fd_sc_hd__inv_1    {A}        Y}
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

proc b1_is_free {inst inputs output} {
  foreach pin $inputs {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![b1_is_tie $net]} { return 0 }
  }
  set net [[$inst findITerm $output] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}

set b1_touched [dict create]
set b1_used    [dict create]

proc b1_touch {net} {
  dict set ::b1_touched [$net getName] $net
}

# Spares and their tie nets are dont_touch, which odb holds against any
# change of connection, so the flag is lifted for the edit and set again.
proc b1_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    b1_touch $old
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
  b1_touch $net
}

proc b1_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 964 "net $name already exists" }
  return [odb::dbNet_create $block $name]
}

# Takes the free spare of a function nearest a point, connects its inputs in
# pin order and drives a new net from it. Returns that net.
proc b1_gate {function point inputs output change} {
  lassign [dict get $::b1_functions $function] master pins out_pin
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst $::b1_spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::b1_used [$inst getName]]} continue
    if {![b1_is_free $inst $pins $out_pin]} continue
    lassign [b1_location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 965 "no free $function spare left" }

  foreach pin $pins net $inputs { b1_connect $best $pin $net }
  set net [b1_new_net $output]
  b1_connect $best $out_pin $net

  dict set ::b1_used [$best getName] [list $change $output]
  utl::report [format "%-8s %-24s %-28s %6.1f um from its target" $function [$best getName] $output \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $net
}

proc b1_at {nets} {
  set points {}
  foreach net $nets {
    set driver [b1_driver $net]
    if {$driver ne "NULL"} { lappend points [b1_location $driver] }
  }
  return [b1_mean $points]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
source $::env(SMG_SCRIPTS)/grt_pre.tcl
log_cmd global_route -start_incremental

set arbitration [expr {![info exists ::env(B1_ARBITRATION)] || $::env(B1_ARBITRATION) ne "0"}]
if {$arbitration} {
  source $::env(SMG_SCRIPTS)/b1_arbitration.tcl
} else {
  utl::report "Arbitration change left out (B1_ARBITRATION = 0)"
}
source $::env(SMG_SCRIPTS)/b1_gram_sat.tcl

# Every used spare must have left its tie net.
dict for {name entry} $b1_used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [b1_is_tie [$iterm getNet]]} {
      utl::error FLW 966 "$name [[$iterm getMTerm] getName] is still tied"
    }
  }
}
utl::report "Spare cells used: [dict size $b1_used]"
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
  puts $map [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $change $output]
}
close $map

if {[info exists ::env(B1_STOP_AFTER)] && $::env(B1_STOP_AFTER) eq "edit"} {
  utl::report "B1 stopped after the edits (B1_STOP_AFTER = edit)"
  exit
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
dict for {name net} $b1_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "Nets to route again: [dict size $b1_touched]"
set touched [open $reports/b1_touched_nets.txt w]
puts $touched [join [lsort [dict keys $b1_touched]] \n]
close $touched

log_cmd global_route -end_incremental -congestion_report_file $reports/b1_congestion.rpt
log_cmd write_db $results/b1_2_grt.odb

log_cmd detailed_route -output_drc $reports/b1_route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $reports/b1_antennas.log]
utl::report "Antenna violations after routing: $antenna_nets nets"
if {![design_is_routed]} { utl::error FLW 967 "the B1 change left nets unrouted" }

log_cmd write_db $results/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $results/6_1_fill.sdc
