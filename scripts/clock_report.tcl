# ----------------------------------------------------------------------------
# clock_report.tcl  Clock latency, skew and slew at one corner
# ----------------------------------------------------------------------------
# Run as: ODB=... SDC="FILE ..." CORNER=ss_100C_1v60 [SPEF=...] [PARASITICS=placement]
#         openroad -threads 2 -exit scripts/clock_report.tcl

set clock_names   {core_clk axi_clk}
set mean_corners  {ss_100C_1v60 ff_n40C_1v95}
set mean_limit_ps 100.0
set slew_limit_ps 150.0

proc stop {message} {
  puts "clock_report: $message"
  puts "clock_report: FAIL"
  exit 1
}

proc ps {ui_time} {
  return [expr {[sta::time_ui_sta $ui_time] * 1e12}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {ODB SDC CORNER PDK_ROOT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# The SRAMs have a typical view only, so it stands in every corner.
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

foreach file [list $::env(ODB) {*}$::env(SDC) {*}$libraries {*}$spef] {
  if {![file isfile $file]} { stop "missing $file" }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_db $::env(ODB)
foreach library $libraries {
  read_liberty $library
}

# The SDC's port budgets follow the built tree.
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "from SPEF, read_spef $spef"
} else {
  set estimate [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  if {$estimate ni {placement global_routing}} {
    stop "PARASITICS is $estimate, not placement or global_routing"
  }
  if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -$estimate
  set parasitics "estimated, estimate_parasitics -$estimate (no SPEF given)"
}

# Arrivals are found on demand, so one slack query brings them up to date.
sta::worst_slack_cmd max

puts ""
puts "Clock report at $corner"
puts "  database    $::env(ODB)"
puts "  constraints [join $::env(SDC) {, }]"
puts "  parasitics  $parasitics"

# ----------------------------------------------------------------------------
# Clock-path slew limits as read
# ----------------------------------------------------------------------------
# The limits are taken from the constraints as the timer holds them, so that
# a limit set in a sourced file counts too.
set written [file tempfile sdc_path /tmp/clock_report_sdc]
close $written
write_sdc -no_timestamp $sdc_path
set sdc_file [open $sdc_path]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
file delete $sdc_path

set path_limits {}
foreach line [split $sdc_text \n] {
  if {![string match "set_max_transition *-clock_path*" $line]} continue
  if {![regexp {\s([0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $line -> value]} { stop "no value in: $line" }
  foreach {-> name} [regexp -all -inline {get_clocks \{([^\}]+)\}} $line] {
    foreach clock $name {
      if {![dict exists $path_limits $clock] || $value < [dict get $path_limits $clock]} {
        dict set path_limits $clock $value
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# Latency of the pin edge that a rising source edge causes, midway between
# its early and late arrival, in seconds
proc pin_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
        if {$name ne [sta::get_name $clock]} continue
        lappend times [$path arrival]
      }
      $paths finish
    }
    if {[llength $times]} {
      set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      return [expr {$middle - [$clock time rise]}]
    }
  }
  return ""
}

set checks   {}
set failures 0
proc check {passed message} {
  upvar #0 checks checks failures failures
  lappend checks [format "%-5s %s" [expr {$passed ? "ok" : "FAIL"}] $message]
  if {!$passed} { incr failures }
}

set means {}
set sink_slews {}
set macro_rows {}

puts ""
puts [format "%-9s %7s %9s %9s %9s %9s %10s %9s" clock registers "min ps" "mean ps" "max ps" "skew ps" "slew ps" ">150 ps"]
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} { stop "$name is not defined by [join $::env(SDC) {, }]" }

  set rising {}
  foreach pin [all_registers -clock_pins -rise_clock $name] {
    dict set rising [get_full_name $pin] 1
  }
  set latencies {}
  set falling 0
  set unreached {}
  set worst_slew 0.0
  set over 0
  foreach pin [all_registers -clock_pins -clock $name] {
    set pin_name [get_full_name $pin]
    set slew [ps [get_property $pin slew_max]]
    dict set sink_slews $pin_name $slew
    set latency [pin_latency $pin $clock]
    if {[get_name [[$pin instance] cell]] in $macro_masters} {
      lappend macro_rows [list $pin_name $name $latency $slew]
      continue
    }
    if {![dict exists $rising $pin_name]} {
      incr falling
      continue
    }
    if {$latency eq ""} {
      lappend unreached $pin_name
      continue
    }
    lappend latencies [list [expr {$latency * 1e12}] $pin_name]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_limit_ps} { incr over }
  }

  check [expr {[llength $latencies] > 0}] "$name reaches [llength $latencies] registers"
  check [expr {[llength $unreached] == 0}] \
    "$name has an arrival at every register clock pin ([llength $unreached] without[expr {[llength $unreached] ? ", first [lindex $unreached 0]" : ""}])"
  if {$falling} {
    puts "  note: $falling $name registers take the falling edge and are left out of the figures"
  }
  if {![llength $latencies]} continue

  set sorted [lsort -real -index 0 $latencies]
  set values [lmap entry $sorted {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $name $mean
  puts [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f %10.1f %9d" $name [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $worst_slew $over]
  puts "          earliest [lindex $sorted 0 1]"
  puts "          latest   [lindex $sorted end 1]"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
puts ""
puts [format "%-36s %-9s %11s %14s %9s" "SRAM clock pin" clock "latency ps" "to mean ps" "slew ps"]
foreach row [lsort -index 0 $macro_rows] {
  lassign $row pin_name name latency slew
  if {$latency eq "" || ![dict exists $means $name]} {
    puts [format "%-36s %-9s %11s %14s %9.1f" $pin_name $name "none" "" $slew]
    continue
  }
  set latency [expr {$latency * 1e12}]
  puts [format "%-36s %-9s %11.1f %+14.1f %9.1f" $pin_name $name $latency \
    [expr {$latency - [dict get $means $name]}] $slew]
}
check [expr {[llength $macro_rows] > 0}] "SRAM clock pins found ([llength $macro_rows])"
set unclocked [lsearch -all -inline -index 2 -exact $macro_rows ""]
check [expr {[llength $unclocked] == 0}] "every SRAM clock pin has an arrival ([llength $unclocked] without)"

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}

set tree_pins 0
set worst_tree 0.0
set worst_tree_pin ""
set bare_pins {}
set path_over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr tree_pins
  set pin_name [get_full_name $pin]
  set slew [ps [get_property $pin slew_max]]
  if {$slew > $worst_tree} {
    set worst_tree $slew
    set worst_tree_pin $pin_name
  }
  # The timer lists the drivers of unannotated nets and the pins missing from
  # partly annotated ones. The tree builder's dummy loads drive no net.
  if {[dict exists $unannotated $pin_name] && [$pin net] ne "NULL"
      && [llength [get_pins -quiet -of_objects [$pin net]]] > 1} {
    lappend bare_pins $pin_name
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $path_limits $name]} continue
    set limit [ps [dict get $path_limits $name]]
    if {$slew > $limit} { lappend path_over [list $slew $limit $pin_name] }
  }
}

puts ""
puts [format "Clock tree: %d pins, worst slew %.1f ps at %s" $tree_pins $worst_tree $worst_tree_pin]
check [expr {$tree_pins > 0}] "clock tree pins found ($tree_pins)"
check [expr {[llength $bare_pins] == 0}] \
  "every clock tree net has parasitics ([llength $bare_pins] pins on nets without[expr {[llength $bare_pins] ? ", first [lindex $bare_pins 0]" : ""}])"

if {![dict size $path_limits]} {
  puts "The constraints set no set_max_transition -clock_path, so clock-path slew is held to no SDC limit here."
} else {
  dict for {name limit} $path_limits {
    puts [format "set_max_transition -clock_path on %s: %.1f ps" $name [ps $limit]]
  }
  set path_over [lsort -real -decreasing -index 0 $path_over]
  check [expr {[llength $path_over] == 0}] [format "clock tree pins within set_max_transition -clock_path (%d over%s)" \
    [llength $path_over] [expr {[llength $path_over] ? [format ", worst %.1f ps against %.1f ps at %s" {*}[lindex $path_over 0]] : ""}]]
}

# ----------------------------------------------------------------------------
# Mean latency match at the slow and fast corners
# ----------------------------------------------------------------------------
if {$corner in $mean_corners} {
  if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
    set difference [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
    check [expr {abs($difference) <= $mean_limit_ps}] \
      [format "axi_clk mean latency %+.1f ps from core_clk's (limit %.0f ps)" $difference $mean_limit_ps]
  } else {
    check 0 "axi_clk and core_clk mean latencies both measured"
  }
} else {
  puts "The mean latency match is judged at [join $mean_corners { and }] only."
}
# Clock-pin slew against 150 ps is sign-off's check, made at the typical
# corner; the counts over 150 ps above are for information.

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
puts [join $checks \n]
if {$failures} {
  puts "clock_report $corner: FAIL ($failures of [llength $checks] checks)"
  exit 1
}
puts "clock_report $corner: PASS ([llength $checks] checks)"
