# ----------------------------------------------------------------------------
# b1_gram_sat.tcl  Sticky GRAM_SAT flag from the Gram rounding
# ----------------------------------------------------------------------------

# The base keeps STATUS bit 2 as a flop whose next state is the reset and
# write-one-to-clear terms of the other flags, set by nothing, and the read
# multiplexer reads it. The saturation event is ORed into that next state,
# gated by the same synchronous reset: D = old D or (reset_n and sat_event).
set flag      [b1_register u_status/flags\[2\]]
set flag_d    [[$flag findITerm D] getNet]
set sat_event [[[b1_register u_engine/u_gram/sat_event] findITerm Q] getNet]
set flag_at   [b1_location $flag]
set reset_n   [b1_nearest_copy [b1_net core_rst_sync_n] $flag_at]
utl::report "GRAM_SAT: [$flag getName], next state [$flag_d getName], reset [$reset_n getName]"

set set_n [b1_gate aoi21 [list $reset_n $sat_event $flag_d] b1_gram_sat_next_n gram_sat]
set next  [b1_gate inv [list $set_n] b1_gram_sat_next gram_sat]
b1_connect $flag D $next
