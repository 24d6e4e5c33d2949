# ----------------------------------------------------------------------------
# eco_clock_procs.tcl  Port registers and clock branches, for the ECO's clock steps
# ----------------------------------------------------------------------------

# Registers on port paths: the flops that an input port reaches, and those
# that reach an output port, through combinational cells only. Found on the
# netlist, from the ports' nets, without the clock ports.
# Flops and latches; the delay cells (dlygate, dlymetal) and the clock gates
# (dlclkp, sdlclkp) are combinational here.
proc is_flop {inst} {
  return [regexp {__(s?e?df|sdf|dlx|dlr)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set names {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    # clocks, resets and the static test controls reach no data pin
    if {$net eq "NULL" || [$bterm getName] in {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode}} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
  }
  # forward: loads of each net; a combinational load passes on its outputs
  set seen {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] in {D DE SCD}} { dict set names [string map {\\ ""} [$inst getName]] 1 }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
      }
    }
  }
  # backward: the driver of each net; a combinational driver passes on its inputs
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_flop $inst]} {
      dict set names [string map {\\ ""} [$inst getName]] 1
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
    }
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
