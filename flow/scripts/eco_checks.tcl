# ----------------------------------------------------------------------------
# eco_checks.tcl  Checks on the ECO's edited database
# ----------------------------------------------------------------------------

# Instances whose master is one of the platform's DONT_USE_CELLS
proc eco_dont_use_instances {} {
  set banned {}
  foreach pattern $::env(DONT_USE_CELLS) { lappend banned $pattern }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $banned {
      if {[string match $pattern $master]} {
        lappend found "[$inst getName] ($master)"
        break
      }
    }
  }
  return $found
}

# Stops the ECO on any such instance, naming the first few
proc eco_check_dont_use {} {
  set found [eco_dont_use_instances]
  utl::report "Instances of cells the platform bars: [llength $found]"
  if {[llength $found]} {
    utl::error FLW 953 "the ECO placed [llength $found] cells that the platform bars: [join [lrange $found 0 4] {, }]"
  }
}

# A name for a new cell that no cell or net of the block has yet, with its
# suffixed nets, so that a second ECO round on an ECO's database does not
# meet the first round's names (run P16i: dbNet_create returned NULL for
# eco_clock_split1_clk)
proc eco_new_name {prefix counter} {
  upvar #0 $counter count
  set block [ord::get_db_block]
  while 1 {
    set name $prefix[incr count]
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_clk] eq "NULL"
        && [$block findNet ${name}_out] eq "NULL"} {
      return $name
    }
  }
}

# Standalone: openroad -exit eco_checks.tcl with ECO_CHECK_ODB set
if {[info exists ::env(ECO_CHECK_ODB)]} {
  read_db $::env(ECO_CHECK_ODB)
  eco_check_dont_use
}
