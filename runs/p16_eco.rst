==================================================================
Runs P16f to P16m: the routed ECO on P16, its rounds, and B1 loads
==================================================================

1 Why
=====

Run P16 was open on setup (-1.86 ns at ss), the core_clk port-register
window (0.71 ns), clock-pin slew (209 ps at tt) and slew and capacitance
(898 and 84 pins at ss). The routed ECO on P16's sign-off parasitics had
reached +0.074 ns setup and +0.052 ns hold before routing (run P16e), but its
routing on box guides did not converge, and on P15 the incremental global
route's guides had stopped the detailed router three times. These runs find
that stop's cause, route the ECO, add a clock step for the late branch, and
make B1's long connections meet the antenna rule.

Every run below starts from P16's routed database with the parasitics of
P16's sign-off run (``make eco ECO_BASE=p16 FLOW_VARIANT=V
ECO_SPEF_DIR=$PWD/build/signoff/p16/parasitics``).

2 The detailed router's stop
============================

The stop is an assertion on a layer index in ``GuideProcessor::genGuides``
(signal 6). A check of the guides' connectivity found a few changed nets
whose guides miss a pin (5 of 497 on P15e's crashed database, 4 of 517 on
P16f), but boxing those did not remove the stop on P15e's database, and run
P16g stopped the same way after its step 0 (section 4).

The changed nets of P16g were then split into classes, each class keeping
the incremental route's guides while every other changed net was given box
guides, and the detailed router was run on P16g's stored guides database
until it had read them. Only the class of non-clock nets with 12 pins or
more stopped it, then only one quarter of that class, 16 nets of the
register file. Two of those nets are driven and loaded by a ``probec_p_8``,
a probe cell with its output on met5, above the top routing layer. The ECO
session had not barred the platform's ``DONT_USE_CELLS``, and its repairs
had taken the cell as a buffer.

The ECO now bars those cells, and ``flow/scripts/eco_checks.tcl`` stops the
ECO on any that it finds after the edits. The check's results on the stored
databases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Database
     - Check
   * - P16g, after the edits
     - fails: ``u_regs/g_group[4].u_group/place8943`` (``probec_p_8``)
   * - P15e, the crashed guides database
     - fails: ``u_regs/place10011`` (``probec_p_8``)
   * - P16f, after the edits
     - passes, 0 barred cells (P16f routed without a stop)

3 Routing of the changed nets
=============================

The ECO routes the changed nets on the incremental global route again. A
net whose guides miss a pin or fall apart, and every changed clock net, get
their pins' box, 5 um larger, on met1 to met4 instead (design review rows C22
and C25). The incremental route ends congested (GRT-0115), and it had sent
changed clock nets on detours of several times their pins' span.

The detailed router's violations after each pass are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Guides
     - Violations after each pass
   * - P16e
     - box, every changed net
     - 11,515 after the first, 4,126 after the seventeenth, 6,636 after the
       eighteenth; stopped
   * - P16f
     - route, 4 boxed
     - 8,061, 1,125, 936, 92, 11, 8, 8, 0 (1,231 s on 4 threads)
   * - P16h
     - route, 4 boxed, 79 clock nets boxed
     - 7,195, 1,102, 854, 137, 33, 4, 0

After the first route 22 nets of P16f and 13 of P16h broke the antenna rule.
The antenna repair's incremental route marks its guides congested, and the
detailed router then refused them (DRT-0352), which ended P16f without a
database. The ECO now writes its database after the first route
(``eco_3_route.odb``) and writes the marked guides again unmarked before the
next route (380 on P16h), since the detailed router had already resolved the
same route's overflow.

4 The late branch
=================

The port registers that no nearby leaf could take in P16e, 16 ``u_status``
counters, lie below one delay cell of the tree, ``clock_delay167``, a
``clkbuf_16`` of 0.435 ns above 660 core_clk registers that arrive 0.107 to
0.706 ns after the mean at ss on P16's sign-off parasitics. Step 0 of the
clock-pin step (Pamba-SMG Specification, section 10.2) takes such a cell out
when its whole branch then stays within 0.40 ns of the mean. Its figures
before routing, on the parasitics of P16's sign-off with the changed nets
unextracted, are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P16f (no step 0)
     - P16h (step 0)
   * - Port registers over 0.40 ns
     - 25, worst 0.706 ns, 9 moved
     - 0, worst 0.345 ns
   * - Setup after the slew repair
     - -1.014 ns, TNS -4.520 ns
     - -1.578 ns, TNS -13.714 ns
   * - Setup and hold after the timing repair
     - +0.074 / +0.052 ns
     - +0.038 / +0.052 ns
   * - Cells added, resized, removed
     - 39, 151, 0
     - 47, 168, 1

The branch also holds the capture registers of P16's worst setup path
(``u_sequencer/entry_q``), which the step clocks earlier, so the repair
needed more cells and ended under its 0.05 ns margin (review row C20). The
changed clock net is timed without its wire in the ECO (row C21), so only the
sign-off run on the routed layout measures the branch.

5 Sign-off of P16h
==================

The full sign-off run on P16h (``signoff run signoff/smg.toml -D
variant=p16h``, build/signoff/p16h) ended SIGNOFF FAIL: 26 checks passed,
drc, lvs, routing, antenna, ir, equiv, rtl, gatesim and hold at every corner
in both modes among them. The record check failed on the setup figure
against P16's, and slack, clocks and electrical stay open. Its open items
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - P16
     - P16h
   * - Setup, ss
     - -1.86 ns, 21 endpoints
     - -3.73 ns, 21 endpoints, TNS -16.4 ns
   * - Port-register window
     - 0.71 ns (25 of 624)
     - met (0.5 ns)
   * - Clock-pin slew, tt
     - 209 ps on 48 pins
     - 150.34 ps on 2 pins (``u_regs/scramble_table[136]``)
   * - Slew, ss
     - 898 pins
     - 61 pins
   * - Capacitance, ss
     - 84 pins
     - 6 pins
   * - SRAM dout1 capacitance
     - every corner
     - 54.4 fF at ff against 27.6 fF (``u_resp_mem``)

The worst path runs from ``u_regs/table_slot[4]`` (axi_clk) to
``u_sequencer/entry_q[15]`` (core_clk), as in P16, but its last net, from
``u_regs/_3155_`` (``nand2_1``), now carries 341.7 fF with an antenna diode
of the ECO's first antenna round on it, and reaches the flop with a
5.4 ns edge. The ECO had timed the nets that it changed without their wire,
and the congested incremental route then gave some of them detours (design
review rows C21 and C22). A second ECO round on P16h's own sign-off
parasitics (run P16i) sees those nets with their wire.

6 B1 antenna loads
==================

Revision B1 on P16 had broken the antenna rule on three of its new
connections. Its ECO now joins inputs of unused spare gates of the same
cluster to a spare input's long new net, where the net's estimated met3
side-area ratio exceeds 250 (Pamba-SMG Specification, section 11.2). On P16
that took 51 spare inputs on 12 nets. The sign-off run on that B1
(``signoff run signoff/smg_b1.toml -D base=p16 -D variant=p16_b1 --only
frozen,equiv,rtl,routing,antenna``, build/signoff/p16_b1_loads) passed all
five checks, antenna included, and the layer comparison of P16 and its B1
passed (every layer below mcon the same). The B1 bench passed again on the B1
RTL (16 of 16, build/signoff/p16_b1_loads_bench); its gate-level runs on the
netlist with the loads were started and stopped unfinished, to spare memory
for the sign-off runs beside them, so they are not run. B1 on the ECO's
layouts was not made.

7 Second round: P16i
====================

Run P16i is the ECO again on P16h's routed database with P16h's own sign-off
parasitics (``make eco ECO_BASE=p16h FLOW_VARIANT=p16i
ECO_SPEF_DIR=$PWD/build/signoff/p16h/parasitics``), so that the nets that
the first round changed and routing detoured are seen with their wire. Its
first two starts stopped in the clock-pin step: a guard was missing for a
failed lookup, and the new cells took the first round's names
(``eco_clock_split1_clk``); new cells and nets now take names that the
database does not hold yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - P16i
   * - Before, on P16h's parasitics
     - setup -3.729 ns (TNS -16.4 ns), hold +0.059 ns
   * - Clock steps
     - no delay cell taken out, no port register outside 0.40 ns (worst
       0.313 ns), 11 leaves over 0.20 ns at ss, 9 split, 2 fed by a
       ``clkbuf_2`` left
   * - After the slew repair
     - setup -1.215 ns (TNS -12.7 ns)
   * - After the timing repair
     - setup +0.046 ns, hold +0.059 ns
   * - Cells
     - 26 added, 27 resized, 0 removed, no barred cell
   * - Routing
     - 137 changed nets, 29 clock nets and 1 other on box guides;
       2,615, 347, 230, 64, 20, 17, 17, 0 violations
   * - Antennas
     - 7 nets, one round (257 marked guides written again), then
       711, 160, 119, 56, 12, 10, 10, 0 violations and 0 antenna nets

8 Sign-off of P16i
==================

The full sign-off run on P16i (``signoff run signoff/smg.toml -D
variant=p16i``, build/signoff/p16i) closed the clocks check: the
port-register window and the clock-pin slew are met in both modes at every
corner, and the check failed only on the pending row that still named them,
which is now removed. DRC, LVS, antenna, routing, ir, equiv, rtl, gatesim
and mutants passed; the run ended SIGNOFF FAIL with 26 checks passed, the
record check failing on the setup figure against P16's. Slack and electrical
stay open, with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - P16
     - P16h
     - P16i
   * - Setup, ss
     - -1.86 ns, 21 endpoints
     - -3.73 ns, 21 endpoints
     - -2.16 ns, 35 endpoints, TNS -15.2 ns
   * - Hold
     - met
     - met
     - met
   * - Port-register window
     - 0.71 ns
     - met
     - met
   * - Clock-pin slew, tt
     - 209 ps on 48 pins
     - 150.34 ps on 2 pins
     - met
   * - Slew and capacitance, ss
     - 898 and 84
     - 61 and 6
     - 13 and 3
   * - Slew and capacitance, tt
     - 30 and 4
     - 12 and 5
     - 0 and 2 (SRAM dout1)

P16i's worst path again ends in the sequencer's entry registers, from
``u_regs/table_slot[5]``. On it an ECO buffer, ``place8285`` (``buf_2``),
drives a net that the congested incremental route detoured to 308 fF (2.35
ns of edge), and three hold buffers of the ECO (``dlygate4sd3_1``, about
1.1 ns each at ss) sit in series. Both come from the ECO timing the nets that
it changes without their wire (design review row C21): the detour is not
seen when the buffer is chosen, and hold is repaired on arrivals that routing
then changes. Timing the changed nets from their incremental global route
before the repairs, and a repair round with box guides for the few nets that
a round changes, are the next steps.

9 Rounds on their own extraction: P16j
======================================

The base was rebuilt first, since the databases of the earlier runs were no
longer on the machine: ``make finish FLOW_VARIANT=p16`` with the flow of
commit ``1d340c0`` (unchanged since), 8 threads through global routing and
12 for detailed routing. Every figure that the flow reports came out as in
P16: 101,106 cells after synthesis, setup -0.483 ns and hold +0.144 ns after
the global route's repair, -1.41 ns at the final report. The rebuild took
2.5 hours.

The ECO now runs in rounds, each in a session of its own (Pamba-SMG
Specification, section 10.3). The first round extracts the base itself with
the rules that sign-off reads, so no sign-off run is needed before it. Its
starting figures on that extraction, setup -1.855 ns at ss and hold +0.085
ns, equal P16's sign-off figures (-1.8554 ns), so the extraction stands in
for sign-off's. Run P16j is two rounds on P16 (``make eco ECO_BASE=p16
FLOW_VARIANT=p16j ECO_SPEF_DIR=extract ECO_ROUNDS=2``, 12 threads).

Step 0 now moves only the loads of a delay cell whose branches hold a late
port register (design review row C20). On P16 it moved ``clock_split422``
alone off ``clock_delay167``, 277 registers with the 25 late port
registers, from +0.436..+0.706 ns to about +0.002..+0.272 ns, and the
sequencer's entry registers below ``clock_split370`` kept the cell's 0.435
ns. Step 1 then found no port register outside the window (worst 0.282 ns),
and step 2 split 17 of the 19 slow leaves.

9.1 First round
---------------

The first attempt gave box guides to every changed net whose guides were
over twice its pins' half perimeter: 223 nets besides 79 clock nets. Most
were nets of several pins, whose trees are longer than that by nature, and
the detailed router fell only from 9,571 to 4,051 violations in six passes,
the pattern of P16e. It was stopped, and the rule was kept to two-pin nets
(commit ``8cbcdcc``). The second attempt read the first attempt's
extraction of the same database.

The first round then made 43 cells and resized or moved 152: repair_design
resized 138 and buffered 18 nets, two SRAM read-data pins got their buffer
(``u_resp_mem`` and ``u_weight_mem0``), and the setup and hold repairs
resized 19, split one net and added 3 hold buffers. On its parasitics
(extracted, the changed nets estimated) setup ended at +0.059 ns and hold
at +0.052 ns. It routed 519 nets again, 79 clock nets, 3 nets whose guides
missed a pin and 15 detoured two-pin nets on box guides. The detailed
router went from 9,571 violations to 12 after 40 passes and stopped with 5,
all shorts on met2 across ``u_chan_bank1``'s obstructions by three
combiner nets (``u_engine.u_combiner/_1310_``, ``net10014`` and
``net9199``). Each is a two-pin net that the global route had taken round
the macro and that the detour rule had given its pins' box, which spans the
macro; the router took the straight way. Such nets now keep their guides
(commit ``371cb91``), and 13 nets over the antenna ratio were left to the
last round.

9.2 Second round
----------------

On its own extraction the first round's layout had setup at -5.508 ns at ss
(TNS -52.6 ns) and 76 slew, capacitance or fanout violators, where the edits
had predicted +0.059 ns:

.. code-block:: text

   u_sequencer/scramble_q[1]$_DFFE_PP_/D   required 15.58  arrival 21.08  slack -5.51
   u_sequencer/entry_q[15]$_DFFE_PP_/D     required 13.89  arrival 16.63  slack -2.74
   u_regs/_3155_/Y    max slew 1.49  slew 4.65 (VIOLATED), with ANTENNA_5464 on the net

The worst nets run from the register file's tables into the sequencer, the
congested region of P16 and P16h, where the changed nets were routed after
every other net in the incremental route and took the long way. This is what
the rounds are for: the second round measured these nets with their wire,
buffered 5 detoured drivers and sized up 4, split 8 slow leaves, and on its
estimates ended at +0.065 ns setup and +0.099 ns hold, with 24 cells added
and 86 nets to route again. Its detailed routing went from 1,765 violations
to 5 in 64 passes, and the 5 were the first round's shorts again: those nets
were not among the changed ones, so their wires stayed, and the router's
repair, which works in tiles, moved them along the macro without taking
them round it. The run was stopped in its first antenna pass (15 nets),
before it wrote a layout.

A round now routes the nets of the previous round's routing violations again
whole (commit ``8958afc``). Run P16k is the second round again, on P16j's
first-round database and with that round's routing report, whose five
entries were copied before the second round wrote over the file (``make eco
ECO_BASE=p16 FLOW_VARIANT=p16k ECO_ROUND_START=2 ECO_ROUNDS=2
ECO_INPUT_ODB=.../p16j/eco_round1.odb ECO_DRC_REPORT=...``). Its first round
is therefore that of commit ``8cbcdcc``. The ECO of the current commit would
not give those three nets box guides, so its first round differs, and it has
not been run.

9.3 P16k
--------

P16k's second round started from the same figures as P16j's (setup
-5.508 ns, 76 violators), took the three combiner nets with its 86 changed
nets (89 in all), and again reached +0.065 ns setup and +0.099 ns hold on its
estimates. On its extraction of the first round's routed layout every port
register lay within 0.310 ns of its clock's mean, and step 2 split 8 of the
10 leaves over 0.2 ns. Its detailed routing fell from 1,975 violations to 80
after nine passes, each held up for several minutes by one worker on one
thread, and ended after 64 passes with one net left: ``net9199``, routed
whole with the changed nets, again crosses ``u_chan_bank1`` on met2, because
the full global route, which ends congested, sent its guides over the macro
(the other two combiner nets went round it). The antenna passes (15 nets,
then 2) left 2 nets over the ratio and the same short. The flow's final
report on P16k gives setup +0.21 ns, TNS 0, and no slew, capacitance or
fanout violator. On 12 threads P16j's first round took 50 minutes and
P16k's second round 1.8 hours, most of both in detailed routing.

.. image:: p16k_routed.png
   :width: 100%

9.4 Sign-off of P16k
--------------------

``signoff run signoff/smg.toml -D variant=p16k -j 14 --only
slack,clocks,electrical,antenna,drc`` (build/signoff/p16k) judged the
timing and layout checks only, to have them within the session:

.. code-block:: text

   FAIL  antenna      2 nets break an antenna rule: u_engine.u_combiner/net10007 on met2 at
                      u_engine.u_combiner/_3233_/B (ratio 1614.03, at most 400.00), u_engine.u_combiner/net10964
                      on met2 at u_engine.u_combiner/_3130_/B (ratio 2868.26)
   OPEN  electrical   slew/func/ss_100C_1v60: 1 pins over; worst u_stage_mem/u_macro/addr1[5] 0.04003 ns (at most 0.04)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst u_regs/_3154_/Y 29.43 fF (at most 29.31)
   FAIL  slack        45 of 46 items passed; nothing fails under the pending row smg:slack: remove the row
   PASS  clocks       16 of 16 items passed
   FAIL  drc          rule/m2.2: 261 of 'm2.2 : min. m2 spacing : 0.14um' at (364.91, 954.45) in smg_top,
                      (365.10, 871.03) in smg_top, (365.10, 868.66) in smg_top and 258 more
   SIGNOFF FAIL smg (not signed off): 1 passed; failed: antenna, drc, slack; open: electrical

Setup is met at +0.058 ns at ss (``u_sequencer/entry_q[88]``, the capture
end of the tables' read, which step 0 now leaves behind its delay cell),
and hold at +0.443, +0.190 and +0.101 ns at ss, tt and ff, in both modes.
The table below compares the runs on the same base.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - P16
     - P16i
     - P16k
   * - Setup, ss
     - -1.86 ns
     - -2.16 ns
     - +0.058 ns
   * - Hold, ss / tt / ff
     - met
     - met
     - +0.443 / +0.190 / +0.101 ns
   * - Clocks
     - 0.71 ns, 209 ps
     - pass
     - pass
   * - Slew and capacitance, ss
     - 898 and 84
     - 13 and 3
     - 1 and 1
   * - SRAM dout1 capacitance
     - every corner
     - every corner
     - met
   * - Antenna
     - pass
     - pass
     - 2 nets
   * - DRC
     - clean
     - clean
     - 261 m2.2 errors, one net

Every DRC error lies along x = 365 um over ``u_chan_bank1``, the met2 wire
of ``net9199`` that the router left as its one short (design review row
C33). The slack row of signoff/pending is removed, the electrical row
carries P16k's two misses, and new antenna and drc rows its two nets and the
one net over the macro. LVS, equivalence, rtl,
IR drop, power, the bench and gate-level runs, the own checks, B1 and the
hand-off were not run on P16k.

10 Later rounds on P16k: P16l and P16m
======================================

P16k's sign-off left one net over ``u_chan_bank1`` (DRC and, in the full run
below, LVS and routing), two antenna nets and two electrical misses. Its
remaining checks were run on the same layout before the next round:
``signoff run signoff/smg.toml -D variant=p16k -j 5 --out
build/signoff/p16k_rest --only`` with every check but the five of section
9.4 (faults has no entries):

.. code-block:: text

   FAIL  lvs          10 of 11 items passed
         fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 464 faults at the macro's edge: a wire
         touches its inner met2 at (365.01, 774.82), ... and 459 more
   FAIL  routing      5 of 6 items passed
   SIGNOFF FAIL smg (not signed off): 23 passed; failed: routing, lvs; not applicable: frozen,
         rebuilt, levels; not run: antenna, drc, slack, clocks, electrical, faults

Every other check passed on P16k: bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
corners, parasitics, sdc, constrained, exceptions, goals and record. The LVS
and routing faults are the same wire of ``net9199`` at x = 365 um.

10.1 Causes and fixes
---------------------

- The round's full global route ran 5 congestion iterations; the flow's own
  runs 30 (``GLOBAL_ROUTE_ARGS``). P16k's congestion report lists
  ``net9199`` in a column of gcells of capacity 0 over ``u_chan_bank1``: the
  router had stopped negotiating with the net across the macro. The ECO's
  global routes now run 30 iterations.
- Before detailed routing the round now stops (FLW-0968) on a changed net
  with a guide that one macro obstruction covers across the guide's width.
  Run standalone over every signal net (``ECO_GUIDES_ODB=... openroad -exit
  flow/scripts/eco_guides.tcl``), the check found none of 112,446 nets on
  P16 and one on P16k, ``net9199`` (``u_chan_bank1`` met4), and stopped with
  FLW-0968; each run took 26 s.
- P16k's two antenna nets are long met2 runs round ``u_chan_bank1`` (read
  from its DEF: ``net10007`` runs 520 um on met2 along x = 773 um and 340 um
  on met1 to its gate) and have no diode in the routed database, although
  the last repair pass reported two diodes inserted. A later round now gives
  each pin that ``check_antennas`` reports on its routed input a
  ``diode_2`` of its own beside the gate and routes the net again whole.
- For the SRAM input pin, a move of the held driver to the front of its pin
  was added and tried (next section); it made the pin worse and is off.

10.2 P16l: third round
----------------------

``make eco ECO_BASE=p16 FLOW_VARIANT=p16l ECO_ROUND_START=3 ECO_ROUNDS=4
ECO_INPUT_ODB=build/flow/results/sky130hd/smg/p16k/6_1_fill.odb
ECO_DRC_REPORT=<P16k's routing report> ECO_SPEF_DIR=extract NUM_CORES=8``
(commit ``c089aaf``). On its own extraction of P16k the round started at
setup +0.058 ns and hold +0.101 ns, as P16k's sign-off read. It added the
two diodes, split five register-table clock leaves over 0.2 ns at ss, moved
three SRAM input drivers (``u_stage_mem`` addr1[4] and addr1[5] at 0.03953
and 0.04003 ns, ``u_chan_bank3`` wmask0[1] at 0.03988 ns), and routed 30
nets again. The global route with 30 iterations took 97 s and left no
changed net over an obstruction; ``net9199`` went round the macro, and the
detailed route ended with 0 violations in 21.5 minutes. Four nets were then
over an antenna ratio (three new clock-split nets in ``u_regs`` and
``net9199`` at ``_3151_/A``), left to the last round.

The fourth round's extraction read setup +0.061 ns and hold +0.095 ns, and
``u_stage_mem/u_macro/addr1[5]`` at 0.04215 ns: the rows beside the macro
were full, the legalizer had given the addr1[5] driver the site that the
addr1[4] driver had left, and the driver now lay 16 um further from its
first inverter (the ``inv_16`` at 2981.26, 1819.68 um). The ``wmask0[1]``
driver found no other site and stayed. The fourth round, which had moved
the two drivers again, was stopped before its detailed routing; the move
step was made optional and left off (commit ``9aabeae``), and the round was
run again from P16l's third-round database as P16m.

10.3 P16m: fourth round and its sign-off
----------------------------------------

``make eco ECO_BASE=p16 FLOW_VARIANT=p16m ECO_ROUND_START=4 ECO_ROUNDS=4
ECO_INPUT_ODB=<P16l's third-round database> ECO_DRC_REPORT=<its routing
report> ECO_SPEF_DIR=extract NUM_CORES=10`` (commit ``9aabeae``). On its
extraction the round started at setup +0.061 ns and hold +0.095 ns with no
slew, capacitance or fanout violator; it gave the four antenna pins a diode
each (three ``u_regs`` clock-split nets and ``net9199``), routed 7 nets again
(0 violations, 8.8 minutes) and left no net over an antenna ratio, so the
stock antenna passes did not run.

``signoff run signoff/smg.toml -D variant=p16m -j 6 --record --out
build/signoff/p16m``, the full run:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row smg:antenna: remove the row
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_stage_mem/u_macro/addr1[5] 0.04215 ns (at most 0.04)
         fail slew/shift/ss_100C_1v60: 1 pins over; worst u_stage_mem/u_macro/addr1[5] 0.04215 ns (at most 0.04)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row smg:drc: remove the row
   SIGNOFF FAIL smg (not signed off): 26 passed; failed: antenna, drc; open: electrical;
         not applicable: frozen, rebuilt, levels, faults, record

Every check passed on P16m but electrical: slack (setup +0.061 ns at ss,
``u_regs/table_slot[3]`` to ``u_sequencer/entry_q[88]``; hold +0.419, +0.170
and +0.093 ns at ss, tt and ff over both modes), clocks (16 of 16), LVS,
routing, and DRC and antenna themselves (their only faults are the pending
rows that P16m no longer needs). Power is 175.35 mW. The capacitance miss of
P16k is gone. The one pin left is the one that the third round's driver move
made worse.

10.4 P16n: an exchange of pin drivers
-------------------------------------

Two held drivers of one master can trade places without legalization, and
no other cell moves. Tried by hand on P16m's database with its sign-off
parasitics, the later rounds' new step (``eco_sram_driver_swaps``) timed
each held ``clkinv_16`` of the same macro within 60 um in the driver's place
on placement estimates and predicted the pins' slews from their extracted
values: ``addr1[5]`` with ``addr1[3]``'s driver 0.03877 ns (``addr1[3]``
0.03817 ns), and ``u_chan_bank3`` ``wmask0[1]`` with ``wmask0[2]``'s driver
0.03797 ns (``wmask0[2]`` 0.03691 ns); 78 s for both pins.

``make eco ECO_BASE=p16 FLOW_VARIANT=p16n ECO_ROUND_START=5 ECO_ROUNDS=5
ECO_INPUT_ODB=build/flow/results/sky130hd/smg/p16m/6_1_fill.odb
ECO_DRC_REPORT=<P16m's routing report> ECO_SPEF_DIR=extract NUM_CORES=8``
(commit ``9dbfcd2``) made the same two exchanges on its own extraction of
P16m (setup +0.061 ns, hold +0.093 ns at the start), routed 14 nets again
with 0 violations and no antenna violation.

``signoff run signoff/smg.toml -D variant=p16n -j 7 --record --out
build/signoff/p16n`` (the pending file then held no sign-off row, so
electrical fails rather than stays open):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_stage_mem/u_macro/addr1[3] 0.04125 ns
              (at most 0.04), u_chan_bank3/u_macro/addr0[0] 0.04034 ns (at most 0.04)
         fail slew/shift/ss_100C_1v60: the same two pins
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL smg (not signed off): 28 passed; failed: electrical; not applicable: frozen,
         rebuilt, levels, faults, record

The two exchanged pins are met (``addr1[5]`` and ``wmask0[1]``), but
``addr1[3]``, whose driver took ``addr1[5]``'s old site 30 um of wire from
its pin, reads 0.04125 ns where the step predicted 0.03817 ns, and
``addr0[0]`` of ``u_chan_bank3`` rose to 0.04034 ns. Reading P16n's DEF
against P16m's showed why: the step's trial exchanges set each cell's
location before its orientation, and a flip then moved the cell by its
height, so that a trial and its undoing left both cells a row off. The
legalizer then moved such cells to free sites: ``addr0[0]``'s driver four
rows up (1,985.6 to 1,996.48 um), ``addr0[1]``'s and ``wmask0[3]``'s by a row
or two, none of which the step meant to move; and the predictions had been
made for those wrong sites. The exchange now sets the orientation first; a
trial and its undoing were checked to leave both cells where they were
(design review row C35). Every other check passed: setup +0.061 ns at ss
and hold +0.419, +0.170 and +0.093 ns at ss, tt and ff in both modes, clocks
16 of 16, DRC, LVS, antenna, routing, IR drop (0.98% on VDD, 0.99% on VSS),
power (175.3 mW), bench, coverage, mutants, gate-level runs, equiv and rtl.
``runs/signoff.csv`` holds P16n's figures.

.. image:: p16n_routed.png

10.5 B1, own checks and hand-off on P16n
----------------------------------------

``make b1 B1_BASE=p16n B1_CORES=4`` made revision B1 on P16n's routed
database with 42 spare cells (``runs/p16n_b1_spare_map.csv``, written by
``flow/scripts/b1_eco.tcl``; the spares lay 1.6 to 290.7 um from their
targets). ``make b1-layers B1_BASE=p16n`` passed: every layer below mcon is
the same in both GDS files. ``signoff run signoff/smg_b1.toml -D base=p16n
-D variant=p16n_b1 -j 8 --out build/signoff/p16n_b1``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 22 pins over; worst spare_2149_391_xor1/X 2.58 ns (at most 1.486),
              spare_1952_268_aoi0/A1 2.58 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 3 pins over; worst spare_2149_391_xor1/X 82.67 fF (at most 45.79)
         fail capacitance/func/tt_025C_1v80: 1 pins over; worst spare_2149_391_xor1/X 76.95 fF (at most 76.91)
   ERROR record       runs/signoff.csv has no row for smg-b1: run once with --record, and commit it
   SIGNOFF FAIL smg-b1 (not signed off): 29 passed; failed: electrical, record; not applicable:
         rebuilt, levels, faults

B1 passed frozen, equiv, rtl, bench, gate-level runs, slack (setup +0.058 ns
at ss, hold +0.093 ns at ff), clocks, DRC, LVS, antenna and routing. Its
electrical misses are the base's two SRAM pins and the nets that one-drive
spare cells drive over long distances (pending row ``smg-b1:electrical``);
no repair of them was tried. Run again with ``--record`` and that row in
place (build/signoff/p16n_b1_record): SIGNOFF OPEN smg-b1, 29 passed,
electrical open, and the ``smg-b1`` figures written to
``runs/signoff.csv``.

The own checks on P16n (``make own-checks FLOW_VARIANT=p16n``, then ``make
handoff HANDOFF_BASE=p16n`` and ``make clock-report FLOW_VARIANT=p16n``):
the scan shift simulation shifted all 8 chains (2,467 to 2,710 flops), the
four-state run passed 55 of 55, the floorplan and scan check found no
violation with the pin-driver row open, the layout report failed on the one
flop 128.0 um from a spare cluster (spares 2.10%), and the hand-off views of
P16n and ``p16n_b1`` were written. The clock report passed at ff_n40C_1v95
and failed at ss_100C_1v60 in both modes on one check: ``axi_clk``'s mean
latency lies 114.3 ps after ``core_clk``'s (5,104.2 against 4,989.9 ps; at
ff 1,916.1 against 1,973.4 ps), over its 100 ps (pending row
``clock_axi_mean``). The lane proof passed all three tasks (``make formal``,
beside the rounds).

10.6 P16o: the exchange with its trials fixed
---------------------------------------------

``make eco ECO_BASE=p16 FLOW_VARIANT=p16o ECO_ROUND_START=5 ECO_ROUNDS=5
ECO_INPUT_ODB=build/flow/results/sky130hd/smg/p16m/6_1_fill.odb
ECO_DRC_REPORT=<P16m's routing report> ECO_SPEF_DIR=extract NUM_CORES=10``
(commit ``dd1da8e``) is P16n's round again with the orientation set first.
It made the same two exchanges, now predicted at 0.03842 ns for
``addr1[5]`` (``addr1[3]`` 0.03963 ns) and 0.03797 ns for ``wmask0[1]``
(``wmask0[2]`` 0.03779 ns), moved no other cell, and routed 8 nets with 0
violations and no antenna violation. ``signoff run signoff/smg.toml -D
variant=p16o --only slack,electrical`` (build/signoff/p16o_timing):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_stage_mem/u_macro/addr1[3] 0.04323 ns (at most 0.04)
         fail slew/shift/ss_100C_1v60: the same pin
   PASS  slack        45 of 45 items passed

``u_chan_bank3`` is clean, so its P16n miss was the trials' row shift; but
``addr1[3]`` on ``addr1[5]``'s old site reads 3.6 ps over its prediction, as
``addr1[5]`` did there (0.04215 ns): that site, 30 um of wire from the pins
above it, is too far for either. The exchange is therefore off by default
too (commit ``4a89d19``), and the target stays open with five
attempts. The other checks, B1 and the hand-off were not run on P16o (B1 was
started and stopped once the electrical result was read); P16n stays the
reference layout.

11 P16p: driver pairs at their pins and the axi_clk root
========================================================

11.1 Causes and fixes
---------------------

P16n's two SRAM pin misses had one cause: the clkinv_16 of each held pair sat
in a full row 20 to 30 um of wire from its pin, where the earlier move and
exchange steps had left it. The channel east of ``u_stage_mem`` is only
34.5 um wide, and the rows in front of ``addr1[3]`` held band FIFO flops and a
spare cluster. The new step of a later round (``ECO_SRAM_PLACE_SLEW``, at
0.0395 ns) therefore does not ask the legalizer for a site. It gives the
clkinv_16 the nearest legal site in front of its pin and the inv_16 the
nearest one beside it, holds both FIRM through the legalization, and leaves
the free cells on those sites to be moved. Held cells, taps, diodes, tie
cells with their padding and the macros are never displaced.

The own clock report's ``axi_clk`` miss (+114.3 ps at ss) was traced on P16
and P16n with one-corner STA sessions. The trees were balanced at ss only,
and ``axi_clk``'s path (a ``clkdlybuf4s50_2`` root delay, 97 clock gates and
``clkbuf_16`` stages) slows by 2.66 times from ff to ss against 2.53 times
for ``core_clk``'s inverter trunk, which carries more wire. The ECO's clock
step moved ``clock_split422`` onto a tap net, which took 14.2 ps off
``core_clk``'s mean at ss, and rerouted trunk nets added 4.7 ps to
``axi_clk``'s. The new step (``ECO_AXI_ROOT``) exchanges the root delay cell
``axi_clk_delay0`` for a ``clkdlybuf4s50_1``, about 46 ps faster at ss and
4.5 ps slower at ff into its 8.8 fF load. Predicted on P16n's extraction:
+86.9 ps at ss and -45.4 ps at ff, and the worst setup path (``axi_clk`` to
``core_clk``) 29 ps better.

11.2 The round and its sign-off
-------------------------------

``make eco ECO_BASE=p16 FLOW_VARIANT=p16p ECO_ROUND_START=6 ECO_ROUNDS=6
ECO_INPUT_ODB=<P16n's routed database> ECO_DRC_REPORT=<its routing report>
ECO_SPEF_DIR=extract NUM_CORES=8`` (commit ``bac35de``, the two new
variables at their Makefile defaults) took 23 minutes. From its log:

.. code-block:: text

   axi_clk root at slow: axi_clk mean +86.9 ps from core_clk's, was +114.3 ps
   axi_clk root at fast: axi_clk mean -45.4 ps from core_clk's, was -57.3 ps
   SRAM pin u_chan_bank3/u_macro/addr0[0] at 0.04034 ns: ...u_second from (140.30, 1996.48) to (137.08, 1980.16), ...u_first to (133.40, 1982.88); cells to move: 0
   SRAM pin u_chan_bank3/u_macro/addr0[1] at 0.03976 ns: no legal site for its driver within 8 um
   SRAM pin u_stage_mem/u_macro/addr1[3] at 0.04125 ns: ...u_second from (2979.42, 1787.04) to (2962.86, 1778.88), ...u_first to (2967.92, 1776.16); cells to move: 2
   round6_after_timing: worst setup 0.089 ns, worst hold 0.093 ns, setup TNS 0.000 ns
   Displaced by an SRAM driver pair: u_engine.u_band_out/fifo_data\[3\]\[8\]$_DFFE_PP_ by 43.52 um
   Displaced by an SRAM driver pair: u_engine.u_band_out/fifo_data\[4\]\[9\]$_DFFE_PP_ by 36.90 um
   Round 6, nets to route again: 18
   [INFO DRT-0199]   Number of violations = 0.
   Round 6, antenna violations after the ECO's routing: 0 nets

``signoff run signoff/smg.toml -D variant=p16p -j 7 --record --out
build/signoff/p16p``, with the pending row ``smg:electrical`` taken out
first:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 760 s
   PASS  slack        45 of 45 items passed, 765 s
   PASS  clocks       16 of 16 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 2258 s
   figures: ... power_mw=175.35 ... setup_slack_ns=0.087967 hold_slack_ns=0.093332 ...
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The pins' slews at ss_100C_1v60 were read from that run's parasitics in an
STA session of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - P16n
     - P16p
   * - ``u_stage_mem`` ``addr1[3]``
     - 0.04125 ns
     - 0.03634 ns
   * - ``u_chan_bank3`` ``addr0[0]``
     - 0.04034 ns
     - 0.03726 ns
   * - Worst SRAM input pin
     - 0.04125 ns
     - 0.03981 ns (``u_chan_bank3`` ``addr0[1]``)
   * - Setup at ss
     - +0.061 ns
     - +0.088 ns
   * - Hold at ff
     - +0.093 ns
     - +0.093 ns
   * - Sign-off
     - FAIL, 28 passed
     - PASS, 29 passed

The worst pin left, ``addr0[1]``, is 0.19 ps under its limit, and the step
found no legal site for its driver within 8 um. The mutants check passes but
notes three survivors, the same as on P16n (``smg_chest_ingest.sv`` line 121,
``smg_pin_driver.sv`` line 24, ``smg_sequencer.sv`` line 131): the bench does
not yet catch them. P16p was made by a round on P16n, not by a rebuild from
a clean checkout.

.. image:: p16p_routed.png

11.3 B1 on P16p
---------------

``make b1 B1_BASE=p16p`` made revision B1 on P16p's routed database. The
first run, with the spare choice of P16n's B1 (commit ``79cdd47``), used the
same 42 spares as P16n's, and its ``smg-b1`` run was stopped by the kernel
for memory before its verdict. The spare choice was then changed (section
11.2 of the Pamba-SMG Specification): on P16n's B1 the seven xor2 gates of
the carrier-slot compare had landed in seven clusters 100 to 330 um apart,
so that a one-drive xor2 drove 335 um and nine antenna loads
(``b1_slot_difference5``, 82.67 fF and 2.58 ns at ss). With the gates
planned first and placed together by the wire to their inputs and loads,
and a pair of spare inverters on each of four nets estimated over 70% of
its driver's limit, the next B1 on P16p (commit ``b20fd21``) met every slew
and capacitance limit, and its ``smg-b1`` run failed only routing (and
electrical on the pending row that it no longer needed):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2047 s
         fail rules/Metal_Spacing/met3: 1 in .../routing/violations.txt: clknet_0_u_regs/g_group[2].u_group/g_entry[7].entry_clk
              and u_regs/net10100 at 2291.722 352.580 um

The B1 router had counted no violation there. In the DEF the clock net's met3
ends in a patch (``RECT ( -390 -150 0 150 )`` at 2,292.18 um), and
``u_regs/net10100``'s via on met3 ended 0.135 um from it. The scratch routing
session turns every held shape near the change into an obstruction, but the
span of a patch element was read from the wrong fields (its y coordinate and
an offset as x and y), so every held patch fell outside the region and was
left out. With the span read from the patch's own point (commit
``0b095ad``) the session held 687,339 shapes instead of 684,581, and the
router again ended with no violation.

``make b1 B1_BASE=p16p`` at commit ``0b095ad`` (45 spare cells, of them 19
antenna loads, map in ``runs/p16p_b1_spare_map.csv``; the base's map before
B1 is ``runs/p16_spare_map.csv``), then ``make b1-layers B1_BASE=p16p``
(PASS, every layer below mcon the same) and ``signoff run
signoff/smg_b1.toml -D base=p16p -D variant=p16p_b1 -j 8 --record --out
build/signoff/p16p_b1``, with the pending row ``smg-b1:electrical`` taken
out first:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 396 s
   PASS  electrical   19 of 19 items passed, 911 s
   PASS  slack        45 of 45 items passed, 919 s
   PASS  routing      6 of 6 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 2840 s
   figures: ... power_mw=175.35 ... setup_slack_ns=0.083094 hold_slack_ns=0.093226 ...
   SIGNOFF PASS smg-b1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B1 on P16n
     - B1 on P16p
   * - Spare cells used
     - 42
     - 45 (8 of them inverters of four repeater pairs)
   * - Worst B1 net at ss
     - 2.58 ns, 82.67 fF (limits 1.486 ns, 45.79 fF)
     - met
   * - Setup at ss, hold at ff
     - +0.058 ns, +0.093 ns
     - +0.083 ns, +0.093 ns
   * - Sign-off
     - OPEN, 29 passed (electrical)
     - PASS, 30 passed

Both revisions of P16p pass their sign-off runs. Neither was made by one
``make signoff`` from a clean checkout.

