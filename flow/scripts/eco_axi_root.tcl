# ----------------------------------------------------------------------------
# eco_axi_root.tcl  axi_clk root delay cell resized to the mean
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
# so axi_clk's mean moved by -25.9 and +12.5 ps there. On run P18 that size
# still left axi_clk 136 ps late at ss, so the shorter delay cells and plain
# clock buffers are tried as well. Each is timed at every corner, and the
# one with the narrowest widest gap is kept if it narrows it, so an early
# axi_clk is never made earlier.
proc axi_root_widest {gaps} {
  set widest 0.0
  dict for {corner gap} $gaps { set widest [expr {max($widest, abs($gap))}] }
  return $widest
}

set ::axi_root_masters {
  clkdlybuf4s50_2 clkdlybuf4s50_1 clkdlybuf4s25_2 clkdlybuf4s25_1
  clkdlybuf4s18_2 clkdlybuf4s18_1 clkdlybuf4s15_2 clkdlybuf4s15_1
  clkbuf_2 clkbuf_4
}

proc eco_axi_root {{limit_ps 100.0}} {
  set block [ord::get_db_block]
  set inst [$block findInst axi_clk_delay0]
  set original [expr {$inst eq "NULL" ? "" : [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]}]
  if {$original ni $::axi_root_masters} {
    utl::report "axi_clk root: axi_clk_delay0 is [expr {$original eq "" ? "missing" : $original}], left as it is"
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
  set best $original
  set best_gaps $before
  foreach master $::axi_root_masters {
    if {$master eq $original} continue
    replace_cell [get_cells axi_clk_delay0] sky130_fd_sc_hd__$master
    set gaps [axi_root_gaps]
    utl::report [format "axi_clk root: %s gives a widest gap of %.1f ps" $master [axi_root_widest $gaps]]
    if {[axi_root_widest $gaps] < [axi_root_widest $best_gaps]} {
      set best $master
      set best_gaps $gaps
    }
  }
  replace_cell [get_cells axi_clk_delay0] sky130_fd_sc_hd__$best
  $inst setDoNotTouch 1
  if {$best eq $original} {
    utl::warn FLW 983 [format "axi_clk root: no size narrows the widest gap of %.1f ps, %s kept" \
      [axi_root_widest $before] $original]
    return 0
  }
  if {[info exists ::clock_changes]} { incr ::clock_changes }

  set after [axi_root_gaps]
  dict for {corner gap} $after {
    utl::report [format "axi_clk root at %s: %s, axi_clk mean %+.1f ps from core_clk's, was %+.1f ps" \
      $corner $best $gap [dict get $before $corner]]
    if {abs($gap) > $limit_ps} {
      utl::warn FLW 984 [format "axi_clk mean %+.1f ps from core_clk's at %s after the root exchange" $gap $corner]
    }
  }
  return 1
}
