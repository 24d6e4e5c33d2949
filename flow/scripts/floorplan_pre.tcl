# ----------------------------------------------------------------------------
# floorplan_pre.tcl  Protects the SRAM pin drivers before any repair
# ----------------------------------------------------------------------------

# SRAM address and mask drivers
# Each limited pin is driven by its own clkinv_4 and clkinv_8 from the wrapper,
# resized here to an inv_16 and a clkinv_16.
# Both cells, both nets and the net from the wrapper flop are held, so repair
# never removes, resizes or buffers them. The resizer cannot buffer a net
# with a held load either, and stops on it (RSZ-3006).
set block [ord::get_db_block]
set db    [ord::get_db]
set held_pairs 0
set faults {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|wmask0)\[} $pin]} continue
    set pin_net [$iterm getNet]
    set second [expr {$pin_net eq "NULL" ? "NULL" : [$pin_net getFirstOutput]}]
    if {$second eq "NULL" || [[[$second getInst] getMaster] getName] ne "sky130_fd_sc_hd__clkinv_8"} {
      lappend faults "[$inst getName]/$pin"
      continue
    }
    set second_inst [$second getInst]
    set mid_net [[$second_inst findITerm A] getNet]
    set first [$mid_net getFirstOutput]
    if {$first eq "NULL" || [[[$first getInst] getMaster] getName] ne "sky130_fd_sc_hd__clkinv_4"} {
      lappend faults "[$inst getName]/$pin"
      continue
    }
    set flop_net [[[$first getInst] findITerm A] getNet]

    # The macro measures slew from 10 to 90%, the cell tables from 20 to
    # 80%, so its 0.04 ns is 0.030 ns in table terms. Only a clkinv_16 after
    # an inv_16 and a four-drive flop reaches it at ss_100C_1v60 within 12 um
    # of wire (Pamba-SMG Specification, section 3.4).
    $second_inst swapMaster [$db findMaster sky130_fd_sc_hd__clkinv_16]
    [$first getInst] swapMaster [$db findMaster sky130_fd_sc_hd__inv_16]
    set flop [$flop_net getFirstOutput]
    if {$flop ne "NULL" && [regexp {^(sky130_fd_sc_hd__e?df[a-z]*)_[0-9]+$} [[[$flop getInst] getMaster] getName] -> kind]} {
      set stronger [$db findMaster ${kind}_4]
      if {$stronger ne "NULL"} { [$flop getInst] swapMaster $stronger }
    }
    foreach object [list [$first getInst] $second_inst $flop_net $mid_net $pin_net] {
      $object setDoNotTouch 1
    }
    incr held_pairs
  }
}

if {[llength $faults]} {
  utl::error FLW 901 "SRAM pins without a clkinv_4 and clkinv_8 pair: [join [lrange $faults 0 9] { }]"
}
utl::report "Held $held_pairs SRAM pin driver pairs"
