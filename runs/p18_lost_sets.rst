=================================================
P18: lost weight sets, FULL-side order, layout
=================================================

Cause and fix
=============

Three inputs that the Interface Specification, section 9, allows made the
block skip carrier-slots whose blocks arrived whole, or stop both streams.
A weight set broken by a length error was skipped only once another set was
READY, and that skip was recorded as one that a late set could undo, so a
later set of the same carrier-slot was taken for the late set and freed
every READY set. A second such skip after a core reset waited for a set that
the source need not send. The channel ingest's oldest-side pointer stayed on
a side that had been freed and filled again, so the newer FULL side was
examined first.

The weight ingest now marks the carrier-slot of a broken full set (a 72-bit
map) unless its channel block was lost first (a second 72-bit map, fed by
the channel ingest's carrier-slot of each lost block), and the sequencer
skips a marked side at once, without the late-set record or the hold. The
oldest-side pointer follows a side that fills while the other is FULL.
Commit ``a8ec5ab``; 103,013 cells after synthesis, 1,789 more than P17.

The bench's tests ``lost_order`` and ``lost_both`` fail on the RTL before the
mend and pass after it, at 2, 3 and 4 lanes and on B1's sources:

.. code-block:: text

   before: later set of a skipped slot: updates of 9 15 16, expected 9 12 13 14 10 15 16
   before: later set of a skipped slot: SLOT_SKIPPED is 6 (0x6), expected 2 (0x2)
   before: second skip with every set READY: channel block of slot 33 not accepted,
           chest_ready low for 15450 cycles with its first beat offered
   before: oldest FULL side first: SLOT_SKIPPED is 2 (0x2), expected 1 (0x1)
   after:  lost order, later set of a skipped slot: updates of 9 12 13 14 10 15 16
   after:  lost order, second skip with every set READY: updates of 32 33 34 35 36
   after:  lost order, oldest FULL side first: updates of 21 22

Layout
======

Run P18 is ``make signoff NUM_CORES=10`` in a clean clone of ``a8ec5ab``
(build under /var/cache, empty build folder). The flow reached GDS in 2.4
hours with no detailed-routing violation, setup -1.65 ns at global route and
-0.91 ns in the flow's final report. The lane proof passed beside it.

The ECO's second round stopped in detailed routing on a clock buffer whose
every register the clock-pin step had moved to another leaf:

.. code-block:: text

   [ERROR DRT-0222] Pin clkbuf_leaf_4_core_clk_tap9_out/X is not visited by any guide

The step now removes a leaf driver left without a load, and every tree cell
above it that drove only that cell (commits ``ccee1f6``, ``23236b5`` and
``3fe962f``; the second form stopped on a don't-touch buffer of the tree
that had no load before the ECO, the third on the delay cell above the
removed leaf). Rounds 2 to 5 then ran from round 1's routed database
(``make eco ECO_ROUND_START=2``), removing three cells in round 2.

.. list-table::
   :header-rows: 1

   * - Round
     - Start setup (ns)
     - Start hold (ns)
     - Slew, cap or fanout misses
     - ECO cells
     - Nets rerouted
   * - 1
     - -1.327
     - -0.104
     - 1,463
     - 183 added, 236 resized or moved, 5 removed
     - 1,021
   * - 2
     - -3.309
     - -0.006
     - 393
     - 157 added, 132 resized or moved, 15 removed
     - 529
   * - 3
     - -3.367
     - -0.013
     - 143
     - 34 added, 35 resized or moved, 6 removed
     - 148
   * - 4
     - -0.701
     - +0.055
     - 79
     - 6 added, 6 resized or moved, 1 removed
     - 33
   * - 5
     - -0.514
     - +0.055
     - 49
     - 1 added
     - last round, antennas clean

Each start figure is the ECO's own extraction of the previous round's routing
with its estimates for the changed nets. Its worst paths were the entry
capture (``u_regs/table_slot`` to ``u_sequencer/entry_q``) in every round.
Sign-off's extraction of the result reads +0.050 ns at ss, so the ECO's
figures were 0.56 ns pessimistic on the last round. The cause of that gap
was not traced.

Sign-off
========

``signoff run signoff/smg.toml -D variant=base_eco`` on the result
(build/signoff/full in the clone):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_chan_bank2/u_macro/addr1[1] 0.0406 ns (at most 0.04)
   FAIL  clocks       12 of 16 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 1.1528 ns (at most 0.5), u_status/counters[81]$_SDFF_PN0_/CLK
         fail slew/func/tt_025C_1v80: 350.67 ps (at most 150), u_regs/scramble_table[286]$_DFF_P_/CLK; 8 of 20610 pins over
   SIGNOFF FAIL smg (not signed off): 26 passed; failed: clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P16p (RTL before the mends)
     - P18
   * - Setup at ss (ns)
     - +0.088
     - +0.050
   * - Hold (ns)
     - +0.093
     - +0.017 (tt)
   * - Port window at ss (ns)
     - met
     - 1.153
   * - Clock-pin slew at tt (ps)
     - met
     - 350.67
   * - SRAM pins over 0.04 ns
     - 0
     - 1
   * - Power (mW)
     - 175.35
     - 179.40
   * - IR drop
     - under 1%
     - 1.02%
   * - DRC, LVS, antennas, routing
     - pass
     - pass

The record check failed because runs/signoff.csv held P16p's figures; the
run repeated with ``--record`` writes P18's. The clock misses come from the
flow's tree, which left a branch of leaves (the ``tap9`` leaves) about 1.2 ns
after the core_clk mean, with the new lost-set maps and the u_status
counters on it. The ECO's clock-pin step moved the registers that a nearby
leaf could take, and 15 port registers were left. The tree was not built
again in this run. Both misses stand in signoff/pending.

The same run repeated with ``--record`` (a clone at ``31b1364`` with P18's
results linked, build/signoff/full there) gave
``SIGNOFF OPEN smg (not signed off): 26 passed; open: clocks, electrical``
and wrote P18's figures to runs/signoff.csv.

Hand-off and own checks
=======================

On the ECO result, ``make own-checks`` gave scan shift 8 of 8 chains (2,467
to 2,757 flops), the four-state run 55 of 55, the layout report PASS (spares
2.06%, farthest flop 111.1 um from a cluster) and the floorplan check with
123 pin drivers beyond 15 um (pending row). Its hand-off step stopped
because B1 was missing, so the base's views were written alone (``make
handoff HANDOFF_BASE=base_eco HANDOFF_BASE_ONLY=1``), and the clock report
ran on them:

.. code-block:: text

   FAIL  axi_clk mean latency +136.1 ps from core_clk's (limit 100 ps)     ss_100C_1v60
   ok    axi_clk mean latency -31.5 ps from core_clk's (limit 100 ps)      ff_n40C_1v95

   corner         core>axi setup core>axi hold axi>core setup axi>core hold axi lag max axi lead max
   ss_100C_1v60            4.896         1.162          0.035         0.838       0.035        0.838
   tt_025C_1v80            8.217         0.505          5.538         0.238       0.505        0.238
   ff_n40C_1v95            9.539         0.281          7.614         0.067       0.281        0.067

Revision B1
===========

``make b1 B1_BASE=base_eco`` stopped after its detailed route:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net11233 net:u_weight_ingest/beam_slot\[4\]
     bbox = (2277.4300, 243.7250) - (2277.5300, 243.8200) on Layer met1
   [ERROR FLW-0969] routing left 1 violations (b1_route_drc.rpt)

The new branch of ``beam_slot[4]`` to the arbitration spares meets a held
base wire on met1, and the router, which may only add wires inside the held
region, kept the spacing miss through 64 passes. A second run with via-in-pin
access up to met1 (``B1_ROUTE_ARGS``) ended with the same violation at the
same place. The spare choice or the tap point of ``beam_slot[4]`` was not
changed, so B1, the ``smg-b1`` sign-off and the layer comparison were not
run on P18.
