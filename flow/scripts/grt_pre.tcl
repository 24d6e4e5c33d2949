# ----------------------------------------------------------------------------
# grt_pre.tcl  Routing resources and tie padding before global routing
# ----------------------------------------------------------------------------

source $::env(SMG_SCRIPTS)/padding.tcl

# Layer adjustments
# The stock 0.2 on every layer leaves met1 and met2 so full at the pins that
# detailed routing slows down. The adjustments are set here and not in the
# platform's routing script, because the placer reads that one too and would
# inflate the cells. met3 and met4 keep no reserve: with 0.10 the weight
# ingest's corner east of u_weight_mem1 overflowed them by one to three
# tracks (run P24a), the incremental routes of the repairs detoured through
# it, and the antenna repair's route stopped on it with GRT-0232.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Incremental routes with overflow
# The stock step's incremental route after power recovery stops on any
# overflow that the first route left (GRT-0116 in run P21d), so every
# incremental end takes -allow_congestion, as the first route does
# (flow/config.mk).
if {[info commands ::smg_global_route] eq ""} {
  rename ::global_route ::smg_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    return [::smg_global_route {*}$args]
  }
}

# Clock nets without their non-default rule
# The tree's double-spacing rule stopped the repair's incremental route with
# a heap underflow on a register-file gate net (GRT-0183 on
# clknet_0_u_regs/g_group[2].u_group/g_entry[7].entry_clk, run P16's second
# global route), after the router had dropped the rule from such nets for
# congestion (GRT-0273). Every clock net is routed at the default width and
# spacing instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "Non-default rules taken off $ndr_nets nets"
