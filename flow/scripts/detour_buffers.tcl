# ----------------------------------------------------------------------------
# detour_buffers.tcl  Buffers at the drivers of detoured nets
# ----------------------------------------------------------------------------

# repair_design sizes and buffers a net by its Steiner tree, so a net that
# the router takes the long way round a macro keeps a driver sized for the
# short way. Each net still over a slew or capacitance limit on the current
# parasitics gets a buf_16 beside its driver, or its driver sized up where it
# is already a buffer or inverter. Clock nets, held nets and macro outputs
# are left alone. Returns the nets changed.
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

proc violator_net {name} {
  set block [ord::get_db_block]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set pin [string range $name [expr {[string last / $name] + 1}] end]
  foreach candidate [list $instance [string map {[ \\[ ] \\]} $instance]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
  }
  return "NULL"
}

proc detour_buffers {report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set nets {}
  foreach name [limit_violators $report] {
    set net [violator_net $name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[$driver getInst] isDoNotTouch]} continue
    dict set nets [$net getName] $net
  }

  set sized 0
  set buffered 0
  dict for {name net} $nets {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_([0-9]+)$} $master -> kind size] && $size < 16} {
      set kind [expr {$kind in {buf clkbuf} ? "buf" : "inv"}]
      $driver swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_16]
      incr sized
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set number [incr ::detour_count]
    while {[$block findInst detour_buffer$number] ne "NULL" || [$block findNet detour_net$number] ne "NULL"} {
      set number [incr ::detour_count]
    }
    set out [odb::dbNet_create $block detour_net$number]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] detour_buffer$number]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach iterm $loads { $iterm connect $out }
    incr buffered
  }
  utl::report "Detoured nets: $sized drivers sized up, $buffered buffers added"
  return [expr {$sized + $buffered}]
}

if {![info exists ::detour_count]} { set ::detour_count 0 }
