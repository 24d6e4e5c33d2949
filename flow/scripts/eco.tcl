# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on a routed database
# ----------------------------------------------------------------------------
# The sign-off run's extracted parasitics of the base database stand in for
# the flow's estimates; nets that the edits change are estimated.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl

set base    $::env(ECO_BASE_RESULTS)
set spefs   $::env(ECO_SPEF_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# ECO_BASE_ODB names another stage's database of the base variant (a trial
# on the tree's database, with ECO_SPEF_DIR = estimate). Rounds after the
# first read the previous round's routed database (ECO_INPUT_ODB).
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] && $::env(ECO_BASE_ODB) ne "" ? $::env(ECO_BASE_ODB) : "6_final.odb"}]
set input_odb [expr {[info exists ::env(ECO_INPUT_ODB)] && $::env(ECO_INPUT_ODB) ne "" ? $::env(ECO_INPUT_ODB) : "$base/$base_odb"}]
set round  [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne "" ? $::env(ECO_ROUNDS) : 1}]
foreach value [list $round $rounds] {
  if {![string is integer -strict $value] || $value < 1} { utl::error FLW 963 "ECO_ROUND and ECO_ROUNDS must be counts from 1, not $round and $rounds" }
}
set sram_place_slew [expr {[info exists ::env(ECO_SRAM_PLACE_SLEW)] ? $::env(ECO_SRAM_PLACE_SLEW) : ""}]
if {$sram_place_slew ne "" && (![string is double -strict $sram_place_slew] || $sram_place_slew < 0)} {
  utl::error FLW 976 "ECO_SRAM_PLACE_SLEW must be a slew in ns, or empty or 0 to leave the step out, not $sram_place_slew"
}
if {$sram_place_slew ne "" && $sram_place_slew == 0} { set sram_place_slew "" }
log_cmd read_db $input_odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform's barred cells stay barred. Without this the repairs took
# probec_p_8 as a buffer (run P16g), a probe cell whose output lies on met5,
# above the top routing layer, and the detailed router stopped on its pin
# (signal 6 in GuideProcessor::genGuides).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SMG_SCRIPTS)/eco_checks.tcl

# The flow SDC with the tree built gives port budgets against this tree.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics of the routed database. A net that the edits create or
# change is estimated from its global route.
#
# ECO_SPEF_DIR names a sign-off run's parasitics folder, or is "extract": the
# ECO then extracts the database itself (eco_extract.tcl, with the rules that
# sign-off reads), as each round after the first does.
#
# Extracts a routed database at the slow and fast corners, each in a session
# of its own side by side, into folder, and returns the folder.
set extract_threads [expr {max(1, $::env(NUM_CORES) / 2)}]
proc eco_extract {odb folder} {
  file mkdir $folder
  set script $::env(SMG_SCRIPTS)/eco_extract.tcl
  set jobs {}
  foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    file delete -force $folder/$name.spef
    append jobs "ODB=$odb CORNER=$corner SPEF=$folder/$name.spef openroad -no_init -threads $::extract_threads -exit $script > $folder/$corner.log 2>&1 & pids=\"\$pids \$!\"; "
  }
  set command "pids=; ${jobs}status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
  utl::report "Extracting $odb into $folder"
  if {[catch {exec bash -c $command} message]} {
    utl::error FLW 961 "the extraction of $odb failed ($message); logs in $folder"
  }
  foreach name {ss_100C_1v60 ff_n40C_1v95} {
    if {![file isfile $folder/$name.spef] || [file size $folder/$name.spef] == 0} {
      utl::error FLW 962 "the extraction wrote no $folder/$name.spef"
    }
  }
  return $folder
}

proc read_parasitics {} {
  if {$::spefs eq "estimate"} {
    log_cmd estimate_parasitics -placement
    return
  }
  if {$::spefs eq "extract"} {
    set ::spefs [eco_extract $::input_odb $::results/eco_rc_round$::round]
  }
  foreach {corner file} [list slow $::spefs/ss_100C_1v60.spef fast $::spefs/ff_n40C_1v95.spef] {
    if {![file exists $file]} { utl::error FLW 950 "missing parasitics file $file" }
    log_cmd read_spef -corner $corner $file
  }
}
# The parasitics are read before the SDC, since its port budgets count from
# the clock arrival, and again after it, since a load that it sets is timed
# rightly only once they are read after it. The SDC is read once: an input
# delay with a reference pin can't be replaced.
read_parasitics
log_cmd read_sdc $::env(SMG_FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics

proc report_state {label} {
  sta::worst_slack_cmd max
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  utl::report [format "%s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" \
    $label [expr {$setup * 1e9}] [expr {$hold * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_${label}_electrical.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $::reports/eco_${label}_hold.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $::reports/eco_${label}_setup.rpt
  utl::report "$label: slew, capacitance and fanout violators in $::reports/eco_${label}_electrical.rpt"
}
# Fills the rows and writes the ECO's result
proc eco_finish {} {
  log_cmd filler_placement $::env(FILL_CELLS)
  # global_connect skips dont_touch cells, which left the supply pins of
  # P19's copied clock cells on no net, so they are freed around it.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
  }
  if {$loose > 0} { utl::error FLW 990 "$loose supply pins are on no net after global_connect" }
  check_placement
  log_cmd write_db $::results/6_1_fill.odb
  log_cmd write_sdc -no_timestamp $::results/6_1_fill.sdc
}

# Violations on the current parasitics: worst setup and hold (ns) and the
# number of slew, capacitance and fanout violators
proc eco_violations {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $count]
}

# Labels of the first round's reports stay as they were before rounds.
set tag [expr {$round == 1 ? "" : "round${round}_"}]
report_state ${tag}before
lassign [eco_violations] setup hold count
utl::report [format "Round %d of %d starts at setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violators" \
  $round $rounds $setup $hold $count]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# A round edits the database on the parasitics it has, legalizes the new and
# resized cells, and routes the nets whose pins changed or moved again. The
# edits time those nets only by their estimates, and the congested
# incremental route sends some of them the long way (run P16i: an ECO buffer
# on a 308 fF detour on the worst path, design review row C21). So with
# ECO_ROUNDS above 1 the routed result is extracted (eco_extract) and the
# next round, in a session of its own, repairs it on its own wire, until
# timing and the electrical limits hold on that extraction or the rounds are
# spent. Each round starts from the database, since a second round in the
# same session found the global router's routes of the first round's
# box-guided nets short of their pins (RSZ-0074, seen on a small block).
# The clock-pin step runs in the first round only.
proc inst_key {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [inst_key [$iterm getInst]]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  return [lsort $pins]
}

# Every instance's master, place and status, and every signal net's pins, so
# that the nets whose pins change or move in a round are found afterwards.
proc snapshot {} {
  set block [ord::get_db_block]
  set ::before_inst {}
  foreach inst [$block getInsts] {
    dict set ::before_inst [$inst getName] [list [inst_key $inst] [$inst getPlacementStatus]]
  }
  set ::before_net {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set ::before_net [$net getName] [net_key $net]
  }
  utl::report "Snapshot: [dict size $::before_inst] instances, [dict size $::before_net] signal nets"
}

# The ECO's global routes negotiate congestion as long as the flow's own
# (GLOBAL_ROUTE_ARGS: 30 iterations). With 5, run P16k's second round ended
# with overflow in gcells of no capacity over u_chan_bank1 and sent a net
# across the macro (design review row C33).
set ::grt_iterations 30
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : ""}]
set trial [expr {$stop_after eq "edit"}]
log_cmd remove_fillers

source $::env(FASTROUTE_TCL)
source $::env(SMG_SCRIPTS)/padding.tcl
# The layer adjustments of the flow's global route, and its clock nets
# without non-default rules; the incremental global route then reroutes the
# nets that the edits change.
source $::env(SMG_SCRIPTS)/grt_pre.tcl
# The resizer takes every net the short way, so the nets that the router
# detoured are buffered at their drivers from the extracted parasitics.
source $::env(SMG_SCRIPTS)/detour_buffers.tcl
set ::detour_count 1000
source $::env(SMG_SCRIPTS)/eco_macro_outputs.tcl
source $::env(SMG_SCRIPTS)/eco_pin_fixes.tcl

# The SRAM address and mask pins are driven by held inverter pairs whose
# input net comes straight from the wrapper's flop, and the resizer can't
# buffer it. Where such a pin misses hold, a delay cell goes between the flop
# and the pair; the flop's other loads (the scan chain) stay on its net. The
# chain steps up while hold misses and down while setup at the pin does.
#
# Delay steps, each a chain of cells (ff delays about 0.10, 0.14, 0.29,
# 0.35, 0.43 and 0.58 ns; ss about 2.5 times that)
set hold_steps {
  {sky130_fd_sc_hd__clkdlybuf4s15_1}
  {sky130_fd_sc_hd__clkdlybuf4s25_1}
  {sky130_fd_sc_hd__clkdlybuf4s50_1}
  {sky130_fd_sc_hd__dlygate4sd3_1}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
}

# Sets the chain ahead of a held pair input to the masters given: cells are
# added at its end or taken off, then each is given its master. Returns the
# chain's cells.
proc set_chain {cells input masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pair [$input getInst]
  while {[llength $cells] < [llength $masters]} {
    set last [lindex $cells end]
    set out [[$last findITerm X] getNet]
    set name [eco_new_name eco_hold_ ::eco_hold_count]
    set master [$db findMaster [lindex $masters [llength $cells]]]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $pair setDoNotTouch 0
    $out setDoNotTouch 0
    $input disconnect
    [$cell findITerm A] connect $out
    [$cell findITerm X] connect $net
    $input connect $net
    $pair setDoNotTouch 1
    $out setDoNotTouch 1
    $net setDoNotTouch 1
    lassign [$last getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  while {[llength $cells] > [llength $masters]} {
    set last [lindex $cells end]
    set in_net [[$last findITerm A] getNet]
    set out [[$last findITerm X] getNet]
    $pair setDoNotTouch 0
    $in_net setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out
    $input connect $in_net
    $pair setDoNotTouch 1
    $in_net setDoNotTouch 1
    set cells [lrange $cells 0 end-1]
  }
  foreach cell $cells master $masters {
    if {[[$cell getMaster] getName] ne $master} { $cell swapMaster [$db findMaster $master] }
  }
  return $cells
}

proc sram_pin_slack {pin_name side} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return 1.0 }
  set paths [find_timing_paths -path_delay $side -to $pin]
  if {![llength $paths]} { return 1.0 }
  return [expr {[get_property [lindex $paths 0] slack] * 1e9}]
}

# Delay cells ahead of the held pairs of SRAM pins that miss hold
proc sram_hold_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sram_delays {}
  foreach path [find_timing_paths -path_delay min -group_path_count 400 -slack_max 0.05] {
    set pin [get_property $path endpoint]
    if {[catch {$pin instance} inst] || $inst eq "NULL"} continue
    set odb_inst [$block findInst [get_full_name $inst]]
    if {$odb_inst eq "NULL" || ![[$odb_inst getMaster] isBlock]} continue
    set pin_name [get_full_name $pin]
    if {[dict exists $sram_delays $pin_name]} continue
    # only pins behind a held inverter pair
    set iterm [$odb_inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set second [[$iterm getNet] getFirstOutput]
    if {$second eq "NULL" || [[[$second getInst] getMaster] getName] ni {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}} continue
    set first [[[[$second getInst] findITerm A] getNet] getFirstOutput]
    if {$first eq "NULL" || [[[$first getInst] getMaster] getName] ni {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__inv_16}} continue
    set input [[$first getInst] findITerm A]
    set flop_net [$input getNet]
    lassign [[$first getInst] getLocation] x y
    set name [eco_new_name eco_hold_ ::eco_hold_count]
    set master [$db findMaster [lindex $::hold_steps 0 0]]
    set cell [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    set pair [$first getInst]
    $flop_net setDoNotTouch 0
    $pair setDoNotTouch 0
    $input disconnect
    [$cell findITerm A] connect $flop_net
    [$cell findITerm X] connect $out
    $input connect $out
    $pair setDoNotTouch 1
    $flop_net setDoNotTouch 1
    $out setDoNotTouch 1
    $cell setLocation [expr {$x - [$master getWidth]}] $y
    $cell setPlacementStatus PLACED
    dict set sram_delays $pin_name [list [list $cell] 0 $input]
  }
  utl::report "SRAM pins with a hold delay cell: [dict size $sram_delays]"
  for {set step 0} {$step < 6 && [dict size $sram_delays]} {incr step} {
    if {$::spefs eq "estimate"} { estimate_parasitics -placement }
    set changed 0
    dict for {pin_name entry} $sram_delays {
      lassign $entry cells index input
      set hold [sram_pin_slack $pin_name min]
      set setup [sram_pin_slack $pin_name max]
      if {$hold < 0.05 && $setup > 0.5 && $index < [llength $::hold_steps] - 1} {
        incr index
      } elseif {$setup < 0.05 && $index > 0} {
        incr index -1
      } else {
        continue
      }
      set cells [set_chain $cells $input [lindex $::hold_steps $index]]
      dict set sram_delays $pin_name [list $cells $index $input]
      incr changed
    }
    utl::report "SRAM hold cells, step $step: $changed resized"
    if {!$changed} break
  }
}

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && $level <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend routing_layers $layer
  }
}
set drt_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]

# Rerouted long nets can break the antenna rule again. The session holds the
# global route, so the stock repair (diodes, then the detailed router again)
# runs up to ECO_ANTENNA_ROUNDS times; what is left is reported.
proc eco_antenna_passes {} {
  set nets [check_antennas]
  for {set pass 1} {$pass <= $::antenna_rounds && $nets > 0} {incr pass} {
    utl::report "Round $::round, antenna pass $pass: $nets nets over the ratio"
    log_cmd repair_antennas
    utl::report "Guides marked congested by the antenna repair's route, written again unmarked: [eco_unmark_congested_guides]"
    log_cmd detailed_route {*}$::drt_args
    set nets [check_antennas]
  }
  utl::report "Round $::round, antenna violations after the ECO's routing: $nets nets"
  check_antennas -report_file $::reports/eco_${::tag}antennas.log
  return $nets
}
snapshot

# Nets in the previous round's detailed-routing violations are routed again
# whole. Their wires stay otherwise, and the router's repair works in tiles
# too small to take such a net round a macro: run P16j's second round kept
# the first round's five met2 shorts across u_chan_bank1 through all 64
# passes. ECO_DRC_REPORT names another variant's report for a round that
# continues it.
set drc_report [expr {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""
  ? $::env(ECO_DRC_REPORT) : ($round > 1 ? "$reports/eco_route_drc.rpt" : "")}]
set drc_nets {}
if {$drc_report ne ""} {
  if {![file isfile $drc_report]} { utl::error FLW 967 "missing detailed-routing report $drc_report" }
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend drc_nets $name }
  }
  close $stream
  set drc_nets [lsort -unique $drc_nets]
  utl::report "Nets in the violations of [file tail $drc_report]: [llength $drc_nets] [lrange $drc_nets 0 9]"
}

# The global router reads the database's guides when it is first asked for
# a route. Asked first inside a repair, after an edit, it finds the edited
# net's guides short of its new pins and stops the repair (RSZ-0074, seen on
# a small block), so the guides are read before any edit.
if {!$trial && $round == 1} {
  if {![grt::have_routes]} { utl::error FLW 964 "$input_odb holds no global-route guides" }
  log_cmd global_route -start_incremental
}

# --------------------------------------------------------------------------
# 1. Port register clock arrival (step 0 in the first round only)
# --------------------------------------------------------------------------
# The resizer finds long wires, and the new clock nets get their wire, only
# on estimated parasitics: with the extracted ones alone the new nets count
# no wire, and run P13e left a 296 fF address wire at 3.1 ns of slew and its
# new clock groups up to 0.97 ns off the mean. With ECO_DESIGN_ESTIMATE the
# clock groups and the slew repair run on placement estimates, and the
# extracted parasitics are read again for the timing repair.
set design_estimate [expr {[info exists ::env(ECO_DESIGN_ESTIMATE)] && $::env(ECO_DESIGN_ESTIMATE)}]
if {$round == 1} {
  if {$design_estimate} { log_cmd estimate_parasitics -placement }
  if {[info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW)} {
    source $::env(SMG_SCRIPTS)/eco_port_skew.tcl
  }
}
# Register clock pins to nearby leaves on the extracted parasitics (runs
# P16e on); new clock drivers (eco_port_skew.tcl) were runs P13e and P13f.
# A later round measures the window and the clock-pin slew again on its own
# extraction, without step 0.
set ::clock_changes 0
if {[info exists ::env(ECO_CLOCK_PINS)] && $::env(ECO_CLOCK_PINS)} {
  if {[catch {source $::env(SMG_SCRIPTS)/eco_clock_pins.tcl} message]} {
    puts $::errorInfo
    utl::error FLW 956 "the clock-pin step failed: $message"
  }
}

# axi_clk's root delay cell for its weaker size (eco_axi_root.tcl), from the
# second round on with ECO_AXI_ROOT = 1. On run P16n axi_clk's mean latency
# lay 114.3 ps after core_clk's at ss_100C_1v60 against the 100 ps that the
# clocking section allows.
if {$round > 1 && [info exists ::env(ECO_AXI_ROOT)] && $::env(ECO_AXI_ROOT) ne "" && $::env(ECO_AXI_ROOT)} {
  source $::env(SMG_SCRIPTS)/eco_axi_root.tcl
  utl::report "Round $round: axi_clk root cells exchanged: [eco_axi_root]"
}

# A later round with nothing to repair ends the ECO on the previous round's
# routing: timing and the limits met on its extraction, no clock change, no
# net in the previous round's routing violations, no SRAM input pin over its
# limit (eco_pin_fixes.tcl) and no net over an antenna ratio.
# The SRAM input driver move is off unless ECO_SRAM_PIN_SLEW is set: on run
# P16l's third round the legalizer found no free site near the pins and put
# u_stage_mem's addr1[5] driver 16 um further from its first inverter, and
# the pin went from 0.04003 to 0.04215 ns (eco_pin_fixes.tcl).
set sram_pin_slew [expr {[info exists ::env(ECO_SRAM_PIN_SLEW)] ? $::env(ECO_SRAM_PIN_SLEW) : ""}]
# Exchanges of held drivers of one master (eco_pin_fixes.tcl) for SRAM input
# pins over ECO_SRAM_SWAP_SLEW (ns), from the second round on. Off unless
# the variable is set: tried at 0.0398 on runs P16n and P16o, the exchange
# mended the pin it took, but its partner ended over the limit (u_stage_mem
# addr1[3] at 0.04125 and 0.04323 ns; on P16o, with the trials fixed, 3.6 ps
# over the prediction), since the placement estimates miss the routed wire
# of the new site.
set sram_swap_slew [expr {[info exists ::env(ECO_SRAM_SWAP_SLEW)] ? $::env(ECO_SRAM_SWAP_SLEW) : ""}]
# Placement of the held pair in front of its pin (eco_pin_fixes.tcl) for
# SRAM input pins over ECO_SRAM_PLACE_SLEW (ns, read at the top), from the
# second round on. Only pins whose pair the step would shorten count as left
# to repair, so that a pin with no better site does not keep the rounds going.
set sram_pins_over 0
if {$round > 1 && $sram_swap_slew ne ""} {
  set sram_pins_over [eco_sram_pin_drivers $sram_swap_slew 0]
  utl::report "Round $round: SRAM input pins over $sram_swap_slew ns: $sram_pins_over"
}
set sram_place_over 0
if {$round > 1 && $sram_place_slew ne ""} {
  set sram_place_over [eco_sram_driver_place $sram_place_slew 0]
  utl::report "Round $round: SRAM input pins over $sram_place_slew ns whose pair can be shortened: $sram_place_over"
}
set input_antennas 0
if {$round > 1} {
  set input_antennas [check_antennas -report_file $reports/eco_${tag}input_antennas.log]
  utl::report "Round $round: nets over an antenna ratio on the input: $input_antennas"
}
if {$round > 1 && $setup >= 0.0 && $hold >= 0.0 && $count == 0 && $::clock_changes == 0
    && [llength $drc_nets] == 0 && $sram_pins_over == 0 && $sram_place_over == 0 && $input_antennas == 0} {
  utl::report "Round $round: nothing to repair, the previous round's routing is the result"
  eco_finish
  exit
}

# --------------------------------------------------------------------------
# 2. Slew, capacitance and fanout
# --------------------------------------------------------------------------
# Buffers at detoured drivers and SRAM outputs, and the SRAM hold cells, are
# database edits that the resizer does not see. After its first command on
# extracted parasitics it tracks such edits as nets without parasitics, and
# its next command stops (EST-0104); so from the second round on, where the
# repairs run without the incremental route, these edits come first.
proc eco_buffers {} {
  detour_buffers $::reports/eco_${::tag}detour_violators.rpt
  set count [eco_macro_output_buffers $::reports/eco_${::tag}macro_violators.rpt]
  utl::report "Round $::round: SRAM output pins buffered: $count"
}
if {$round > 1} {
  # on the routed input, before any other edit (eco_pin_fixes.tcl)
  if {$input_antennas > 0} {
    utl::report "Round $round: antenna diodes added: [eco_antenna_diodes $reports/eco_${tag}input_antennas.log]"
  }
  if {$sram_swap_slew ne "" && $sram_pins_over > 0} {
    utl::report "Round $round: SRAM pin driver exchanges: [eco_sram_driver_swaps $sram_swap_slew]"
    if {$::eco_estimated} { read_parasitics }
  }
  if {$sram_pin_slew ne ""} {
    utl::report "Round $round: SRAM pin drivers moved: [eco_sram_pin_drivers $sram_pin_slew]"
  }
  if {$sram_place_over > 0} {
    utl::report "Round $round: SRAM pin driver pairs placed at their pins: [eco_sram_driver_place $sram_place_slew]"
    eco_sram_pairs_legalize
  }
  eco_buffers
  sram_hold_chains
}
# The clock-pin step's edits leave placement estimates stale. From the
# second round on, the nets that repair_design changes are estimated by
# their Steiner trees, as in the timing repair below, not by a wire-load
# model (design review row C32).
if {$::spefs eq "estimate" || ($design_estimate && $round == 1)} { log_cmd estimate_parasitics -placement }
if {$round > 1} { est::set_parasitics_src placement }
log_cmd repair_design -verbose -slew_margin 10 -cap_margin 10
if {$design_estimate && $round == 1 && $::spefs ne "estimate" && [catch read_parasitics message]} {
  utl::warn FLW 952 "extracted parasitics not read again ($message), placement estimates stay"
  log_cmd estimate_parasitics -placement
}
if {$round == 1} { eco_buffers }
report_state ${tag}after_design

# --------------------------------------------------------------------------
# 3. Setup, then hold
# --------------------------------------------------------------------------
# On a routed database repair_timing times the nets it changes from the
# incremental global route. On a database that an earlier round had routed,
# that route came back short of the changed pins (RSZ-0074, GRT-0703) and the
# buffer removal move stopped on signal 11 (Resizer::stitchTrees), even after
# a full global route, on a small block. From the second round on the edits
# are made without the incremental route, and a copy of the command that
# leaves the parasitics source at placement times the changed nets by their
# Steiner trees; the global route after the edits routes every net, and the
# next round's extraction gives their wire.
set repair_timing repair_timing
if {$round > 1} {
  set forced {  if { [design_is_routed] } {
    est::set_parasitics_src "detailed_routing"
  }}
  set body [info body repair_timing]
  if {[string first $forced $body] < 0} { utl::error FLW 965 "repair_timing no longer sets its parasitics source as this round expects" }
  proc eco_repair_timing {args} [string map [list $forced {  est::set_parasitics_src "placement"}] $body]
  set repair_timing eco_repair_timing
}
if {$::spefs eq "estimate"} { estimate_parasitics -placement }
log_cmd $repair_timing -setup -setup_margin 0.05 -verbose
if {$round == 1} { sram_hold_chains }
if {$::spefs eq "estimate"} { estimate_parasitics -placement }
log_cmd $repair_timing -hold -hold_margin 0.05 -verbose
report_state ${tag}after_timing

# --------------------------------------------------------------------------
# 4. Legalize new and resized cells only
# --------------------------------------------------------------------------
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::before_inst $name]} {
    incr added
    continue
  }
  lassign [dict get $::before_inst $name] key status
  # SRAM driver pairs stay where their step placed them
  if {$inst in $::eco_pair_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    continue
  }
  # resized, or moved by a repair: left free for the legalizer
  if {$key ne [inst_key $inst]} {
    incr resized
    continue
  }
  # Tie cells stay free: their padding (padding.tcl) holds only for cells
  # that the legalizer moves, and a locked one took a new neighbour at its
  # side (run P15e's first ECO: DPL-0011 at spare_1415_1704_tie0).
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name entry} $::before_inst {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::report "Round $round, ECO cells: $added added, $resized resized or moved, $removed removed"
source $::env(SMG_SCRIPTS)/padding.tcl
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

eco_check_dont_use
if {$round == 1} { log_cmd write_db $results/eco_1_edit.odb }
if {$round > 1 && $trial} { log_cmd write_db $results/eco_${tag}edit.odb }
if {$trial} {
  utl::report "ECO stopped after the edits (ECO_STOP_AFTER = edit)"
  exit
}

# --------------------------------------------------------------------------
# 5. Routing of the changed nets
# --------------------------------------------------------------------------
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $::before_net $name] && [dict get $::before_net $name] eq [net_key $net]
      && $name ni $drc_nets} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend changed_nets $name
}
set changed [llength $changed_nets]
utl::report "Round $round, nets to route again: $changed"

# Guides
# The incremental global route (a full one from the second round on) gives
# the changed nets their guides, and a net whose guides miss a pin or fall
# into two parts gets its pins' box on every routing layer instead
# (eco_guides.tcl). Unchanged nets keep their wires. Box guides for every changed
# net did not converge (run P16e: 11,515 violations after the first pass,
# 4,126 after the seventeenth, 6,636 after the eighteenth).
if {$round == 1} {
  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations $::grt_iterations \
    -congestion_report_file $reports/eco_${tag}congestion.rpt
} else {
  log_cmd global_route -allow_congestion -congestion_iterations $::grt_iterations \
    -congestion_report_file $reports/eco_${tag}congestion.rpt
}
source $::env(SMG_SCRIPTS)/eco_guides.tcl
# A changed clock net gets box guides too: the incremental route, which
# ends congested, sent them on detours of several times their pins' span
# (run P16g: about 1.7 mm of guides for core_clk_tap9_even_out, whose pins
# lie within 415 um, design review row C22). So does a changed signal net
# that it sent the long way (eco_guides_detoured), since the round's
# repairs sized its driver for the short way.
set boxed_nets {}
set boxed 0
set detoured 0
set clock_boxed 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_boxed [eco_box_guides $net $routing_layers [expr {5 * $dbu}]]
    lappend boxed_nets $net
    continue
  }
  if {![eco_guides_connected $net]} {
    utl::report "Box guides for $name: its global-route guides miss a pin or fall apart"
    incr boxed [eco_box_guides $net $routing_layers [expr {5 * $dbu}]]
    lappend boxed_nets $net
    continue
  }
  if {[eco_guides_detoured $net]} {
    utl::report [format "Box guides for %s: guides of %.0f um for a pin span of %.0f um" \
      $name [eco_guide_length $net] [eco_pin_span $net]]
    incr detoured [eco_box_guides $net $routing_layers [expr {5 * $dbu}]]
    lappend boxed_nets $net
  }
}
utl::report "Round $round, changed clock nets given box guides: $clock_boxed"
utl::report "Round $round, changed nets: $changed, given box guides: $boxed for their pins, $detoured for a detour"
# No changed net may keep a guide that a macro obstructs (design review row
# C33): the round stops here, before the detailed route, and names them.
set blocked {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net in $boxed_nets} continue
  set hits [eco_guides_obstructed $net]
  if {[llength $hits]} { lappend blocked "$name ([join $hits {, }])" }
}
utl::report "Round $round, changed nets with guides over a macro's obstruction: [llength $blocked]"
if {[llength $blocked]} {
  utl::error FLW 968 "[llength $blocked] changed nets have guides that a macro obstructs: [join [lrange $blocked 0 4] {; }]"
}
if {$round == 1} { log_cmd write_db $results/eco_2_guides.odb }
if {$stop_after eq "grt"} {
  utl::report "ECO stopped after the guides (ECO_STOP_AFTER = grt)"
  exit
}

log_cmd detailed_route {*}$drt_args
if {$round == 1} { log_cmd write_db $results/eco_3_route.odb }
# A round before the last leaves its antenna misses to the last one, whose
# repair covers every net: each pass costs a detailed route, and the diodes
# of an earlier round would only be timed again.
if {$round == $rounds} {
  eco_antenna_passes
} else {
  utl::report "Round $round, antenna violations left to the last round: [check_antennas] nets"
}
if {![design_is_routed]} { utl::error FLW 951 "the ECO left nets unrouted in round $round" }

# The last round fills the rows and writes the stage's result; an earlier
# one leaves its routed database to the next round.
if {$round < $rounds} {
  log_cmd write_db $results/eco_round$round.odb
  utl::report "Round $round of $rounds: routed database in $results/eco_round$round.odb, nets rerouted: $changed"
  exit
}
eco_finish
