# ----------------------------------------------------------------------------
# b1_gram_sat.tcl  Sticky GRAM_SAT flag from the Gram rounding
# ----------------------------------------------------------------------------

# Synthesis drives core_rst_sync_n from a clkbuf_1. Where the flow removes
# that buffer, the net keeps the name of the buffer's input instead.
proc b1_reset_net {} {
  set block [ord::get_db_block]
  set net [$block findNet core_rst_sync_n]
  if {$net ne "NULL"} { return $net }
  set netlist [open $::env(B1_BASE_RESULTS)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  if {[regexp {\.A\(([^()\s]+)\),\s*\.X\(core_rst_sync_n\)} $text -> input]} {
    set net [$block findNet $input]
    if {$net ne "NULL"} { return $net }
  }
  utl::error FLW 964 "no net core_rst_sync_n, nor the input of its buffer"
}

# The base keeps STATUS bit 2 as a flop whose next state is the reset and
# write-one-to-clear terms of the other flags, set by nothing, and the read
# multiplexer reads it. The saturation event is ORed into that next state,
# gated by the same synchronous reset: D = old D or (reset_n and sat_event).
set flag      [b1_register u_status/flags\[2\]]
set flag_d    [[$flag findITerm D] getNet]
set sat_event [[[b1_register u_engine/u_gram/sat_event] findITerm Q] getNet]
set flag_at   [b1_location $flag]
set reset_n   [b1_nearest_copy [b1_reset_net] $flag_at]
utl::report "GRAM_SAT: [$flag getName], next state [$flag_d getName], reset [$reset_n getName]"

set set_n [b1_gate aoi21 [list $reset_n $sat_event $flag_d] b1_gram_sat_next_n gram_sat]
set next  [b1_gate inv [list $set_n] b1_gram_sat_next gram_sat]
b1_connect $flag D $next
