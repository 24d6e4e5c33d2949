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

# Standalone: openroad -exit eco_checks.tcl with ECO_CHECK_ODB set
if {[info exists ::env(ECO_CHECK_ODB)]} {
  read_db $::env(ECO_CHECK_ODB)
  eco_check_dont_use
}
