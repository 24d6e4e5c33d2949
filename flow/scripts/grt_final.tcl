# ----------------------------------------------------------------------------
# grt_final.tcl  A full global route after the repairs and the diodes
# ----------------------------------------------------------------------------
# The incremental routes of the repairs and the antenna diodes leave their
# overflow in place (-allow_congestion), and a routing that ends congested is
# not handed on: the detailed-routing step stops with "Global routing
# failed" (run P23f: two gcells east of u_weight_mem1, one track over each,
# after the first route had none). So the repaired netlist is routed once
# more from scratch, with the first route's congestion iterations and
# without -allow_congestion, so that an overflow left now stops the flow
# here, before detailed routing. Sourced at the end of grt_post.tcl, or on
# its own on a saved 5_1_grt.odb (grt_final_run.tcl).

global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
utl::report [format "Global route, final: worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance violators" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
report_checks -path_delay max -group_path_count 1 -format end
check_antennas -report_file $::env(REPORTS_DIR)/grt_final_antennas.log
