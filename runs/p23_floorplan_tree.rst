==========================================================
P23: weight memories raised, clock-tree splits behind delay
==========================================================

Runs P23a to P23f take the RTL of commit ``f0f959a`` (the netlist of
commit ``683d9ee``, 106,249 cells after synthesis, the same as P21's)
through placement, the clock tree and global routing, to find the cause of
the global-routing overflow of P21 and P22 and of the late clock leaves of
P20b and P22. Each ran in its own clone with ORFS ``do-`` targets on four
threads, from one synthesis.

Overflow
========

P21's overflow lay in the strip under the weight memories, which stood at
y = 70 um, and in the weight ingest and register file east of
``u_weight_mem1``. The strip carries the ``bw_*`` port wires east to the
weight ingest and both memories' write buses west from it, with the pin
drivers and input registers of port 0: about 140 nets across some 100 met3
tracks. Three placements raised the memories:

.. list-table::
   :header-rows: 1

   * - Run
     - Weight memories at
     - Placement density
     - First global route, overflow (edges)
   * - P23d (P23a's placement)
     - y = 160 um
     - 0.50
     - 430 (17 regions: the bank 0 and 1 channel mouth, the gap between
       the weight memories, and the register file and weight ingest east
       of ``u_weight_mem1``)
   * - P23b
     - y = 160 um
     - 0.45
     - 0 (after 30 extra iterations)
   * - P23c, P23e, P23f (one placement)
     - y = 250 um
     - 0.50
     - 0 (after 28 to 30 extra iterations)

y = 250 um was taken (commit ``6690dcc``), since it changes the floorplan
alone and its first route needed the least wire (839,334 of 2,602,283
resources against P23b's 908,083). 250 um lies 66 rows (179.52 um) above
70 um, about one 180 um met5 strap pitch. The combiner between the weight
memories and the response memory keeps 210 um.

Late clock leaves
=================

P22's late leaf came from a local slew split hung on a delay cell's output.
The trees of P23b and P23c showed two more ways in which the tree step
loaded a weak or unrepaired driver:

.. code-block:: text

   P23c  clock_delay1184 sky130_fd_sc_hd__clkdlybuf4s15_1 loads 6   registers up to +1.299 ns from the mean
   P23b  clock_delay203  sky130_fd_sc_hd__clkbuf_16       loads 28  0.461 ns slew, registers up to +0.465 ns

In P23c the leaf balance promoted late leaves past their buffer onto a net
that a delay cell drives. In P23b promoted leaves loaded the clkbuf_16 that
heads a balanced branch with several inputs, and the slew repair skipped it
because its name is that of a delay cell. Commit ``5861b71`` hangs a split
or a promoted leaf behind a delay cell on a clkbuf_16 placed after the
cell, which gives up the buffer's 0.25 ns (the cell is swapped for the
largest delay cell that fits what is left, or taken out), and repairs a
branch head like any leaf. With it, P23f's tree step on P23c's placement
ended:

.. code-block:: text

   Leaf balance, round 0: target 5.107 ns, earliest 0.120 ns before it, latest 0.172 ns after, 0 cells added or changed
   Mean latency at slow after repair: core_clk 5.086 ns, axi_clk 5.085 ns; registers from their mean: axi_clk -0.112/+0.140 ns, core_clk -0.099/+0.193 ns
   Mean latency at fast after repair: core_clk 2.117 ns, axi_clk 1.970 ns; registers from their mean: axi_clk -0.046/+0.054 ns, core_clk -0.051/+0.104 ns

One leaf stays 0.172 ns late: its promotion is blocked once it hangs behind
the new buffer. Upper-tree nets with a single load keep up to 0.38 ns of
slew at ss, since the local repair leaves single
loads alone (trial P21c). A probe of P23f's tree database (slews by the
placement estimate at ss) found 14 clock nets over 0.2 ns, the worst
0.377 ns, every one with a single load, no delay cell driving more than one
input, and three of the new buffers.

Global route of P23f
====================

P23f's global route (ORFS ``do-grt``, four threads, 31 minutes) ended with
no overflow after 28 extra iterations, and its repair hook read:

.. code-block:: text

   Global route, before_repair: worst setup -6.271 ns, worst hold -0.404 ns, 423 slew or capacitance violators
   Global route, after_design: worst setup -1.576 ns, worst hold -0.404 ns, 10 slew or capacitance violators
   Global route, after_timing: worst setup -3.973 ns, worst hold -0.044 ns, 124 slew or capacitance violators
   Global route, after_detours: worst setup -1.560 ns, worst hold -0.044 ns, 101 slew or capacitance violators

The repair of timing ended at +0.066 ns by its own estimate, and the
incremental route after it made the figure -3.973 ns. Of the 101 slew
misses left, most are the loads of one register-file net,
``u_regs/g_group[6].u_group/_3850_``, at 1.92 to 1.94 ns against 1.5 ns in
the weight ingest; the flow leaves them to the routed ECO. By the placement
estimate (a probe of ``5_1_grt.odb`` with the ss Liberty) the worst
``core_clk`` setup slack is +0.35 ns at ``u_weight_ingest/bw_ready``. The
antenna repair put in 62 diodes and left 4 nets (5 pins) to the later
checks.

The antenna repair then inserted 8,536 diodes and 578 jumpers in five
passes, from 1,907 nets over the ratio, each pass with an incremental
route. Those routes left two gcells east of ``u_weight_mem1`` (x 1898 to
1953 um, y 255 to 262 um) one track over capacity, and marked the guides of
228,978 segments congested, so the detailed-route step refused the result
("Global routing failed"). The clean-checkout run of ``683d9ee`` had
stopped at the same point with GRT-0232 inside the antenna repair.

Commit ``5f6babb`` routes the repaired netlist once more from scratch at the
end of the global-route step (``grt_final.tcl``), without
``-allow_congestion``. On P23f it ran in a session of its own on the saved
``5_1_grt.odb`` (``grt_final_run.tcl``, ten threads, 4 minutes 38 seconds
of routing):

.. code-block:: text

   Total          2602278        852903           32.78%             0 /  0 /  0
   Global route, final: worst setup -6.417 ns, worst hold -0.088 ns, 829 slew or capacitance violators

No gcell is over capacity, but nets of the weight ingest now take long
detours round its crowded cells: the worst path runs through
``u_weight_ingest/_08283_`` (a31oi_1), whose one load carries 222 fF and
a 7.79 ns slew at ss, into ``side_lost[23]``, and a diode net reads 9.94 ns.
The detailed route takes this routing, and the ECO rounds are left to
repair it on extracted parasitics. The cause is the crowding of the weight
ingest's cells east of ``u_weight_mem1``, where the routing is at its
capacity after 28 extra iterations of the first route; run P23g places
again with a placement density of 0.45 to spread them.

Detailed route and sign-off of P23f
===================================

The detailed route (ORFS ``do-5_2_route`` to ``do-5_route``, ten threads)
took the final global route to no violation after 22 iterations, and its
antenna passes from 29 nets to none. ``do-finish`` and ``do-gds`` wrote the
GDS. The flow's final report read -6.55 ns of setup (ORFS's own
parasitics). The sign-off command then judged variant ``base``
(``signoff run signoff/smg.toml -D variant=base -j 4``, beside the ECO):

.. code-block:: text

   PASS  equiv, bench (16 of 16), antenna, rtl, lvs, crossings, drc, coverage, power, placement, parasitics, corners, gatesim (24 of 24)
   FAIL  grid, ir: nothing fails under the pending rows smg:grid and smg:ir (P19's loose supply pins): remove the row
   OPEN  electrical: slew/func/ss_100C_1v60: 1008 pins over; worst u_weight_ingest/_08283_/Y 9.014 ns (at most 1.492)
         capacitance/func/ss_100C_1v60: 106 pins over; worst u_weight_ingest/place11667/X 782.1 fF (at most 198.7)
   OPEN  slack: setup/func/ss_100C_1v60: -7.3049 ns, u_chest_ingest.lost_block_slot[6]$_DFF_P_/Q to u_weight_ingest/side_lost[6]$_SDFFE_PP0P_/D; 268 of 47248 endpoints miss, by 596.9 ns in all
         hold/func/ss_100C_1v60: -0.80163 ns, u_weight_ingest/side_lost[54]$_SDFFE_PP0P_/Q to u_weight_mem1/addr1_q[1]$_DFF_P_/SCD

.. code-block:: text

   FAIL  clocks: port_skew/func/ss_100C_1v60/core_clk: 1.4978 ns (at most 0.5), u_weight_ingest/in_single$_SDFF_PN0_/CLK at 7.031, mean 5.533; 7 of 266 port registers over
   FAIL  record: setup_slack_ns -7.3049, recorded as -0.31297 (and four more figures of P19)
   SIGNOFF FAIL smg (not signed off): 23 passed; failed: grid, ir, clocks, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Mutants, routing, macros, goals and the rest passed. The pending rows of
grid and IR drop were removed, those of slack and electrical give P23f's
figures, and a row of clocks gives the port-register skew. The record
check compares with ``runs/signoff.csv``, which holds P19's figures and was
not renewed.

The worst setup path runs from the channel ingest's lost-block slot
through ``u_weight_ingest/_08283_``, whose single load carries 222 fF by
the router's detour. A probe of the flow's final SPEF found the capture
clock of ``u_weight_ingest/set_lost[7]`` 1.67 ns after the tree step's
mean at ss, through ``clkbuf_2_3_0_core_clk_tap2_out`` with 0.413 pF on one
load: the clock nets in the weight ingest are routed long too.

The routed ECO (``make eco ECO_BASE=base FLOW_VARIANT=base_eco
ECO_SPEF_DIR=extract ECO_ROUNDS=5 NUM_CORES=10``) started on P23f. Its first
round read:

.. code-block:: text

   Round 1 of 5 starts at setup -7.305 ns, hold -0.802 ns, 1117 slew, capacitance or fanout violators
   after_design: worst setup -1.589 ns, worst hold -0.802 ns, setup TNS -109.279 ns
   after_timing: worst setup 0.051 ns, worst hold 0.050 ns, setup TNS 0.000 ns
   Round 1, nets to route again: 717

These are the ECO's estimates before its detailed route. The detailed
route of round 1 took about 110 minutes beside the sign-off run (71
violations left at its ninth iteration for 35 minutes), and round 2 read
the routed result of round 1 on its own extraction:

.. code-block:: text

   Round 2 of 5 starts at setup -2.507 ns, hold 0.052 ns, 37 slew, capacitance or fanout violators
   round2_after_timing: worst setup 0.065 ns, worst hold 0.059 ns, setup TNS 0.000 ns
   Round 2, nets to route again: 124

These are the ECO's own figures. Its later rounds had not ended when this
record was written, and no sign-off run of an ECO result of P23f exists.

Run P23g placed the same netlist with the weight memories at 250 um and a
placement density of 0.45. Its first global route left 236 edges of
overflow; its repairs read -0.039 ns of setup after timing repair, and its
antenna repair stopped with GRT-0232, the failure of the clean-checkout run
of ``683d9ee``.

Trial P23h placed P23c's floorplan with the weight ingest's 6,134 cells
fenced into the strip under the weight memories (x 853 to 1872 um, y 24 to
225 um, an exclusive region made in the global-placement hook of that clone
only), so that the column between ``u_weight_mem1`` and the configuration
table array (x 1873 to 2094 um) is left to the register file. Its detailed
placement stopped three times on DPL-0033, the region check of single
ingest flops (``beam_refused`` and ``weight_lost[1]``, then
``beam_pending`` twice, which the legalizer moved out of the fence after
they were taken out of the group or left in it), and it has no global
route; it is not in the flow.

How P23f was run
================

P23f is not one ``make`` run. Synthesis ran in clone ``p23`` at
``683d9ee``; floorplan and placement in clone ``p23c`` with the weight
memories at 250 um (the placement of commit ``6690dcc``, four threads); the
tree and global-route steps in clone ``p23f`` with the tree step of
``5861b71`` (four threads); the final full route of ``5f6babb`` on the saved
``5_1_grt.odb`` in a session of its own (ten threads), and the detailed
route, ``do-finish`` and ``do-gds`` with ten threads. A ``make signoff`` of
the current commit in a clean clone takes the same steps in one run, with
the final route inside the global-route step; it has not been run.
