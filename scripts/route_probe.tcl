# ----------------------------------------------------------------------------
# route_probe.tcl  Global routing of a placed database, clocks left out
# ----------------------------------------------------------------------------
# Usage: ODB=... REPORT=... SMG_SCRIPTS=... openroad -threads 4 -exit route_probe.tcl
# The clock nets are made special so that the router skips them, since the
# tree is not built yet. The overflow then shows whether the signal nets fit.

read_db $::env(ODB)

# Clock nets out of routing
# A net is a clock net when it reaches a flop, gate or macro clock pin.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp {^(CLK|GATE|clk0|clk1)$} $pin]} {
      $net setSpecial
      incr clock_nets
      break
    }
  }
}
utl::report "Clock nets left out: $clock_nets"

source $::env(SMG_SCRIPTS)/grt_pre.tcl
global_route -congestion_iterations 30 -congestion_report_iter_step 10 \
  -congestion_report_file $::env(REPORT) -allow_congestion -verbose
