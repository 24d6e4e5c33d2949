=============================================
P19: sets lost to a core reset, lost marks
=============================================

Cause and fix
=============

Four inputs that the Interface Specification, section 9, allows still made
the block skip carrier-slots whose blocks arrived whole, pair a channel block
with a set of another occurrence of its carrier-slot, or stop both streams.

* Every skip on the second condition of the third rule of section 5.1 was
  recorded as one that a late set could undo, also when a core reset had
  cleared or cut off the set. A later set of that carrier-slot was then taken
  for the late set and freed every READY set.
* A further such skip after a core reset waited for a full set that the
  weight source need not send.
* A lost channel block whose set had already arrived marked its carrier-slot
  as one whose set was lost first, and that suppressed the lost mark of a
  later broken set of the carrier-slot.
* The lost mark of a carrier-slot was removed when its next set opened, so
  the earlier channel block was paired with the later set.

The skip record is now kept for each carrier-slot only while every READY or
FILLING set may be stale: none outside the two sets after a core reset, and
no lost mark pending. A further skip waits only until the weight stream
presents its next full set, which the source owes after a lost block or a
core reset. A channel block lost after its set arrived marks the oldest such
READY set stale instead of recording its carrier-slot. A lost mark stays
until a side of its carrier-slot is decided, and the sequencer examines the
mark before a READY set. Commit ``8e538e9``; 104,250 cells after synthesis,
1,237 more than P18.

The bench's tests ``lost_reset`` and ``lost_marks`` fail on the RTL before the
mend (commit ``774825a``) and pass after it, at 2, 3 and 4 lanes and on B1's
sources:

.. code-block:: text

   lost reset, sets cleared by a core reset: channel block of slot 44 not accepted,
     chest_ready low for 15450 cycles with its first beat offered
   lost reset, second skip after a core reset: channel block of slot 53 not accepted,
     chest_ready low for 15450 cycles with its first beat offered
   lost reset, sets cleared by a core reset, source held: channel block of slot 43
     not accepted, chest_ready low for 15450 cycles with its first beat offered
   lost marks, sets broken after a lost channel block: skipped 10 11 15 16 17 10, expected 10 11
   lost marks, sets broken after a lost channel block: SLOT_SKIPPED is 6 (0x6), expected 2 (0x2)
   rebuilt band of slot 10 kind 0: entry 20 is 03300000, expected 02910000
   lost marks, next set before the marked side: skipped 11 12 13 14 10, expected 10 11 12
   lost marks, next set before the marked side: updates of 9 10 15, expected 9 13 14 10 15

These are lines of the current bench (commit ``653c42d``) on the RTL of
``774825a`` at 2 lanes (``+test=core_reset,lost_reset +seed=7``, 3 errors,
and ``+test=config,lost_marks +seed=5``, 37 errors). On the mended RTL both
runs pass.

The part ``second skip`` of ``lost_block`` now expects slots 36 and 37 both
skipped, because the second side no longer waits for a set that the source
does not owe. The later parts of ``lost_marks`` and ``beams`` that catch the
mutant check's survivors 26, 94, 95, 96 and 104 were added on the mended RTL
(commit ``653c42d``), and the check then left survivors 2 and 6 only.

Layout
======

Run P19 is ``make finish NUM_CORES=13`` in a clean clone of ``9e72349``
(build under /var/cache). The flow reached GDS in 2.8 hours: placement 34
minutes, the clock tree 19, global routing 27 with no overflow, and
detailed routing with its antenna rounds and the finish about 80, with no
routing violation left. Setup was -0.28 ns after the tree (estimates), -1.17 ns at global
route and -1.57 ns in the flow's final report. After the tree's repair, the
flow's own latency report put every register within -0.103/+0.114 ns of the
``core_clk`` mean at the slow corner, and the tree left no late branch of the
kind that P18 had.

The ECO (``make eco ECO_BASE=base FLOW_VARIANT=base_eco ECO_SPEF_DIR=extract
ECO_ROUNDS=5 NUM_CORES=12``) took 2.4 hours. Each start figure below is the
ECO's own extraction of the previous round's routing.

.. list-table::
   :header-rows: 1

   * - Round
     - Start setup (ns)
     - Start hold (ns)
     - Slew, cap or fanout misses
     - ECO cells
     - Nets rerouted
   * - 1
     - -1.913
     - +0.040
     - 1,229
     - 61 added, 188 resized or moved, 10 removed
     - 662
   * - 2
     - -1.089
     - +0.052
     - 102
     - 50 added, 38 resized or moved, 5 removed
     - 250
   * - 3
     - -0.281
     - +0.052
     - 0
     - 19 added, 25 resized or moved, 2 removed
     - 114
   * - 4
     - -0.286
     - +0.052
     - 0
     - 7 added, 23 resized or moved, 2 removed
     - 107
   * - 5
     - -0.242
     - +0.052
     - 0
     - 9 added, 15 resized or moved, 4 removed
     - 88, antennas clean

Round 1 moved 10 port registers that lay over 0.40 ns from their clock's
mean (worst 0.916 ns), and from round 2 on none was over (worst 0.341 ns).
The ``axi_clk`` root step found the means within 100 ps at every corner and
left the root cell as it was. The last round ended at -0.207 ns on the ECO's
extraction, with the ``bw_*`` input paths into the lost-set decode worst.

Sign-off
========

``signoff run signoff/smg.toml -D variant=base_eco -j 8 --record`` on the
result (build/signoff/full in the clone):

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 52 supply pins are on no net of their kind (global_connect ties cells
         that were added late): eco_clock_split40/VGND, ... and 47 more
   ERROR ir           the current of eco_clock_split40, eco_clock_split35, eco_clock_split32
         and 10 more cannot be counted, since their supply pins are on no supply net
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_weight_mem1/u_macro/addr1[0] 0.06773 ns
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.31297 ns (at least 0), bw_slot[1] to
         u_weight_ingest/set_lost[43]$_SDFFE_PP0P_/D; 74 of 47042 endpoints miss, by 8.109 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row smg:clocks: remove the row
   SIGNOFF FAIL smg (not signed off): 23 passed; failed: grid, ir, slack, clocks;
         open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - P18
     - P19
   * - Setup at ss (ns)
     - +0.050
     - -0.313
   * - Hold at ss, tt, ff (ns)
     - +0.216, +0.017, +0.055
     - +0.292, +0.141, +0.052
   * - Port window at ss (ns)
     - 1.153
     - 0.335 (``core_clk``), 0.414 (``axi_clk``)
   * - Clock-pin slew at tt (ps)
     - 350.67
     - 133.79
   * - SRAM pins over 0.04 ns
     - 1 (0.0406 ns)
     - 1 (0.0677 ns)
   * - Supply pins on no net
     - 0
     - 52
   * - IR drop
     - 1.02%
     - not computed
   * - Power (mW)
     - 179.40
     - 179.14
   * - DRC, LVS, antennas, routing
     - pass
     - pass

The clock misses of P18 are gone: the new tree had no late branch, and the
ECO moved the few far port registers. The setup miss is new. The ``bw_*``
inputs carry a 5.3 ns outside budget, and the path from ``bw_slot`` through
the input buffer and 19 cells of the lost-set decode to ``set_lost`` takes
5.31 ns where 4.99 ns remain. The ECO's repair could not shorten it below
-0.2 ns on its own extraction, and sign-off's extraction reads 0.1 ns worse
than the ECO's here, whereas it read 0.56 ns better on P18. The 13 cells
without supply are copies that the clock-pin step makes dont_touch, and
global_connect skips dont_touch cells. The ECO's last step now frees them
around global_connect and stops on any loose supply pin (commit
``571a362``, which connects all 52 pins on P19's database), but P19's ECO
ran before that fix.

Own checks
==========

``make own-checks FLOW_VARIANT=base_eco`` with scan shift, the four-state
run, the layout report and the floorplan check:

.. code-block:: text

   scan: 8 passed, 0 failed (chains of 2,467 to 2,790 flops)
   xprop: 55 passed, 0 failed
   FAIL  every flop within 120 um of a spare cluster (1 over, farthest 120.2 um)
   OPEN  pin drivers within 15 um of their pins (110 far: u_weight_mem0/u_macro/addr1[1] 33.2 um)

Revision B1
===========

``make b1 B1_BASE=base_eco`` stopped after its detailed route:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_regs/g_group\[3\].u_group/entries\[97\]
     bbox = (2142.8400, 383.0800) - (2143.4400, 383.1100) on Layer met2
   [ERROR FLW-0969] routing left 2 violations (b1_route_drc.rpt)

Both violations lie between two met2 runs of the same net, 0.03 um apart: a
stub that the router left at y 383.01 um beside the wire it took at
383.18 um, where the net was cut back from a spare and joined again. The
splice now fills such a notch (one net, a box thinner than the layer's
spacing) on its layer, so the two shapes become one (commit ``8354bcf``).
The splice of the same routing then gave:

.. code-block:: text

   Notch of u_regs/g_group\[3\].u_group/entries\[97\] filled on met2: (2142.8400 383.0800) (2143.4400 383.1100) um
   Routing violations left by the router: 0
