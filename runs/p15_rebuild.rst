=========================================================
Run P15: the base rebuilt with each miss fixed at its cause
=========================================================

1 Why
=====

Run P13e passed setup, hold, DRC, LVS, antennas, routing, grid and IR drop,
but only after a routed ECO, and left four classes open: the core_clk
port-register window, slew and capacitance, the SRAM address and mask pins,
and the rtl check. Run P15 rebuilds the base from the frozen RTL with each
class fixed at its cause in the flow scripts, and keeps the ECO stage for
what the flow leaves. The trials that chose the fixes ran on P13's databases:
P13c is P13's placement through a new clock-tree step, and the probes below
read P13's and P13e's routed databases with their sign-off parasitics.

2 Clock tree
============

2.1 Diagnosis on P13
--------------------

The sign-off measure of clock arrival (the mean of each register's early and
late latency, ``/opt/signoff/sdc.tcl``) was taken per tap on P13's tree
database with placement parasitics at ss_100C_1v60. The taps of the east half
(8 to 15) arrived 4.5 to 4.9 ns after the source and those of the west half
(0 to 7) 5.7 to 6.0 ns, although the tree step had logged its tap balance
within 0.12 ns:

.. code-block:: text

   Branch balance, round 3: widest gap 0.118 ns, 0 cells added or changed
   Leaf balance, round 3: widest gap 0.118 ns, 0 cells added or changed
   ...
   Clock slew, pass 1: worst 1.091 ns, 15 drivers sized or split

   tap12  n=657 mean 4505 ps     tap5  n=657 mean 5658 ps
   tap13  n=657 mean 4526 ps     tap3  n=657 mean 5662 ps
   tap15  n=658 mean 4550 ps     tap4  n=657 mean 6041 ps  [5114 .. 6520]

The slew repair that ran after the SRAM clock pins joined the tree split
drivers by placing the second one at the centre of half of the loads. That
stretched the net above each split, and the repairs of those nets cascaded up
the tree, adding stages in the west half after the balance had finished. The
leaf balance also lifted early leaves to the 80th percentile and left the
late ones alone. On P13's routed database the extracted latencies at ss were
226 ps below the placement estimate on average, with a standard deviation of
119 ps per leaf and outliers up to +808 ps (two leaves of tap 15).

2.2 Fix and trials
------------------

The tree step was rebuilt around one rule: the balance runs after every
change of structure, and every leaf of both clocks goes to one target
(Pamba-SMG Specification, section 10). The trunk's stage became 300 um of
``clkinv_16``, the longest stage within 150 ps at ss with the extraction's
maximum RC (section 10.1). Four trials on P13's placement (run P13c, the tree
step alone, 15 minutes each on 4 threads) gave, at the end of the step, on
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - core_clk registers from their mean, ss / ff (ns)
     - Means core_clk / axi_clk, ss and ff (ns)
   * - One target, then the old slew repair
     - -0.97 / +1.45 and -0.39 / +0.57
     - 5.245 / 4.708 and 2.180 / 1.818
   * - Local slew repair, SRAM pins on leaf inputs
     - -0.39 / +2.67 and -0.16 / +0.93
     - 5.131 / 5.171 and 2.135 / 2.013
   * - SRAM pins on any clkbuf_16 net, one a net
     - -0.39 / +0.35 and -0.16 / +0.15
     - 5.129 / 5.171 and 2.134 / 2.013

The first trial still ran the old slew repair after the balance, which
undid it. In the second, the SRAM clock pins could only join the inputs of leaf buffers, and
after the balance nearly all of those are driven by delay cells, which were
excluded, so 13 of the 16 pins joined one net up to 3 mm away and made its
leaves 2.7 ns late. The third is the step used in P15. Its axi_clk mean is
121 ps ahead of core_clk's at ff, against 100 ps, because the axi_clk path
holds more delay cells, whose delay falls to 0.37 of the slow corner's at ff
against about 0.43 for the tree's buffers and inverters. A second trial run
(between the first and second, not listed) stopped at the SRAM join on a variable that the
candidate search had overwritten.

A fourth tree step, the first of P15 itself, ended with 896 registers of taps
3 and 15 up to 0.47 ns before the mean. The tree walk that finds the leaves
matched ``clkdlybuf4s`` only when an underscore followed, so it stopped at
``clkdlybuf4s15_1`` and ``clkdlybuf4s50_2``. Every tap that the branch
balance had delayed was then hidden from the leaf balance, from the slew
repair and from the SRAM join. The same walk ran in P13. With the pattern
corrected, P15's tree step ran again (section 6).

3 Slew and capacitance
======================

P13e's sign-off run left 218 slew misses at ss_100C_1v60 and 33 at
tt_025C_1v80, in three classes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - ss
     - tt
     - Cause
   * - SRAM address and mask pins (0.04 ns)
     - 172
     - 32
     - section 4
   * - antenna diodes on long nets
     - 33
     - 0
     - diodes added after repair
   * - logic pins
     - 13
     - 1
     - detours

The worst, ``u_engine.u_gram/_16420_`` (an ``o21ai_4`` driving the response
memory's address flop through a ``buf_16``), was read on P13's databases.
Placement parasitics gave its net 87 fF of wire and global-route parasitics
257 fF, against 282 fF extracted: the router takes it round the response
memory's north edge, where the pin drivers crowd the channel. A
``repair_design`` run on P13e with the sign-off SPEF found 32 slew violations
and left this net unchanged, because the resizer buffers a net along its
Steiner tree, which takes the short way. The same held at global routing in
P13, where ``repair_design`` found 149 slew violations on global-route
parasitics and this one survived.

The fix has two parts. Every repair now aims past the limits
(``SLEW_MARGIN`` and ``CAP_MARGIN`` 30%, setup margin 0.1 ns, hold margin
0.15 ns), and after global routing each net still over a slew or capacitance
limit on global-route parasitics gets a ``buf_16`` beside its driver, or its
driver sized up where that is a buffer or inverter
(``flow/scripts/grt_post.tcl``). On P13's global-route database the second
part buffered 34 nets and sized 11 drivers; the count left afterwards could
not be read there, because a session that only reads a database cannot
reroute the changed nets incrementally.

4 SRAM address and mask pins
============================

The macro's Liberty measures slew from 10 to 90% and the cells' tables from
20 to 80%, so the 0.04 ns limit is 0.030 ns in table terms. The derivation
(Pamba-SMG Specification, section 3.4, ``scripts/pin_slew_table.py``) shows
that a ``clkinv_16`` after an ``inv_16`` and a four-drive flop meets it at ss
within 12 um of wire (0.037 to 0.038 ns), while the old ``clkinv_8`` pair
gives 0.047 ns, which matches P13e's extracted 0.044 to 0.059 ns (median
0.047). The mask pins were slower (0.069 to 0.073 ns) because synthesis had
merged each wrapper's four mask flops into one that drove four pairs. The
floorplan step now sizes every pair and its flop, and synthesis keeps one
mask flop a pin (section 5), so no pin needs a ``[[timing.macro_pin]]``
entry if P15 meets the limit.

5 The rtl check
===============

Before any change, the RTL was simulated against P13's synthesized netlist
from reset for 6,000 cycles of channel traffic, comparing the registers that
the check had listed. No cycle differed, so the misses were pairing failures,
not logic errors. Three causes were found:

* equal registers merged (``u_sequencer.side_activate`` into
  ``set_activate``, ``side_release`` into ``slot_skipped``), so that every
  ``u_chest_ingest`` register fed by them failed too,
* each SRAM wrapper's four ``wmask0_q`` flops narrowed to one by ``opt_dff``,
* unpacked arrays written every cycle joined into wide memory words and
  renumbered, and a recoded state machine (``fill_set``) that kept an unnamed
  copy of its old register.

``flow/scripts/synth_named.tcl``, run before synthesis, maps the arrays to
flops one word an element, splits the mask words into one-bit flops, keeps
every state register in the RTL's encoding, and marks every flop kept so that
equal flops are not merged. The check on the synthesized netlist alone:

.. code-block:: text

   before   fail registers: 1620 of 19188; fail macros: 24 of 468
   after    PASS rtl 6 of 6 items passed, 103 s

Synthesis went from 100,516 to 101,114 cells. The sequencer's state register
is now binary (3 flops) instead of one-hot (5), and its timing is read in
section 6.

6 Run P15
=========

6.1 Through global routing
--------------------------

P15 ran stage by stage with the committed flow (``make place``, ``make cts``,
``make route``, ``make finish``, variant ``p15``, 8 to 12 threads). Its tree
step ran three times: the first two showed the faults of section 2 (the
hidden leaves, and a hold on the tree cells that changed nothing because the
fault lay elsewhere), and the third is the one kept. Global routing ran twice:
the first stopped in the stock repair (below), the second crashed in the post
hook, which had started the incremental mode after its edits, and the third
completed. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - P15
     - P13
   * - synthesis
     - 101,114 cells
     - 100,516 cells
   * - placement, worst setup (estimate)
     - +0.67 ns
     - +0.28 ns
   * - tree, registers from their mean at ss (estimate)
     - core_clk -0.11/+0.13 ns, axi_clk -0.11/+0.12 ns
     - core_clk -0.97/+1.45 ns after the tree step (section 2.1)
   * - tree, means at ss and ff (estimate)
     - 5.120 / 5.116 ns and 2.130 / 1.992 ns
     - 5.216 / 5.303 ns and 2.170 / 2.043 ns
   * - hold buffers after the tree
     - 2,138 (margin 0.15 ns)
     - 626 (margin 0.1 ns)
   * - global routing
     - 0 overflow, 7,473,548 um
     - 0 overflow, 7,150,815 um
   * - detoured nets (post hook)
     - 55 drivers sized up, 58 buffers, 49 violators left
     - n/a
   * - antenna diodes
     - 1,334
     -

The stock repair after global routing reroutes each net it changes, and
with the 30% margins it had covered 40% of the design after 33 minutes
(P13's took 13 minutes in all), so it was left out
(``SKIP_INCREMENTAL_REPAIR``). That was a mistake for timing. On global-route
parasitics P15 then misses setup by 1.39 ns at ss (353 endpoints, TNS
-132 ns, worst ``u_engine.u_convolver/term_im[15][16]``) and hold by 0.17 ns
at ff (band streamer scan inputs), where P13 met setup after that repair.
Two causes show in the worst paths: nets that only that repair would have
buffered (a ``buf_2`` and an ``inv_2`` at 1.1 and 1.8 ns on one sequencer
path), and hold delay gates (``dlygate4sd3_1``, 1.2 ns each at ss) that the
tree step's hold repair put on paths that global routing then lengthened.

The clock report on the global-route database (``scripts/clock_report.tcl``
with global-route parasitics, mode func) gave:

.. code-block:: text

   corner  clock     registers  mean ps  min..max from mean   slew ps  >150 ps
   ss      core_clk    10561    5199.5   -204 / +688           146.3      0
   ss      axi_clk      9870    5171.9   -176 / +505           240.7    279
   tt      core_clk    10561    3060.4   -136 / +407            97.7      0
   tt      axi_clk      9870    2937.2   -104 / +335           163.6      8
   ff      core_clk    10561    2172.0   -104 / +282            75.8      0
   ff      axi_clk      9870    2018.4    -71 / +252           130.4      0

   axi_clk mean latency -27.6 ps from core_clk's at ss (limit 100 ps)

The latest registers (``u_engine.u_band_out/fifo_pair``) sit on leaves whose
wires global routing lengthened, and the SRAM clock pins arrive 0.43 to
0.81 ns before the core_clk mean at ss, further ahead than the 0.4 ns aimed
at. ``signoff run --only clocks -D stage=5_1_grt`` could not judge this
database: "extraction found no routed net", so the clock report stands in
before detailed routing.

6.2 Sign-off
------------

Detailed routing took 78 minutes on 12 threads and ended clean, after which
the flow's antenna loop ran detailed routing four more times (97, 6, 2, 1
and 1 antenna nets). Sign-off ran as two runs on P15's final database: every
check but drc, lvs and mutants (``build/signoff/p15``), and drc and lvs
(``build/signoff/p15_decks``); mutants ran in CI on the same RTL and bench.
Its verdict lines:

.. code-block:: text

   PASS  rtl          (only the pending row smg:rtl failed: "nothing fails ... remove the row")
   PASS  equiv, bench, coverage, gatesim, crossings, structure, placement,
         macros, grid, power (175.4 mW), parasitics, corners, sdc, constrained,
         exceptions
   FAIL  goals        die_area_um2: 6.5021e+06 (at most 6.48e+06)
   PASS  lvs          11 of 11 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  ir           2 of 2 items passed, 1327 s
   FAIL  slack        setup/func/ss_100C_1v60: -1.3016 ns ... 237 of 46558 endpoints miss
                      hold/func/tt_025C_1v80: -0.17027 ns ... fifo_slot[0][3] to tag_pair[0][6]/SCD
   OPEN  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.70909 ns (at most 0.5) ... 16 of 624
                      slew/func/tt_025C_1v80: 157.63 ps (at most 150) ... 4 of 20431 pins over
   OPEN  electrical   slew/func/ss_100C_1v60: 502 pins over; worst u_regs/_3799_/A 3.141 ns
                      port_buffers: scan_out[7]
   FAIL  antenna      net10695 on met1 at u_chan_bank2/wmask0_q[1] (ratio 480.49, at most 400.00)
   ERROR routing      openroad exited with -9 (one tile of the check's own router session);
                      run again alone: 6 of 7 items passed, only the pending row failed

The classes of the slew misses changed as follows:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class at ss_100C_1v60
     - P13
     - P13e
     - P15
   * - SRAM address and mask pins (0.04 ns)
     - 172
     - 172
     - 0
   * - antenna diodes on long nets
     - n/a
     - 33
     - 320
   * - logic pins
     - n/a
     - 13
     - 182
   * - all
     - 699
     - 218
     - 502

The SRAM pins are closed by the sized drivers and the separate mask flops.
The rest grew because the stock repair after global routing was left out
(section 6.1): the logic misses are long nets in the register file, the
combiner and the sequencer, and the diode pins sit on nets that the antenna
repair loaded after routing. The own checks on P15 passed: scan shift
simulation 8 of 8 chains, four-state run, layout and spare report (2.14%,
farthest flop 113.7 um), floorplan and scan check (0 violations, the pin
drivers' row open), hand-off views and the clock report on the hand-off SPEF,
which puts the axi_clk mean 63.9 ps after core_clk's at ss and 83.8 ps before
it at ff, within the 100 ps limit at both.

6.3 Next
--------

The tree now meets its aims on placement and global-route estimates but
loses them where global routing lengthens leaf wires. The stock repair after
global routing must come back, without the margins at that stage, and the
tree's leaves should be balanced once more on global-route parasitics before
detailed routing, since the sign-off command cannot judge an unrouted
database. The routed ECO then closes what is left, as it did for P13e.
