====================================================
Run P21: the reset mends laid out, global routing
====================================================

RTL
===

Two inputs still stopped the weight stream or skipped a carrier-slot whose
blocks arrived whole. Two channel blocks lost just before a core reset that
cleared two FULL sides left four stale sets after the reset, one more than
the skip rule allows, so no set was FREE and ``bw_ready`` stayed low. A
reset record of a carrier-slot whose channel block was then lost passed to
the carrier-slot's next occurrence and skipped it.

Commits ``80d997f`` and ``f0f959a`` mend both in the weight ingest. A core
reset keeps ``side_lost`` (the carrier-slots of lost channel blocks whose
sets are still to come) and adds the carrier-slots of the channel sides
that it clears with no set of their own in the table and no lost mark, so
those sets are known stale when they arrive. A set that the reset cuts
off, its first beat still in the port register included, ends its entry.
A lost channel block of a recorded carrier-slot ends the record. An AXI
reset clears both. Commit ``deadaef`` adds the bench parts, which fail on
the RTL before the mend (``0953ed3``) at 2, 3 and 4 lanes:

.. code-block:: text

   ERROR ... lost reset, record of a cleared set whose slot then loses its channel block: skipped 41 42 43 44 40, expected 41 42 43 44
   ERROR ... lost reset, record of a cleared set whose slot then loses its channel block: SLOT_SKIPPED is 5 (0x5), expected 4 (0x4)
   ERROR ... lost reset, two channel blocks lost before a reset of two FULL sides: weight set of slot 34 not accepted, bw_ready low for 15450 cycles with its first beat offered

On ``f0f959a`` all 12 bench runs pass at 2, 3 and 4 lanes, and B1's sources
pass 16 of 16. Side 34 of the first input was skipped in every run, which
the Interface Specification allows. The mutant check on ``5e4810c`` caught
25 of 30 (bar 26) and 18 of 20. Its new survivors lie in the added logic:
``!set_lost[i]`` inverted in ``side_cleared``, one slot compare in
``side_has_set`` and one in ``cleared_lost``, each in one unrolled index.

Layout
======

Run P21 is ``make finish NUM_CORES=10`` in a clean clone of ``f0f959a``.
Synthesis gave 106,249 cells. Global placement took 18 minutes, its resizer
18 and the clock tree 29. The tree met its targets on placement parasitics:

.. code-block:: text

   Leaf balance, round 3: target 4.971 ns, earliest 0.120 ns before it, latest 0.127 ns after, 0 cells added or changed
   Clock slew, pass 0: worst 0.333 ns, 0 drivers sized or split
   Mean latency at slow after repair: core_clk 4.959 ns, axi_clk 4.959 ns; registers from their mean: axi_clk -0.109/+0.107 ns, core_clk -0.119/+0.138 ns

So the late branch of P20b (a leaf 2.887 ns after the target and a slew of
3.065 ns) did not recur on this placement. A probe of the tree database
(``openroad`` on ``4_cts.odb`` with placement parasitics at ss_100C_1v60)
showed two weaknesses of the same kind:

* The nets that the local slew repair leaves over 200 ps are all
  single-load nets of 600 to 950 um (``clock_split528_out``, 949 um, 0.333
  ns), since that repair splits only nets with two or more loads.
* Macro clock pins end up to 0.83 ns (probe) after their aim of 0.4 ns ahead of
  their wrapper's registers (``u_chan_bank3`` ``clk1`` 5.394 ns against
  4.567 ns, ``u_chan_bank0`` ``clk0`` 5.267 ns against 4.538 ns), because
  the balance and splits after the join move the nets they hang on. A late
  macro clock eats the hold margin of its address pins, whose held drivers
  hold repair cannot delay, which is the mechanism of P20b's -1.226 ns at
  ``u_chan_bank1`` ``addr1[7]``.

Trial P21c ran the tree step again on P21's placement with both mended
(commit ``b714812``): a repeater halfway on long single-load nets in the
local repair, and each macro clock pin over 0.15 ns from its aim moved to
the net that fits best after the last balance. The re-aim took the widest
macro clock from 0.927 to 0.447 ns off its aim, moving five buffers. The
repeaters added a stage to leaves that the balance cannot make earlier
again, and the tree ended with a leaf 0.929 ns after the target, so both
were taken out (commit ``1c9153c``) and the tree of
P21 was kept.

Trial P21e ran the tree step once more with the re-aim alone
(``SMG_SRAM_REAIM=1``, commit after ``1c9153c``). The leaves ended as in
P21, and the re-aim moved one buffer:

.. code-block:: text

   Leaf balance, round 3: target 4.971 ns, earliest 0.120 ns before it, latest 0.127 ns after, 0 cells added or changed
   u_chan_bank3/u_macro/clk1 +0.535 ns from its aim, moved to clock_split175_out, 166 um away
   SRAM clock aim, round 0: widest 0.535 ns from the aim, 1 buffers moved
   SRAM clock aim, round 1: widest 0.478 ns from the aim, 0 buffers moved

The tree step's own measure, at the slow corner with both corners loaded,
puts the widest macro clock 0.535 ns off its aim, where the probe, with the
ss Liberty alone, read 0.83 ns. No net within reach fits much better, so
the re-aim gains little, and it stays off until a routed run shows its
effect on the address pins' hold.

Global routing failed twice on overflow and once on the repair's
incremental route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Adjustments met1 to met4
     - Overflow (edges)
     - Outcome
   * - P21
     - 0.45, 0.35, 0.10, 0.10
     - 312 (met3 222, met4 86)
     - GRT-0116 after 30 extra iterations
   * - P21a
     - 0.45, 0.35, 0.05, 0.05, strip under the weight memories at 0.25
       (met1) and 0 (met3)
     - 374
     - GRT-0116; the strip's east edge made a new hotspot (capacity 2)
   * - P21b
     - 0.35, 0.35, 0.05, 0.05
     - 0
     - setup before repair -18.795 ns with 811 slew or capacitance
       violators, since long nets ran on met1; GRT-0116 on the
       incremental route after timing repair

P21's overflow was one or two horizontal tracks a gcell on about a hundred
gcells: a column at the east mouth of the gap between the weight memories
(x 1428 to 1435 um, y 0 to 83 um), and the logic east of ``u_weight_mem1``
(x 1900 to 2500 um, y 340 to 500 um). P20b, whose placement differed only
by the RTL change, had none.

Run P21d kept P21's adjustments and tree and left the overflow to the
detailed router (``-allow_congestion`` on the first and every incremental
route, commits ``cc631e8``, ``9db2dc9`` and the one after). Its first route
again left 312 edges, and the hook's first report read:

.. code-block:: text

   Global route, before_repair: worst setup -28.320 ns, worst hold -0.271 ns, 1158 slew or capacitance violators
   u_weight_ingest/_11009_/Y               1.47   30.98  -29.50 (VIOLATED)

The nor3_1 ``_11009_`` and its one load lie 85 um apart, so its 31 ns slew
is a detour of millimetres round the congestion. The logic east of
``u_weight_mem1`` (x 1880 to 2520 um, y 300 to 520 um) holds 91,000 um2 of
cells in 140,800 um2, 65% against the placement density of 50%: 24,500 um2
of the weight ingest, 46,700 um2 of the register file and 18,200 um2 of
buffers and other cells. The core-reset mend added 72-way decodes to the
weight ingest there. P21d was stopped during its repair, and run P22 places
again with one site of padding on each side of the weight ingest's cells
(commit ``890aa5e``, taken out again after P22).

P22
===

Run P22 placed P21's netlist again with the padding (ORFS ``do-place
do-cts do-grt`` in P21's clone at ``890aa5e``). Its tree step, the same
script as P21's, ended with a late leaf, the kind of P20b:

.. code-block:: text

   Clock slew, pass 0: worst 1.214 ns, 0 drivers sized or split
   Leaf balance, round 2: target 5.009 ns, earliest 0.120 ns before it, latest 0.962 ns after, 0 cells added or changed
   Mean latency at slow after repair: core_clk 4.991 ns, axi_clk 4.984 ns; registers from their mean: axi_clk -0.106/+0.131 ns, core_clk -0.101/+0.981 ns

The probe of its tree database found the net:

.. code-block:: text

   1.214 clock_delay530_out | clock_delay530 sky130_fd_sc_hd__clkdlybuf4s15_1 | pins 4 | hpwl 280 um

This is the cause of the late branch. The leaf balance puts delay cells
ahead of a leaf buffer's input, and the local slew repair that follows
splits the leaf buffer by a second driver on the same input net. That net
is the delay cell's output, so each split adds a clkbuf_16 input to a
clkdlybuf4s15_1 that was sized for one, here three inputs over 280 um. The
slew repair leaves delay cells alone and the balance can only delay
branches, so the leaf stays late. In P20b the same chain reached 3.065 ns
and its leaf 2.887 ns, and the macro clock of ``u_chan_bank1`` hung on that
part of the tree. The fix is for the split to hang on a strong driver: a
clkbuf_16 after the delay chain that the balance counts, with the chain
shortened by the same delay. It has not been written or run.

P22's first global route left 393 edges of overflow (met3 307, met4 79),
against P21's 312, so the padding did not cure it. Of the 17 regions in its
congestion report, 12 lie again in the strip under the weight memories near
x 1400 to 1600 um and y 0 to 200 um, where the ``bw_*`` port wires, the
SRAM input registers and their pin drivers meet, and the rest east of
``u_weight_mem1``. P22 was left running its repair when this record was
written, and no figure after its first route is part of it.

Not run
=======

No layout of the current RTL has reached the ECO, the sign-off command,
B1, the layer comparison, the own checks or the hand-off views, so there is
no sign-off figure of it.
