# ----------------------------------------------------------------------------
# eco_extract.tcl  Extraction of one corner for an ECO round, in its own session
# ----------------------------------------------------------------------------
# Run by eco.tcl as: ODB=... CORNER=slow|fast SPEF=... openroad -exit eco_extract.tcl
#
# The rules are the ones that sign-off reads (its timing notes): maximum RC
# for the slow corner, minimum for the fast one. Each corner is extracted in a
# session of its own, from the database that the ECO wrote, so that the ECO's
# session keeps its incremental global route and reads the SPEF files alone.

proc stop {message} {
  puts "eco_extract: $message"
  exit 1
}

foreach name {ODB CORNER SPEF PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set rc_of {slow max fast min}
set corner $::env(CORNER)
if {![dict exists $rc_of $corner]} { stop "CORNER is $corner, not one of [dict keys $rc_of]" }
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_of $corner].calibre
foreach file [list $::env(ODB) $rules] {
  if {![file isfile $file]} { stop "missing $file" }
}

read_db $::env(ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { stop "$::env(ODB) holds no routed net" }

# The technology LEF gives the cuts no resistance, so the kit's values per cut
# are set before extraction, as in the hand-off's extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
if {![file isfile $::env(SPEF)] || [file size $::env(SPEF)] == 0} { stop "no SPEF written to $::env(SPEF)" }
puts "eco_extract: $::env(SPEF) from $routed routed nets with [file tail $rules]"
