# ----------------------------------------------------------------------------
# grt_post.tcl  Repairs, detoured nets and antennas after global routing
# ----------------------------------------------------------------------------
# The flow's own repair after global routing is left out (SKIP_INCREMENTAL_
# REPAIR) and made here, in the stock order but without the slew and
# capacitance margins of the earlier steps: with them this repair had covered
# 40% of the design in 33 minutes (run P15), without them it took 13 minutes
# in all (run P13). The antenna diodes come last. Put first, so that the
# repairs would see their load, they left the parasitics in a state that
# repair_design refused (EST-0104, runs P15g and P16's first global route);
# the routed ECO repairs the diode nets on extracted parasitics instead (run
# P15e: 558 slew and capacitance misses at ss down to 5).

source $::env(SMG_SCRIPTS)/detour_buffers.tcl
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN)  0

proc grt_report {label} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set violators [llength [limit_violators $::env(REPORTS_DIR)/grt_${label}_violators.rpt]]
  utl::report [format "Global route, %s: worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance violators" \
    $label [expr {$setup * 1e9}] [expr {$hold * 1e9}] $violators]
  report_checks -path_delay max -group_path_count 1 -format end
}

# Slew, capacitance and fanout, then setup and hold
# The incremental routes leave their overflow to the detailed router, as the
# first route does (flow/config.mk).
grt_report before_repair
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
grt_report after_design

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
grt_report after_timing

# Detoured nets
# repair_design takes every net the short way, so a net that the router
# takes round a macro keeps a driver sized for the short way (run P13:
# u_engine.u_gram/_16420_, an o21ai_4 whose net has 87 fF of wire at
# placement and 257 fF after global routing, 3.1 ns at ss against 1.5 ns).
# The incremental route starts before the edits, so that the router knows
# the new nets when detailed placement moves their cells; started after
# them, it crashed in detailed placement (run P15, signal 11 in addDirtyNet).
global_route -start_incremental
detour_buffers $::env(REPORTS_DIR)/grt_limit_violators.rpt
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
grt_report after_detours

# Antennas
# The ratio margin leaves room for the differences between the router's
# antenna model and the layout's, since each later repair costs another
# detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# A full route of the result, which stops the flow on any overflow left
source $::env(SMG_SCRIPTS)/grt_final.tcl
