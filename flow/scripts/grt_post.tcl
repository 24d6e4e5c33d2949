# ----------------------------------------------------------------------------
# grt_post.tcl  Detoured nets and antennas after global routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------
# repair_design takes every net the short way, so a net that the router
# takes round a macro keeps a driver sized for the short way (run P13:
# u_engine.u_gram/_16420_, an o21ai_4 whose net has 87 fF of wire at
# placement and 257 fF after global routing, 3.1 ns at ss against 1.5 ns).
# The incremental mode starts before the edits, so that the router knows the
# new nets when detailed placement moves their cells; started after them, it
# crashed in detailed placement (run P15, signal 11 in addDirtyNet).
source $::env(SMG_SCRIPTS)/detour_buffers.tcl
set report $::env(REPORTS_DIR)/grt_limit_violators.rpt
estimate_parasitics -global_routing
global_route -start_incremental
detour_buffers $report
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::report "Slew and capacitance violators left on global-route parasitics: [llength [limit_violators $report]]"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ratio margin leaves room for the differences between the router's
# antenna model and the layout's, since each later repair costs another
# detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
