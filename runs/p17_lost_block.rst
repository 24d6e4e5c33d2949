===========================================================
Run P17: the base rebuilt on the mended weight-set rule
===========================================================

1 Why
=====

A READY weight set left by a lost channel block made the third rule of the
full-update decision (Pamba-SMG Interface Specification, section 5.1) skip
every later side whose own set had not begun, until four stale READY sets held
``bw_ready`` low for good. The bench's new test reproduces it on the RTL of
commit ``bb31eb9``:

.. code-block:: text

   ERROR at 318541000, cycle 27077: weight set of slot 5 not accepted:
   bw_ready low for 15450 cycles with its first beat offered

The rule is mended in the weight ingest and the sequencer (commits
``2813c32`` and ``9909d44``). The first form remembered the skipped
carrier-slot only until the next full set opened. A review of it by directed
simulation of the control units found that two or three lost channel blocks
in a row still stopped the stream, and that holding a second skip delayed the
third rule's own case (Pamba-SMG Design Review, findings D1 to D6). The second
form keeps the skipped carrier-slot until its late set opens, lets that set's
waiting first beat free the READY sets when none is FREE, and holds a second
skip only after a lost channel block or a core reset.

2 Bench
=======

The test ``lost_block`` runs in the bench's ``weights`` run (the design check
allows twelve runs). Its seven parts and their outcomes on the mended RTL are
listed below. Every part checks the bands of the later slots against the
reference model, the counters and flags, and a watchdog of three full-update
times on every first beat.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Part
     - Skipped
     - RTL before the mend (``bb31eb9``)
   * - 1: core reset inside slot 1's channel block, then slots 2 to 5
     - slot 2
     - stall (slot 5's weight set)
   * - 2: recovery core reset while slot 6's side is FULL, then 7 to 9
     - slot 7
     - 3 skips
   * - 3: slot 0's channel block cut at beat 500, then 1 to 4
     - slot 1
     - stall (slot 4's weight set)
   * - 4: two channel blocks cut in a row
     - slot 14
     - stall (slot 16's weight set)
   * - 5: three channel blocks cut in a row, no set FREE at the skip
     - slot 22
     - stall (slot 22's weight set)
   * - 6: one, then two weight sets cut with no channel block lost
     - 27, then 31 and 32
     - passes
   * - 7: two FULL sides before the late set opens
     - slot 36
     - not run alone

Part 5 also stalls on the first form of the mend (``2813c32``). The run
``+test=weights,lost_block +seed=4`` takes 176,098 cycles. ``make bench``
passes 16 of 16 runs with 99.3% of lines and 98.6% of branches covered, and
B1's bench passes 16 of 16. The mutant check (``signoff run --only
mutants``, build/signoff/mutants_check) first left a new survivor that stops
the hold of a second skip; part 7 was written for it, and the check then left
only the two earlier survivors (Pamba-SMG Specification, section 12.2).

3 Layout
========

P17 is one ``make signoff`` of a clean clone (build under /var/cache, empty
HOME, ``NUM_CORES=11``), started at commit ``9909d44``. The clone was
fast-forwarded to ``4d73211`` while the flow ran; the commits between change
the bench, the hand-off script and the documents, none of which the flow
reads. The flow took the base (variant ``base``) to GDS in 2.5 hours, and the
lane proof passed beside it (all three tasks, 50 minutes).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Synthesis
     - 101,224 cells (P16: 101,106)
   * - Clock tree
     - means at ss 5.267 ns (``core_clk``) and 5.293 ns (``axi_clk``);
       every register within -0.124 / +0.143 ns of its clock's mean at ss
       and -0.070 / +0.067 ns at ff; 4,341 hold buffers
   * - Global route
     - setup -1.095 ns before its repair, +0.078 ns after (P16: -0.483 ns);
       hold +0.118 ns; 5 slew or capacitance violators
   * - Detailed route (83 minutes on 11 threads)
     - 0 violations, then antenna rounds of 78, 23, 11 and 11 diodes,
       0 violations
   * - Final report (the flow's extraction)
     - setup -0.05 ns, one slew miss (``u_regs/g_group[2].u_group/_3990_/Y``,
       4.33 ns)
   * - ECO round 1 (own extraction)
     - from setup -0.283 ns, hold +0.039 ns and 846 slew, capacitance or
       fanout violators to +0.121 ns and +0.058 ns on its estimates; 37 cells
       added, 126 resized or moved, 447 nets routed again
   * - ECO round 2 (own extraction of round 1)
     - from setup +0.126 ns, hold +0.059 ns and 97 violators to +0.137 ns on
       its estimates; 27 cells added, 14 resized or moved, 84 nets routed
       again. Detailed routing fell from 1,407 to 71 violations in four
       passes and then stalled

4 The second round's routing
============================

The fifth pass of the second round's detailed routing (a guides-tiles pass)
reported 30% done with 71 violations and then ran for about 50 minutes on
one thread while the other ten waited, as in run P16k's second round:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 30% with 71 violations.

The sign-off run of the flow's layout (section 5) was then started beside
it, and when its DRC and LVS decks loaded, the kernel killed the round's
OpenROAD for memory (18.9 GB resident; ``make signoff`` stopped with error
137). The stall itself was not diagnosed: the worker's region and the 71
violations were not read before the kill. The ECO's result, its sign-off,
revision B1 on it, the ``smg-b1`` sign-off, the layer comparison and the own
checks on it were not run.

5 Sign-off of the flow's layout
===============================

``signoff run signoff/smg.toml -D variant=base -j 8`` (build/signoff/base in
the clone) judged the layout before the ECO.

It ended ``SIGNOFF FAIL smg: 24 passed; failed: antenna, slack, clocks,
electrical, record``. Design, size, structure, bench, equivalence, coverage,
rtl (the mended RTL against the final netlist), placement, grid,
crossings, gate-level runs (24 of 24, ``lost_block`` among them), macros,
exceptions, constraints, IR drop, DRC, LVS and routing passed. The misses are
those that the ECO's rounds exist to repair:

.. code-block:: text

   FAIL  slack  setup/func/ss_100C_1v60: -0.28266 ns (at least 0),
         u_regs/table_slot[5]$_DFF_P_/Q to u_sequencer/entry_q[17]$_DFFE_PP_/D;
         4 of 46581 endpoints miss, by 0.4929 ns in all
   FAIL  electrical  slew/func/ss_100C_1v60: 784 pins over; worst
         u_regs/g_group[2].u_group/_3990_/Y 4.6 ns (at most 1.486)
   FAIL  clocks  slew/func/tt_025C_1v80: 193.67 ps (at most 150),
         u_regs/scramble_table[60]$_DFF_P_/CLK; 11 of 20443 pins over
   FAIL  antenna  u_chan_bank0/net11145 on met4 at u_chan_bank0/u_macro/din0[4]

Hold is +0.039 ns, power 175.07 mW. The record check fails because runs/
signoff.csv holds P16p's figures (setup +0.088 ns). The ECO's first round
read the same setup figure from its own extraction (-0.283 ns) and took it to
+0.121 ns on its estimates, but its routed result was not judged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - P17 (flow, before the ECO)
     - P16 (flow, before the ECO)
     - P16p (six ECO rounds)
   * - Setup at ss
     - -0.283 ns, 4 endpoints
     - -1.86 ns, 21 endpoints
     - +0.088 ns
   * - Slew misses at ss
     - 784
     - 898
     - 0
   * - Clock-pin slew at tt
     - 193.67 ps, 11 pins
     - 209 ps, 48 pins
     - met
   * - Hold at ff
     - +0.039 ns
     - met
     - +0.093 ns

6 Crossings between the clocks
==============================

The block's worst setup path on P16p (+0.088 ns) and on P17 (-0.283 ns) is
the capture of the configuration entry, from ``u_regs/table_slot`` on
``axi_clk`` to ``u_sequencer/entry_q`` on ``core_clk``. The hand-off
script's corner sessions (``make handoff FLOW_VARIANT=base
HANDOFF_BASE=base HANDOFF_BASE_ONLY=1``, each corner alone, OpenRCX
extraction) measured the four crossing checks of P17's flow layout:

.. code-block:: text

   corner         core>axi setup core>axi hold axi>core setup axi>core hold axi lag max axi lead max
   ss_100C_1v60            5.897         1.396         -0.286         1.246      -0.286        1.246
   tt_025C_1v80            8.515         0.656          5.586         0.440       0.656        0.440
   ff_n40C_1v95            9.545         0.390          7.722         0.192       0.390        0.192

The lag that the chip may allow at ss is the entry capture's final slack,
under 0.1 ns on P16p and none on P17 before the ECO, and the lead is at most
0.192 ns at ff. The integration notes (section 1.4) publish these figures in
place of P13e's 0.398 ns and say that they are too tight for a divided
``axi_clk`` unless the chip balances it against ``core_clk``. The final
layouts of both revisions were not measured, since the ECO did not finish.

.. image:: p17_routed.png
   :width: 100%

7 Own checks on the flow's layout
=================================

Three own checks ran on P17's flow layout (``make clock-report``, ``make
layout-report`` and ``make scan-sim`` with ``FLOW_VARIANT=base`` in the
clone), which the ECO would change only by its repairs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Outcome
   * - Scan shift simulation
     - 8 passed, 0 failed (2,467 to 2,727 flops a chain)
   * - Layout and spare report
     - PASS: spares 2.09% of the standard-cell area, every flop within
       120 um of a cluster (farthest 115.2 um)
   * - Clock report (hand-off SPEF)
     - FAIL at ss in both modes: ``axi_clk``'s mean latency +137.0 ps from
       ``core_clk``'s (limit 100 ps); at ff -52.7 ps, PASS. The ECO's round
       step that sizes ``axi_clk``'s root delay cell down ran only in the
       killed second round.

8 Not run
=========

The ECO's result on P17 and its sign-off at ``smg``, revision B1 on it and
the ``smg-b1`` sign-off, the layer comparison, and the own checks on a final
layout (hand-off views of both revisions, pin order, and the three checks of
section 7 again) were not run on the current RTL. The four-state run and the
floorplan and scan check ran in CI on the placement.
