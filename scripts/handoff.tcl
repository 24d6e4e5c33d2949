# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off views of the final database, one step a session
# ----------------------------------------------------------------------------
# Run by scripts/handoff.sh as: STEP=layout|corner|mode ODB=... HANDOFF=DIR
#   [GDS=...] [CORNER=ss_100C_1v60 SDC=...] [MODE=func SDC=...] openroad -exit scripts/handoff.tcl

proc stop {message} {
  puts "handoff: $message"
  exit 1
}

foreach name {STEP ODB HANDOFF PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
if {![file isfile $::env(ODB)]} { stop "missing $::env(ODB)" }
set out  $::env(HANDOFF)
set step $::env(STEP)
if {$step ni {layout corner mode}} { stop "STEP is $step, not layout, corner or mode" }

# Liberty of a corner: the cells' own, and the SRAMs' typical view, which is
# the only one they have
proc read_corner {corner} {
  set files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib]
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend files $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
  }
  foreach file $files {
    if {![file isfile $file]} { stop "missing $file" }
    read_liberty $file
  }
}

if {$step eq "layout" && (![info exists ::env(GDS)] || ![file isfile $::env(GDS)])} {
  stop "missing GDS [expr {[info exists ::env(GDS)] ? $::env(GDS) : {(GDS is not set)}}]"
}

read_db $::env(ODB)
set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# GDS, abstract and netlists
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
  file mkdir $out/gds $out/lef $out/verilog $out/work
  file copy -force $::env(GDS) $out/gds/$design.gds

  # The abstract's obstructions cover the whole die on every layer that the
  # block uses. The keep-out is cut out of them, because the chip places its
  # process monitor there. It is found as the routing obstruction that spans
  # met1 to met5, which the block reserves against its own wires.
  write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layers_of {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layers_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
  set keepouts {}
  dict for {box layers} $layers_of {
    if {[llength [lsort -unique [lsearch -all -inline -regexp $layers {^met[1-5]$}]]] < 5} continue
    lassign $box x1 y1 x2 y2
    lappend keepouts [lmap value [list [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}] \
                                       [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}]] {
      expr {double($value) / $dbu}
    }]
  }
  if {![llength $keepouts]} { stop "$::env(ODB) holds no obstruction on met1 to met5 for the keep-out" }
  puts "handoff: keep-out left open in the abstract: [join $keepouts {, }] um"

  set channel [open $out/work/abstract.lef]
  set lines [split [read $channel] \n]
  close $channel
  set written {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lappend written $line
      continue
    }
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      set remaining {}
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if {$kx1 >= $px2 || $kx2 <= $px1 || $ky1 >= $py2 || $ky2 <= $py1} {
          lappend remaining $piece
          continue
        }
        set low  [expr {max($py1, $ky1)}]
        set high [expr {min($py2, $ky2)}]
        if {$ky1 > $py1} { lappend remaining [list $px1 $py1 $px2 $ky1] }
        if {$ky2 < $py2} { lappend remaining [list $px1 $ky2 $px2 $py2] }
        if {$kx1 > $px1} { lappend remaining [list $px1 $low $kx1 $high] }
        if {$kx2 < $px2} { lappend remaining [list $kx2 $low $px2 $high] }
      }
      set pieces $remaining
    }
    foreach piece $pieces {
      lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
  }
  set channel [open $out/lef/$design.lef w]
  puts -nonewline $channel [join $written \n]
  close $channel

  # Fill, tap and decap cells have no signal pin and stay out of the logic
  # netlist. The netlist with supply pins keeps every cell.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/verilog/$design.v
  write_verilog -include_pwr_gnd $out/verilog/${design}_power.v
}

# ----------------------------------------------------------------------------
# Parasitics and timing view of one corner
# ----------------------------------------------------------------------------
if {$step eq "corner"} {
  foreach name {CORNER SDC} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
  }
  if {![file isfile $::env(SDC)]} { stop "missing $::env(SDC)" }
  set corner $::env(CORNER)

  read_corner $corner
  file mkdir $out/spef $out/lib $out/work
  set spef $out/spef/${design}_${corner}.spef

  # Parasitics come from sign-off's own extraction where its folder is given,
  # else from OpenRCX with the rules that sign-off reads: maximum RC for slow,
  # minimum for fast, nominal for typical.
  if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
    set source $::env(PARASITICS_DIR)/$corner.spef
    if {![file isfile $source]} { stop "missing $source" }
    file copy -force $source $spef
    puts "handoff: $spef copied from $source"
  } else {
    set rc_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
    if {![dict exists $rc_of $corner]} { stop "CORNER is $corner, not one of [dict keys $rc_of]" }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_of $corner].calibre
    if {![file isfile $rules]} { stop "missing $rules" }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} { stop "$::env(ODB) holds no routed net, so there is nothing to extract" }

    # The technology LEF gives the cuts no resistance, so the kit's values per
    # cut are set before extraction; without them every via counts as short.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    if {![file isfile $spef] || [file size $spef] == 0} { stop "extraction wrote no $spef" }
    puts "handoff: $spef extracted from $routed routed nets with $rules"
  }

  # write_timing_model adds the clock port's driving cell to every arc, so
  # the SDC given here is the functional one without set_driving_cell, and
  # the constraints as read are searched for one.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set as_read $out/work/${corner}_as_read.sdc
  write_sdc -no_timestamp $as_read
  set channel [open $as_read]
  set driven [regexp -line {^\s*set_driving_cell} [read $channel]]
  close $channel
  if {$driven} { stop "the constraints as read from $::env(SDC) still set a driving cell" }
  if {[llength [get_scenes]] != 1} { stop "[llength [get_scenes]] scenes are loaded, not one" }
  puts "handoff: $corner view from [file tail $::env(SDC)], libraries [lmap library [get_libs *] {get_name $library}]"
  set_propagated_clock [all_clocks]
  # Source latency is the integrator's, so none goes into the view.
  set_clock_latency -source 0 [all_clocks]

  # The SPEF is read after the constraints, whose set_load would otherwise
  # be timed without it.
  read_spef $spef
  write_timing_model -library_name ${design}_${corner} -cell_name $design $out/lib/${design}_${corner}.lib

  # Crossings between the two clocks stay inside the block, so the views
  # carry none of them. Their slack is what skew between the two clock pins
  # may use up, and it goes to the integration notes.
  set channel [open $out/work/${corner}_crossings.txt w]
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
                   -path_delay $delay -group_path_count 1]
      if {![llength $paths]} { stop "no $check path from $launch to $capture registers" }
      set line [format "%-8s to %-8s %-5s slack %8.3f ns  %s" $launch $capture $check \
                  [get_property [lindex $paths 0] slack] \
                  [get_full_name [get_property [lindex $paths 0] endpoint]]]
      puts $channel $line
      puts "handoff: $corner crossing $line"
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Constraints of one mode, reference pins resolved
# ----------------------------------------------------------------------------
if {$step eq "mode"} {
  foreach name {MODE SDC} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
  }
  set spef $out/spef/${design}_ss_100C_1v60.spef
  foreach file [list $::env(SDC) $spef] {
    if {![file isfile $file]} { stop "missing $file" }
  }
  read_corner ss_100C_1v60
  read_spef $spef

  # The committed SDC places the port budgets at the registers' mean clock
  # arrival through a helper of the sign-off installation. The copy written
  # here names the chosen reference pins instead, so it stands alone.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  file mkdir $out/sdc/source
  file copy -force $::env(SDC) $out/sdc/source/[file tail $::env(SDC)]
  write_sdc -no_timestamp $out/sdc/${design}_$::env(MODE).sdc
}

puts "handoff: step $step done"
