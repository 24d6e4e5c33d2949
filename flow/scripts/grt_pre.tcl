# ----------------------------------------------------------------------------
# grt_pre.tcl  Routing resources and tie padding before global routing
# ----------------------------------------------------------------------------

source $::env(SMG_SCRIPTS)/padding.tcl

# Layer adjustments
# The stock 0.2 on every layer leaves met1 and met2 so full at the pins that
# detailed routing slows down. The adjustments are set here and not in the
# platform's routing script, because the placer reads that one too and would
# inflate the cells.
# met3 and met4 carry no cell pins, so they keep only a small reserve.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Strip under the weight memories
# The 71 um between the core's south edge and the weight memories holds
# their input registers and carries the bw_* port wires west to the gap
# between the macros. Run P21 overflowed there by one horizontal track on
# nine gcells at the gap's east mouth (x 1428 to 1435 um), so the strip
# gets the rest of met1 and met3.
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set memory_bottom 1e12
set memory_west   1e12
set memory_east   0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_weight_mem[01]/u_macro$} [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    set memory_bottom [expr {min($memory_bottom, [$box yMin])}]
    set memory_west   [expr {min($memory_west, [$box xMin])}]
    set memory_east   [expr {max($memory_east, [$box xMax])}]
  }
}
if {$memory_bottom < 1e12} {
  set strip [list [expr {$memory_west / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {$memory_east / double($dbu)}] [expr {$memory_bottom / double($dbu)}]]
  set_global_routing_region_adjustment $strip -layer met1 -adjustment 0.25
  set_global_routing_region_adjustment $strip -layer met3 -adjustment 0.0
  utl::report "Strip under the weight memories: $strip"
} else {
  utl::error FLW 941 "weight memories not found for the routing strip"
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
