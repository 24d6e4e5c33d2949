# ----------------------------------------------------------------------------
# eco_axi_root.tcl  axi_clk root delay cell exchanged for its weaker size
# ----------------------------------------------------------------------------

# axi_clk's mean register latency less core_clk's, in ps, at each corner of
# the session, measured as sign-off measures it
proc axi_root_gaps {} {
  foreach clock {axi_clk core_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict set found $clock $means
  }
  set gaps {}
  dict for {corner seconds} [dict get $found axi_clk] {
    dict set gaps $corner [expr {($seconds - [dict get $found core_clk $corner]) * 1e12}]
  }
  return $gaps
}

# The tree step put a clkdlybuf4s50_2 between the axi_clk port and its input
# buffer (axi_clk_delay0). Into its 8.8 fF load the clkdlybuf4s50_1 rises
# 46 ps sooner at ss_100C_1v60 and 4.8 ps later at ff_n40C_1v95, but its
# slower edge also slows the input buffer (119 to 154 ps at ss on run P16p),
# so axi_clk's mean moved by -25.9 and +12.5 ps there. The exchange is kept
# only when it narrows the widest gap over the corners, so an early axi_clk
# is never made earlier.
proc axi_root_widest {gaps} {
  set widest 0.0
  dict for {corner gap} $gaps { set widest [expr {max($widest, abs($gap))}] }
  return $widest
}

proc eco_axi_root {{limit_ps 100.0}} {
  set block [ord::get_db_block]
  set inst [$block findInst axi_clk_delay0]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkdlybuf4s50_2"} {
    utl::report "axi_clk root: axi_clk_delay0 is no clkdlybuf4s50_2, left as it is"
    return 0
  }
  set before [axi_root_gaps]
  if {[axi_root_widest $before] <= $limit_ps} {
    utl::report "axi_clk root: mean latencies within $limit_ps ps at every corner, left as it is"
    return 0
  }

  # The tree's cells are held against the repairs, so the hold is lifted
  # for the exchange alone.
  $inst setDoNotTouch 0
  replace_cell [get_cells axi_clk_delay0] sky130_fd_sc_hd__clkdlybuf4s50_1
  set after [axi_root_gaps]
  if {[axi_root_widest $after] >= [axi_root_widest $before]} {
    replace_cell [get_cells axi_clk_delay0] sky130_fd_sc_hd__clkdlybuf4s50_2
    $inst setDoNotTouch 1
    utl::warn FLW 983 [format "axi_clk root: the exchange would widen the widest gap from %.1f to %.1f ps, undone" \
      [axi_root_widest $before] [axi_root_widest $after]]
    return 0
  }
  $inst setDoNotTouch 1
  if {[info exists ::clock_changes]} { incr ::clock_changes }

  dict for {corner gap} $after {
    utl::report [format "axi_clk root at %s: axi_clk mean %+.1f ps from core_clk's, was %+.1f ps" \
      $corner $gap [dict get $before $corner]]
    if {abs($gap) > $limit_ps} {
      utl::warn FLW 984 [format "axi_clk mean %+.1f ps from core_clk's at %s after the root exchange" $gap $corner]
    }
  }
  return 1
}
