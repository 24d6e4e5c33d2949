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

The cause of the crash was narrowed by probes on the crashed database of
the fourth attempt, each reading it, changing guides and running one pass of
the detailed router on 3 threads:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Guides
     - Outcome
   * - as the incremental route left them
     - crash
   * - jumper guides (437 on 377 nets) written again as plain guides
     - crash
   * - li1 guides of the changed nets removed
     - crash
   * - box guides for the 96 new nets, the route's for the 497 changed
       existing nets
     - crash
   * - box guides for the 497 changed existing nets, the route's for the 96
       new nets
     - no crash; 7,406 violations after the first pass
   * - the base's guides, no change (P15's final database)
     - no crash

The crash therefore lies in the incremental route's guides for existing
nets whose pins changed or moved. Their guide count matched the base's to
within 0.1%, so the route replaces a net's guides rather than adding to
them; what in those guides the detailed router cannot read was not found.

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

5.1 Build
---------

P16 ran with ``make finish FLOW_VARIANT=p16`` from synthesis, on 8 threads
through global routing and 11 for detailed routing, with the flow of commit
``1d340c0`` (the global route restarted twice at its own step, section 2).
Synthesis gave 101,106 cells, as in P15. The outline is the fixed one:
3,007.785 x 2,154.175 um, 6,479,295 um2, width over height 1.396.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Global placement
     - 10 minutes
   * - Detailed placement
     - setup +0.21 ns, hold +0.11 ns (estimates)
   * - Clock tree (16 minutes)
     - means at ss 5.147 ns (core_clk) and 5.132 ns (axi_clk); every
       register within -0.104 / +0.153 ns of its clock's mean at ss and
       -0.064 / +0.070 ns at ff; 3,906 hold buffers
   * - Global route (16 minutes, section 2)
     - 0 overflow; setup -0.483 ns, hold +0.144 ns, 4 slew or capacitance
       violators on global-route parasitics
   * - Detailed route (82 minutes on 11 threads)
     - 0 violations after the main passes, then four antenna rounds (264,
       64, 35 and 12 diodes), 0 violations
   * - Final report (the flow's extraction)
     - setup -1.41 ns, hold +0.05 ns, 678 slew misses

5.2 Sign-off
------------

``signoff run signoff/smg.toml -D variant=p16 -j 7`` (build/signoff/p16, 41
minutes) passed lock, design, size, structure, bench, coverage, equiv, grid,
placement, rtl, crossings, macros, gatesim, parasitics, corners, power
(175.3 mW), mutants, exceptions, constrained, sdc, ir (0.99%), routing, lvs
and drc (0 violations), and every goal, the die area among them. It failed
antenna and goals only on the pending rows that P15 had left (nothing fails
under them any more; the rows are removed), and record, whose figures were
still those of P13e's run. A second run with ``--record``
(build/signoff/p16_record, 4 threads) renewed ``runs/signoff.csv`` from P16
and ended ``SIGNOFF OPEN smg (not signed off): 26 passed; open: slack,
clocks, electrical``. Open:

.. code-block:: text

   OPEN  slack        setup/func/ss_100C_1v60: -1.8554 ns, u_regs/table_slot[3] to u_sequencer/entry_q[107]; 21 of 46558 endpoints
                      (hold met: +0.368 / +0.145 / +0.085 ns at ss / tt / ff in both modes)
   OPEN  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.70634 ns, u_status/counters[81]; 25 of 624 port registers over
                      slew/func/tt_025C_1v80: 209.18 ps, u_regs/scramble_table[221]/CLK; 48 of 20431 pins over
   OPEN  electrical   slew/func/ss_100C_1v60: 898 pins over; worst u_regs/_5228_/Y 3.454 ns, ANTENNA_6743/DIODE 3.458 ns
                      capacitance/func/ss_100C_1v60: 84 pins over; worst u_sequencer/_0851_/Y 389.4 fF
                      slew/func/tt_025C_1v80: 30 pins over; capacitance at tt 4 and at ff 2 (SRAM dout1)

The setup miss lies on the register file's table read into the sequencer,
which the repair after global routing had left at -0.48 ns; detailed
routing and the four antenna rounds took the rest. The clock-pin slew rose
from 4 pins (P15) to 48: the register-file gate leaves are now routed
without the tree's double-spacing rule. The own clock report on P16's
sign-off parasitics passed (axi_clk's mean +89.9 ps from core_clk's at ss
and -66.5 ps at ff), and reports a tree slew of 508 ps at ss on the input of
``clkbuf_0_core_clk_tap9_out``, inside the tree, where sign-off sets no
limit.

5.3 Own checks on P16
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan and scan (``make check-floorplan``)
     - 0 violations, eight chains of 2,467 to 2,710 flops, one open item
       (126 of 344 pin drivers beyond 15 um, up to 31.8 um)
   * - Layout and spares (``make layout-report``)
     - FAIL: spares 2.10% of the standard-cell area, but one flop
       (``u_sequencer/axi_reset_seen``) 128.0 um from a cluster against
       120 um
   * - Clock report (``make clock-report``)
     - PASS at ss and ff in both modes
   * - Hand-off (``make handoff HANDOFF_BASE=p16 HANDOFF_BASE_ONLY=1``)
     - written in 202 s (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF,
       SDC, pin order and spare map of P16; no B1, see section 6)
   * - Pin order (``make pin-order PIN_ORDER_VARIANT=p16``)
     - FAIL: 289 of 303 ports at other positions than P13e's committed
       order, each on the same side
   * - Scan shift (``make scan-sim``)
     - PASS: all eight chains shift 96 bits out after exactly their length

5.4 The routed ECO on P16
-------------------------

``make eco ECO_BASE=p16 FLOW_VARIANT=p16e`` on P16's sign-off parasitics, 8
threads:

.. code-block:: text

   before:       worst setup -1.855 ns, worst hold 0.085 ns, setup TNS -8.094 ns   (981 slew, capacitance and fanout violators)
   Clock pins, port registers: 25 outside 0.40 ns of their clock's mean (worst 0.706 ns), 9 moved
   Clock pins, slew: 19 leaves over 0.2 ns at ss, 0 drivers sized, 17 split
   after_design: worst setup -1.014 ns, worst hold 0.047 ns   (2 violators: SRAM dout1 capacitance)
   after_timing: worst setup 0.074 ns, worst hold 0.052 ns, setup TNS 0.000 ns
   ECO cells: 39 added, 151 resized, 0 removed
   Nets to route again: 517

The 16 port registers that did not move are ``u_status`` counters at +0.62
to +0.71 ns with no leaf within 200 um that arrives within 0.30 ns of the
mean. Two slow gate leaves were not split, since a ``clkbuf_2`` delay cell
feeds each. The detailed routing of the changed nets on box guides (8
threads) counted these violations after its passes, at about 4 minutes a
pass:

.. code-block:: text

   11515 8042 8167 6896 6531 6198 6016 5894 5675 5484 4889 4607 4497 4412 4349 4189 4126 6636

It was stopped after the eighteenth pass, whose count rose again, since it
could not have ended before this record was written. P16e has no final database,
so its figures above are the ECO's own, on sign-off's parasitics before
routing, and not sign-off's. Nearly all of the violations are shorts on met1
to met3 (after the eighth pass: 1,163, 1,791 and 1,890, and 579 on met4);
P13e's ECO, on an incremental global route's guides, had fallen from 5,421
to 0 in seven passes.

6 Revision B1 on P16
====================

``make b1 B1_BASE=p16`` first stopped in its routing session: a neighbour net
cut back from a changed spare (``net8835``) kept a long piece of wiring that
lies wholly outside the window offered to the router (FLW-0980, the script's
own stop). Such a piece is now offered by its routing shape nearest the
window (1.2 um away for ``net8835``), with the rest held as obstructions.
The rerun used 18 spares, rewired 82 nets, and its router left 0 violations.
``signoff run signoff/smg_b1.toml -D base=p16 -D variant=p16_b1 --only
frozen,equiv,rtl,routing,antenna`` (build/signoff/p16_b1):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  routing      6 of 6 items passed
   FAIL  antenna      3 nets: last_full_slot[6] on met3 at spare_1982_583_xor0/B (ratio 825.33, at most 400),
                      u_regs/net10100 on met1 at spare_1992_331_aoi0/A1 (408.90),
                      b1_slot_difference5 on met3 at spare_1952_268_nor0/B (612.69)

The three antenna nets are B1's own long connections to spare gate inputs. A
metal-only change can add no diode, so they need a route that climbs to the
top routing layer next to the spare's input; the B1 routing session checks
antennas but does not repair them. The B1 bench passed on the B1 RTL and on
B1's final netlist of P16 (``--only design,bench,gatesim``,
build/signoff/p16_b1_bench: bench 16 of 16, gatesim 24 of 24 items), and
the layer comparison of P16 and its B1 passed (``make b1-layers
B1_BASE=p16``: every layer below mcon is the same).

7 Open after P16
================

* The routed ECO's detailed routing on box guides converges slowly (section
  5.4), and the incremental global route's guides crash the detailed router
  on these databases (section 3.3). Either the crash's cause is found, or
  the box guides are narrowed to each net's global route corridor.
* The 16 late ``u_status`` port registers need an earlier source than any
  nearby leaf; the clock-pin step's search finds none within 200 um.
* The register-file gate leaves over 150 ps at tt need their split or a
  stronger feed where a delay cell drives them.
* The SRAM dout1 pins drive more than their 27.6 fF, and the ECO's repair
  does not buffer macro outputs.
* Pin positions follow the pin placer, not the committed pin order.
* B1 on P16 leaves three antenna nets on its new connections (section 6).
