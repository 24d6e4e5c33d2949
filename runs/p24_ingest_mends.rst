===============================================================
P24: the last ingest mends, and the weight ingest's crowding
===============================================================

Runs P24a to P24e take the RTL of commit ``992986c`` (the AXI reset keeps
the lost marks, and a second core reset ends a record whose channel block
it cuts) through synthesis, placement, the clock tree and global routing.
Synthesis gives 106,283 cells (P23f: 106,249). Each run is a clone with the
flow of ``992986c`` and one change, made by ORFS on four threads.

The RTL mends
=============

Two inputs of the Interface Specification's section 9 gave wrong updates on
the RTL of ``d6c292b``, in the base and in B1 and at 2, 3 and 4 lanes. Bench
part ``marks_axi_reset`` (test ``lost_marks``) breaks the sets of slots 10
and 11, fills the four sets, and applies an AXI reset before the channel
blocks. Part ``reset_record_cut_block`` (test ``lost_reset``) lets a core
reset record slot 40, and a second core reset cut 300 beats of 40's channel
block. On ``d6c292b``:

.. code-block:: text

   marks_axi_reset         skipped 11 12 13 14 10, expected 10 11; updates of 10 15 16, expected 12 13 14 10 15 16
                           SLOT_SKIPPED is 5 (0x5), expected 2 (0x2)
   reset_record_cut_block  skipped 41 42 43 44 40, expected 41 42 43 44; updates of 45, expected 40 45
                           SLOT_SKIPPED is 5 (0x5), expected 4 (0x4)

The AXI reset cleared ``set_lost`` with ``side_lost``, and a core reset
ended a record only at a lost-block or one-beat strobe. With the mends of
``992986c`` both parts pass, and every other part too, at 2, 3 and 4 lanes,
and B1's sources pass all 12 runs. The 12 bench runs take 13.3 s in all
(12.9 s before). CI passed on ``992986c`` in 15 minutes (mutants 28 of 30
and 17 of 20, the same five survivors as before).

Crowding of the weight ingest
=============================

The weight ingest (6,264 cells and 39,200 um2 after synthesis, mostly
two-input gates of its slot-wide marks and decodes) overflows global
routing wherever it is placed. Three placements were tried against it, and
the P23f flow itself:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Weight ingest placed
     - First global route, overflow (edges)
     - Outcome
   * - P24a
     - none (P23f's flow)
     - at the placement density (41 to 49%) east of ``u_weight_mem1``, x 1650 to 2100 um, y 0 to 300 um
     - 275 (met3 139, met4 127), all at x 1800 to 2000 um, y 0 to 300 um
     - GRT-0232 in the antenna repair's incremental route, as in the
       clean-checkout run of ``683d9ee``
   * - P24b
     - soft stripes over half of x 1650 to 2090 um, y up to 330 um, in
       global placement only
     - 20% in the stripes, the rest pushed north to y 500 um and into
       the configuration-table array
     - 404 (met3 234), moved to the table array's west edge (x 2000 to
       2200 um)
     - stopped
   * - P24c
     - EXCLUSIVE fence under the weight memories (x 853 to 1872 um, y 24
       to 225 um), released after detailed placement
     - 30 to 35% across the whole strip
     - 0 (after 30 extra iterations)
     - setup at the hook's repair -4.387 ns (509 endpoints, TNS -245 ns);
       the final full route after the diodes left 549 edges (met3 274,
       met4 274) under the memories, GRT-0116

The stripes of P24b moved the crowding, and the fence of P24c spread it
until the weight ingest's paths were too long and its own nets still
overflowed under the memories. In P23h the same fence had stopped in
detailed placement on one member whose edge stood outside the fence; in
P24c no member needed moving and detailed placement passed.

The repair hook of P24a and P24c read:

.. code-block:: text

   P24a  before_repair: worst setup -17.725 ns, worst hold -0.300 ns, 531 slew or capacitance violators
         after_design:  worst setup -14.193 ns, worst hold -0.298 ns, 43 slew or capacitance violators
         after_timing:  worst setup -12.387 ns, worst hold 0.136 ns, 121 slew or capacitance violators
         after_detours: worst setup -14.059 ns, worst hold 0.136 ns, 64 slew or capacitance violators
   P24c  before_repair: worst setup -25.970 ns, worst hold -0.314 ns, 942 slew or capacitance violators
         after_design:  worst setup -6.327 ns, worst hold -0.314 ns, 1 slew or capacitance violators
         after_timing:  worst setup -5.593 ns, worst hold 0.039 ns, 42 slew or capacitance violators
         after_detours: worst setup -5.460 ns, worst hold 0.039 ns, 33 slew or capacitance violators

P24a's repair of timing ended at -0.991 ns by its own estimate
(``u_weight_ingest/bw_ready``, 359 endpoints); the incremental route after
it detoured the repaired nets through the congested corner, which gave
-12.387 ns, as in P23f (+0.066 ns, then -3.973 ns).

Routing reserve on met3 and met4
================================

The overflow of P24a was one to three tracks on met3 and met4, the layers
that the global router's adjustments of 0.10 hold in reserve. Runs P24d
and P24e start from P24a's clock tree and route without that reserve; P24e
also lowers met1 from 0.45 to 0.35 and met2 from 0.35 to 0.25:

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments, met1 to met4
     - First global route
     - Repair hook, after detours
     - Antenna repair
     - Final full route
   * - P24a
     - 0.45, 0.35, 0.10, 0.10
     - 275 edges over
     - -14.059 ns, 64 violators
     - GRT-0232
     - not reached
   * - P24d
     - 0.45, 0.35, 0, 0
     - no overflow, 7,896,277 um
     - -0.074 ns (``u_weight_ingest/bw_ready``), hold +0.149 ns, 4
       violators
     - 9,682 diodes, 533 jumpers in five passes, 12 violations left
     - no overflow, setup -1.368 ns, hold -0.056 ns, 612 slew or
       capacitance violators
   * - P24e
     - 0.35, 0.25, 0, 0
     - no overflow, 7,754,026 um
     - -0.042 ns (``u_weight_ingest/bw_ready``), hold +0.150 ns, 2
       violators
     - 8,538 diodes, 638 jumpers in five passes, 7 violations left
     - no overflow, setup -0.140 ns, hold +0.100 ns, 742 slew or
       capacitance violators

Without the reserve the router's first passes find room in the corner, so
the repaired nets are no longer detoured, and setup after the repairs comes
within 0.1 ns of the repair's own estimate. The flow takes P24d's change
(``flow/scripts/grt_pre.tcl``), the smaller of the two. Both went on to
detailed routing on seven threads each. P24e's lower met1 and met2
reserves left the detailed router more to mend (violations after the
first three passes 85,013, 51,803 and 49,166, against P24d's 73,357,
37,374 and 34,486), and it was stopped there. A trial that padded each weight
ingest cell by one site on either side in detailed placement (P24f) was
stopped in its clock-tree step once P24d and P24e had routed; its first
legalisation had failed the padding check on one cell after the placement
improvement step, and passed without that step.

Detailed route and GDS of P24d
==============================

P24d's detailed route (ORFS ``do-5_2_route`` to ``do-5_route``, seven
threads, 2 hours 1 minute) reached no violation after 17 passes, from
73,357 after the first. The antenna repair after it then took five rounds
of diodes and routing, from 390 nets over the ratio to 29, 4, 1 and 1, and
left one:

.. code-block:: text

   Net: u_chan_bank0/net12653
     Pin:   u_chan_bank0/u_macro/din0[27] (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met4
         Partial area ratio: 15893.20
         Required ratio: 13232.60 (Side area) (VIOLATED)

The ratio counts the gate area of 0.06 um2 that the run-time view gives
each SRAM input. ``do-finish`` and ``do-gds`` wrote the GDS, and the flow's
final report reads, on ORFS's own parasitics at the slow corner:

.. code-block:: text

   wns max -1.67
   tns max -94.91
   max slew violation count 851
   max fanout violation count 1
   max cap violation count 91

.. image:: p24d_routed.png
   :alt: Routed layout of run P24d

Sign-off of P24d
================

``signoff run signoff/smg.toml -D variant=base -j 6`` (38 minutes, beside
the routed ECO and B1):

.. code-block:: text

   FAIL  antenna: 1 nets break an antenna rule: u_chan_bank0/net12653 on met4 at u_chan_bank0/u_macro/din0[27] (ratio 15893.20, at most 13232.60)
   OPEN  electrical: slew/func/ss_100C_1v60: 989 pins over; worst u_weight_ingest/_08833_/Y 3.338 ns (at most 1.496)
         capacitance/func/ss_100C_1v60: 110 pins over; worst u_weight_ingest/_08661_/Y 223.5 fF (at most 115.4)
   OPEN  slack: setup/func/ss_100C_1v60: -2.1841 ns, u_chest_ingest.lost_beat_slot[3]$_DFF_P_/Q to u_weight_ingest/side_lost[36]$_SDFFE_PP0P_/D; 326 of 47248 endpoints miss, by 193.2 ns in all
         removal/func/ff_n40C_1v95: -0.008363 ns, u_core_reset.sync_n$_DFF_PN0_/Q to spare_1895_431_dff3/RESET_B; 3 of 525 endpoints miss
   OPEN  clocks: port_skew/func/ss_100C_1v60/core_clk: 0.52336 ns (at most 0.5), u_chest_ingest.bank_wdata[31]$_DFF_P_/CLK at 6.037, mean 5.514; 1 of 266 port registers over
   FAIL  record: setup_slack_ns -2.1841, recorded as -0.31297 (and three more figures of P19)
   SIGNOFF FAIL smg (not signed off): 24 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Hold passed at every corner in both modes (+0.353, +0.097 and +0.034 ns in
``func``), IR drop read 1.01% on VDD and 1.04% on VSS, power 181.58 mW, and
DRC, LVS, equivalence, the rtl check, bench (16 of 16), gate-level
simulation (24 of 24), crossings, mutants, routing and the rest passed.
The lock check was not applicable in the clone, which lies outside the
project's tree; ``signoff lock`` passes in the project. Against P23f (the
RTL before the last two mends, the same floorplan and tree step) setup
improved from -7.305 ns to -2.184 ns, hold from -0.802 ns to +0.034 ns,
the port-register skew from 1.498 ns to 0.523 ns and the slew misses at ss
from 1,008 to 989, whose worst fell from 9.0 ns to 3.3 ns.

The routed ECO (``make eco ECO_BASE=base FLOW_VARIANT=base_eco
ECO_SPEF_DIR=extract ECO_ROUNDS=5 NUM_CORES=5``) then started on P24d:

.. code-block:: text

   Round 1 of 5 starts at setup -2.184 ns, hold -0.008 ns, 1100 slew, capacitance or fanout violators
   after_design: worst setup -0.481 ns, worst hold -0.008 ns, setup TNS -49.834 ns
   after_timing: worst setup 0.052 ns, worst hold 0.061 ns, setup TNS 0.000 ns
   Round 1, nets to route again: 678

These are the ECO's estimates before its detailed route. That route
reached 372 violations after five passes, and then the kernel stopped it
for memory (signal 9, ``Error 137``) while the sign-off run and B1 ran
beside it, so no ECO result exists. B1 on P24d (``make b1 B1_BASE=base``) first
stopped with FLW-0963, since the flow had removed the clkbuf_1 that
synthesis named ``core_rst_sync_n``; commit ``92ad478`` finds the net by
that buffer's input. The second attempt stopped after B1's route with one
met1 short on a spare tie net (``spare_2139_391_tie0_lo`` at 2146.52,
393.14 um, FLW-0969), so no ``smg-b1`` run exists.

Own checks on P24d
==================

``make check-floorplan layout-report scan-sim xprop FLOW_VARIANT=base`` in
the sign-off clone:

.. code-block:: text

   OPEN  pin drivers within 15 um of their pins (128 far: u_chan_bank2/u_macro/addr1[4] 32.9 um) (listed as floorplan_pin_drivers)
   0 violation(s), 1 open item(s) listed as pending
   Spares from the spare map: 2762 cells in 222 clusters, 28166 um2, 2.08% of the standard-cell area
   Flops: 20267, farthest 118.8 um from a cluster (u_chan_bank0/addr1_q\[7\]$_DFF_P_, nearest spare_774_106)
   layout_report: PASS (6 checks)
   scan: 8 passed, 0 failed (2467 to 2799 flops a chain)
   xprop: 55 passed, 0 failed

The lane proof, the hand-off views and the own clock report were not run.

ECO round 1 on P24d
===================

The first ECO was stopped by the kernel; it was run again alone as one
round (``make eco ECO_BASE=base FLOW_VARIANT=base_eco ECO_SPEF_DIR=extract
ECO_ROUNDS=1 NUM_CORES=12``, 40 minutes to GDS). Its detailed route ended
with no violation and its antenna passes with no net over the ratio. The
sign-off run of the result (``signoff run signoff/smg.toml -D
variant=base_eco -j 12``) read:

.. code-block:: text

   OPEN  slack: setup/func/ss_100C_1v60: -4.7061 ns, u_regs/table_slot[6]$_DFF_P_/Q to u_sequencer/entry_q[8]$_DFFE_PP_/D; 449 of 47248 endpoints miss, by 297.5 ns in all
   OPEN  electrical: slew/func/ss_100C_1v60: 49 pins over; worst u_regs/_3911_/Y 5.545 ns (at most 1.479)
         capacitance/func/ss_100C_1v60: 6 pins over; worst u_weight_ingest/side_lost[52]$_SDFFE_PP0P_/Q 467.5 fF (at most 194.1)
   FAIL  clocks: nothing fails under the pending row smg:clocks: remove the row
   SIGNOFF FAIL smg (not signed off): 25 passed; failed: clocks, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

DRC, antenna, hold and removal at every corner, the port-register window, LVS,
equivalence, routing, IR drop, bench and gate-level simulation passed. The
round cut the slew misses at ss from 989 to 49 and mended the antenna net
and the removal miss, but its route took a register-file net round the
crowded corner (``u_regs/_3911_``, 196 fF and 5.5 ns of slew at ss), and
setup fell from -2.184 ns to -4.706 ns. The pending rows stay those of
P24d's flow result, whose setup is the better of the two.

How P24d was run
================

P24a ran in a clone of ``d6c292b`` with the RTL of ``992986c`` and the soft
stripes of P24b behind a switch left off, ``make cts NUM_CORES=4`` and ORFS
``do-5_1_grt``. P24d copied P24a's results through the clock tree into a
clone with the ``grt_pre.tcl`` and ``grt_post.tcl`` of ``2c591e3`` and ran
ORFS ``do-5_1_grt``, then ``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc`` and ``do-finish do-gds`` on seven threads. The only
difference from the flow of ``2c591e3`` is the report line that
``grt_final.tcl`` gained in that commit, so ``make finish`` in a clean clone
of ``2c591e3`` or later runs the same steps. The sign-off run, the routed
ECO and B1 ran in a clean clone of ``2c591e3`` (``92ad478`` for B1's second attempt) that reads P24d's results.
