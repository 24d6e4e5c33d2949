=====================================================
Run P16: the base on the fixed outline, and the ECOs
=====================================================

1 Why
=====

Run P15 left setup (-1.30 ns), hold (-0.17 ns), 502 slew and 55
capacitance misses, the port-register window (0.71 ns), clock-pin slew on
four pins, one antenna net and the die area (6,502,100 um2) open. The
timing and slew misses came from leaving out the repair after global
routing, and the die area from sizing the floorplan by utilization. Run P16
rebuilds the base from the frozen RTL on the outline fixed at RTL freeze
(commit ``b36a3fc``), with the repair after global routing restored, and the
routed ECO gains a step for the clock pins. Revision B1's ECO was also made
to run on P15's netlist, where it had failed twice.

2 Global routing
================

The repair after global routing now runs in the post hook, in the stock
order and without the slew and capacitance margins of the earlier steps
(``flow/scripts/grt_post.tcl``). Three attempts were needed, each a full
global route of about 45 minutes on P15's tree (run P15g) or P16's:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Attempt
     - Outcome
   * - Antenna diodes first, repairs inside an incremental route
     - ``repair_design`` stopped with EST-0104 (inconsistent parasitics
       state), on P15g and on P16
   * - Antenna diodes first, repairs outside the incremental route
     - the same EST-0104 on P15g; the diode repair leaves the parasitics in
       a state that ``repair_design`` refuses
   * - Repairs first (stock order), then detour buffers and diodes
     - the hold repair's incremental route stopped with GRT-0183 (heap
       underflow) on ``clknet_0_u_regs/g_group[2].u_group/g_entry[7].entry_clk``,
       a register-file gate net whose double-spacing rule the router had
       already dropped for congestion (GRT-0273)
   * - As above, with the tree's non-default rules taken off all 234 clock
       nets before routing (``grt_pre.tcl``)
     - completed in about 20 minutes, with no congestion loop

The kept attempt, on P16's global-route parasitics at ss_100C_1v60:

.. code-block:: text

   Global route, before_repair: worst setup -1.055 ns, worst hold 0.048 ns, 247 slew or capacitance violators
   Global route, after_design:  worst setup -0.978 ns, worst hold 0.048 ns, 4 slew or capacitance violators
   Global route, after_timing:  worst setup -0.483 ns, worst hold 0.144 ns, 6 slew or capacitance violators
   Global route, after_detours: worst setup -0.483 ns, worst hold 0.144 ns, 4 slew or capacitance violators

``repair_timing`` ended at -0.483 ns after 538 passes on one endpoint
(``u_sequencer/entry_q[106]``), so setup is left to the routed ECO.

3 The routed ECO
================

3.1 Clock pins
--------------

The ECO (``flow/scripts/eco.tcl``) gains a clock-pin step
(``flow/scripts/eco_clock_pins.tcl``, Pamba-SMG Specification, section
10.2), which works on sign-off's extracted parasitics: a port register more
than 0.40 ns from its clock's mean moves its clock pin to a nearby leaf that
arrives near the mean, and a leaf whose pins exceed 0.20 ns of slew at ss
is sized up or split. It is the fifth design for the port-register window,
after the flow's tree (P13, 1.02 ns), ECO clock groups timed on extracted
parasitics (P13e, 0.97 ns) and on placement estimates (P13f, 1.26 ns), and
the one-target tree (P15, 0.71 ns). Its design review (rows C11 to C18 of
the review table) found a port-register walk that stopped at delay cells,
unbounded load on the receiving leaves, moves that lengthened the gate
leaves, and a swap on held cells; each was fixed before the next run, and
C12 and C16 stay open.

On P15's routed database with its sign-off parasitics the step found all
624 core_clk and 2,837 axi_clk port registers that sign-off counts, and:

.. code-block:: text

   Clock pins, port registers: 16 outside 0.40 ns of their clock's mean (worst 0.709 ns), 16 moved
   Clock pins, slew: 18 leaves over 0.2 ns at ss, 0 drivers sized, 17 split

One slow leaf (``g_scramble[6]``) was not split, because a ``clkbuf_2``
delay cell feeds it.

3.2 Repair
----------

On the same database the ECO's repairs took setup from -1.302 ns to
+0.058 ns and hold from -0.146 ns to +0.052 ns on the sign-off parasitics
(96 cells added, 136 resized), and the slew, capacitance and fanout
violators at ss from 558 to 5 (``wire14736/A``, ``scan_in[0]`` and the
macro pin ``u_resp_mem/u_macro/dout1[23]`` among them).

3.3 Routing the changed nets
----------------------------

The ECO routes only the nets whose pins changed or moved. On P15 this part
failed in four ways before the fifth attempt:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Attempt
     - Outcome
   * - Incremental global route, flow's layer adjustments
     - still in its congestion loop after 36 minutes, dropping the clock
       nets' non-default rules one by one (GRT-0273); stopped
   * - Adjustments of 0.05, congestion allowed, 5 iterations
     - route in 15 minutes, then the detailed router crashed (signal 6 in
       ``GuideProcessor::genGuides``)
   * - Each changed net's pin box as its guide on met1 to met4
     - no crash; 10,758, 8,071 and 8,219 violations after the first three
       passes of the detailed router, at about 10 minutes a pass on 4
       threads; stopped, which proved too early (P13e's ECO had needed
       seven passes)
   * - Incremental route with the non-default rules taken off first
     - route in 41 seconds, then the same crash; the same with congested
       guides rewritten, with the jumper guides rewritten, and without the
       clock-pin step (run P15x); the base's own guides, read without any
       change, passed
   * - Box guides again, run to the end
     - see section 5

The cause of the crash was not found. The base's guides pass, so it lies in
the guides that the incremental route writes for this design's changed
nets.

4 Revision B1 on P15
====================

``make b1 B1_BASE=p15`` had stopped in the flow's final report. The SPEF of
the B1 database could not be read back, because three port nets
(``bw_slot[4]``, ``[3]`` and ``[1]``) had lost their wiring between the port
and the input buffer. The B1 routing cuts back the neighbour nets whose wires
cross a changed spare cell, and keeps each piece that still reaches a pin;
the port was not counted as a pin, so the piece that reached it was dropped
(ODB-0395 "cannot order", RCX-0114). The port now counts, and is left out of
the routing session like the cell pins.

With that fixed, the equivalence checks failed on ``u_sequencer.state[0]``.
P15's netlist, synthesized with the state register kept in the RTL's
encoding, builds its own copy of the grant inside the state machine's next
state, so gating only the ``beam_grant`` net changed the grant but not the
state transition. The arbitration ECO now puts the term on the grant gate's
inverted ``beam_pending`` input, which both copies share
(``u_sequencer/_0675_``, two loads). The B1 run on P15
(``signoff run signoff/smg_b1.toml --only frozen,equiv,rtl,routing,antenna``,
build/signoff/p15_b1) then gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  antenna      net10695 on met1 at u_chan_bank2/wmask0_q[1] (ratio 480.49, at most 400.00)
   PASS  frozen       5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  routing      rules/Metal_Spacing/met1: clknet_4_4__leaf_u_regs/g_group[1].u_group/g_entry[7].entry_clk
                      and spare_2163_238_tie0_lo at 2155.243 243.610 um

The antenna net is the base's own (section 1). The spacing miss lies between
a spare's tie net and a held clock leaf, and was not found by the B1 routing
session's own check; its cause is open. The layer comparison of P15 and its
B1 passed: every layer below mcon is the same. B1 used 18 spares, 45 nets
were routed, and 90 nets rewired.

5 Run P16
=========

(to be completed)
