# ----------------------------------------------------------------------------
# b1_arbitration.tcl  Single-beam grant held behind its slot's band
# ----------------------------------------------------------------------------

# Registers
set upd_beam  [[[b1_register u_sequencer/upd_beam] findITerm Q] getNet]
set band_busy [[[b1_register u_status/running\[2\]] findITerm Q] getNet]

# Grant
# The grant is one AND of named signals. Where synthesis drives beam_grant
# through an inverter, its input also feeds the state machine, so the term
# goes in on that inverted net. Where a gate drives it, the state machine
# may build its own copy of the grant, so the term goes in on the gate's
# inverted beam_pending input, which both copies share (run P15's netlist:
# a nor4 on beam_grant and an a21oi in the next state of state[0]).
proc b1_through_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [b1_driver $net]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set grant      [b1_net beam_grant]
set grant_cell [b1_driver $grant]
set grant_at   [b1_location $grant_cell]
set inverted   [regexp {__(inv|clkinv)_[0-9]+$} [[$grant_cell getMaster] getName]]
set pending    [b1_net beam_pending]
if {$inverted} {
  set term_net [[$grant_cell findITerm A] getNet]
} else {
  set term_net $grant
  foreach iterm [$grant_cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set inverter [b1_driver [$iterm getNet]]
    if {$inverter eq "NULL" || ![regexp {__(inv|clkinv)_[0-9]+$} [[$inverter getMaster] getName]]} continue
    if {[b1_through_buffers [[$inverter findITerm A] getNet]] ne $pending} continue
    set term_net [$iterm getNet]
    set inverted 1
    break
  }
}
set loads {}
foreach iterm [$term_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
utl::report "Grant: [$grant getName] from [$grant_cell getName], term added on [$term_net getName] ([llength $loads] loads)"

# Slot compare
set differences {}
for {set bit 0} {$bit < 7} {incr bit} {
  set beam [[[b1_register u_weight_ingest/beam_slot\[$bit\]] findITerm Q] getNet]
  set slot [[[b1_register [list u_sequencer/upd_slot\[$bit\] u_sequencer/last_full_slot\[$bit\]]] findITerm Q] getNet]
  lappend differences [b1_gate xor2 [list $beam $slot] b1_slot_difference$bit arbitration]
}

# Same carrier-slot, full update
set pairs [list [lrange $differences 0 1] [lrange $differences 2 3] [lrange $differences 4 5] \
  [list [lindex $differences 6] $upd_beam]]
set equal {}
foreach pair $pairs label {01 23 45 6_full} {
  lappend equal [b1_gate nor2 $pair b1_slot_equal$label arbitration]
}
set low_n  [b1_gate nand2 [lrange $equal 0 1] b1_slot_low_n arbitration]
set high_n [b1_gate nand2 [lrange $equal 2 3] b1_slot_high_n arbitration]
set same   [b1_gate nor2 [list $low_n $high_n] b1_same_slot_full arbitration]

# Grant term
# On an inverted net (not grant, or not beam_pending) the new level is that
# net or (busy and same slot),
# an AOI21 and an inverter; on beam_grant itself it is grant and not (busy
# and same slot), an inverter and an AOI21.
set busy [b1_nearest_copy $band_busy $grant_at]
if {$inverted} {
  set held [b1_gate aoi21 [list $busy $same $term_net] b1_beam_grant_held arbitration]
  set new_net [b1_gate inv [list $held] b1_beam_grant_n arbitration]
} else {
  set grant_n [b1_gate inv [list $grant] b1_beam_grant_base_n arbitration]
  set new_net [b1_gate aoi21 [list $busy $same $grant_n] b1_beam_grant arbitration]
}
foreach iterm $loads {
  b1_connect [$iterm getInst] [[$iterm getMTerm] getName] $new_net
}
