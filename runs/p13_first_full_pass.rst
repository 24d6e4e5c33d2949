=========================================================
Runs P13 and P13e: first full pass and the routed ECO
=========================================================

1 Why
=====

Run P12a reached detailed routing, but its sign-off run had not finished DRC,
LVS, IR drop and the run record, and its databases were not kept. Run P13
rebuilds the same RTL and flow scripts from a clean build folder (commit
7a17a0d, which differs from P12a's only in the shift-mode reset bound) and
takes them through a complete sign-off run. Run P13e is the scripted ECO on
P13's routed database (``make eco``, ``flow/scripts/eco.tcl``) that answers
the timing, electrical and port-skew misses of that run.

2 Synthesis and the rtl check
=============================

Synthesis gave 100,516 cells, as in P12, and every figure recorded for P12a
through global routing came out the same (section 3). P12a's sign-off run had
failed the rtl check on 1,620 registers' next states and the 24 SRAM mask
inputs. To find whether the layout or synthesis causes it, the check was run
alone on the synthesized netlist (``signoff run signoff/smg.toml --only rtl``
on a copy of ``1_synth.odb`` as the final database). It failed the same way
in 386 seconds, so the difference lies between the RTL and synthesis:

.. code-block:: text

   fail registers: 1620 of 19188 registers' next states differ from the RTL
   fail macros: 24 of 468 macro inputs differ from the RTL: u_weight_mem1.u_macro/wmask0[1], ...
   note: 928 registers of the RTL have no partner
   note: 774 registers of the final netlist have no partner

The check's list of unproved points showed three causes. Synthesis turns an
unpacked register array that is written whole each cycle (the convolver's
partial sums and terms, the multipliers' pipeline rows) into one memory word
and renames its bits (``partial_re[0][100]`` for the RTL's
``partial_re[4][16]``). It merges the four equal mask flops of each SRAM
wrapper into one. And some registers lose their names (``_2735_``).

A trial RTL with packed arrays for those registers, one mask flop for each
SRAM and one read index register in the register file was synthesized twice
and checked the same way. The macro inputs then passed, but 1,286 of 20,020
registers still failed, now mostly in the band output FIFO and the ingest
state, whose packed names the check reads differently again. The trial did
not clear the miss, so it was not kept; the rtl check stays open in
``signoff/pending`` with this diagnosis. The bench passed on the trial RTL.

3 Placement, clock tree and global routing
==========================================

The figures equal P12a's (``runs/p10_table_array.rst``, section 4):
setup at placement +0.28 ns, TNS 0; 626 hold buffers after the tree and
-0.49 ns left at ``u_weight_mem1`` ``addr1[1]``; mean clock latency at ss
5.216 ns (core_clk) and 5.303 ns (axi_clk), 2.170 and 2.043 ns at ff; global
routing with no overflow (7,150,815 um of wire), setup +0.01 ns after its
repair and hold -0.45 ns at the same SRAM address.

.. code-block:: text

   Mean latency at slow after repair: core_clk 5.216 ns, axi_clk 5.303 ns
   Mean latency at fast after repair: core_clk 2.170 ns, axi_clk 2.043 ns
   Total          2602934        753571           28.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7150815 um

4 Port-register clock arrival
=============================

P12a's sign-off run found core_clk port registers 1.02 ns off the clock's
mean at ss, against 0.5 ns. A probe on P13's tree (placement parasitics, at
ss) measured the registers that an input port reaches or that reach an
output port through logic alone, 3,172 of them:

* axi_clk: all within 0.2 ns of the mean (5.303 ns).
* core_clk: two groups off the mean (5.216 ns). The band output registers at
  the north-east corner are up to 0.99 ns early, and the weight ingest's
  beam words along the south edge, beside the clock pin, up to 0.90 ns late;
  the worst is ``u_chan_bank3`` ``csb0_q``, 1.28 ns late.

The tree's leaf balance brings each leaf up to the 80th percentile and leaves
the later ones alone, so whole regions at the die's edges stay apart from the
mean. Rather than build the tree again, the ECO groups the port registers
outside 0.3 ns of the mean by 80 um squares, late and early apart, and gives
each group a clock buffer of its own, fed from the point of the ungated tree
within 500 um (through delay cells where needed) whose arrival comes nearest
the mean (``flow/scripts/eco_port_skew.tcl``). Each round measures again and
corrects the assumed buffer delay by the last round's median miss.

Trials on P13's tree database with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers outside 0.3 ns after the rounds
     - Worst off the mean (ns)
   * - groups by leaf net, sources used without limit, 3 rounds
     - 182
     - 0.61
   * - groups by leaf net, two uses a source, new buffers as sources
     - 131
     - 1.17 (rounds made it worse)
   * - groups by 80 um squares, four uses a source, own buffers not used
       as sources, delay corrected from the last round, 4 rounds
     - 81
     - 0.33

The first two trials failed because a source net fed many new buffers and
slowed down, and because later rounds fed new buffers from earlier ones. The
third is the one kept.

5 Hold at the SRAM read address
===============================

The hold miss at ``u_weight_mem1`` ``addr1`` stood through the tree's and
global routing's repairs, since the flop-to-driver net of each SRAM pin is
held (it keeps the inverter pair beside the pin for the 0.04 ns slew limit).
The ECO puts a chain of one or two delay cells between the flop and the pair,
stepped up while hold misses and down while setup at the pin does. The first
trial stopped at the largest single cell with -0.16 ns left at ff; with
two-cell chains the trial ended at hold +0.050 ns and setup +0.158 ns
(placement parasitics) after all the ECO's edits.

6 Detailed routing and sign-off of P13
======================================

Detailed routing (12 threads) took 1 hour 17 minutes and ended with no
violation and no antenna left. The full sign-off run (``signoff run
signoff/smg.toml -D variant=p13 -j 10 --record``) took 45 minutes, most of it
DRC. It passed 22 checks, DRC, LVS, routing, antennas, grid and IR drop among
them, and left the misses below. Its verdict was FAIL only because rows for
drc, lvs, ir and record still stood in ``signoff/pending`` although those
checks passed; the rows were removed.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.48816 ns (at least 0), u_engine.u_gram/g_lane[0].u_lane/copy_index[0]$_DFF_P_/Q to u_engine.u_gram/g_lane[0].u_lane/s1_a_im[2]$_SDFF_PP0_/D; 4 of 46440 endpoints miss
   fail hold/func/ss_100C_1v60: -0.42851 ns (at least 0), u_weight_mem1/addr1_q[1]$_DFF_P_/Q to u_weight_mem1/u_macro/addr1[1]; 3 of 46438 endpoints miss
   fail port_skew/func/ss_100C_1v60/core_clk: 1.0158 ns (at most 0.5), u_chan_bank3/csb0_q$_DFF_P_/CLK at 6.03, mean 5.014; 395 of 627 port registers over
   fail slew/func/ss_100C_1v60: 699 pins over; worst u_engine.u_gram/_16420_/Y 3.095 ns (at most 1.498)

The shift-mode reset paths that P12a missed (setup -1.32 ns and recovery
-1.03 ns against a 10 ns bound) passed under the 25 ns bound. The IR check of
this run fed each met5 strap along its whole length, as R11 of the design
review warns against, so the sources were set to the strap ends for the next
run (``scripts/ir_sources.py``).

7 Run P13e, the routed ECO
==========================

``make eco FLOW_VARIANT=p13e ECO_BASE=p13`` read P13's final database with
the sign-off run's SPEF for ss and ff. The port-register groups came within
0.28 ns of the mean in one round (38 groups, 72 cells), the SRAM address
chains cleared hold, and the repairs ended at setup +0.089 ns and hold
+0.030 ns in the ECO's own timing. 202 cells were added and 136 resized, and
793 nets were routed again, clean after its antenna repair rounds. The whole ECO
with the final report and GDS took 50 minutes.

The sign-off run of P13e (with IR fed at the strap ends) is compared with
P13's below.

.. list-table::
   :header-rows: 1

   * - Item
     - P13
     - P13e
   * - Setup, worst over modes and corners (ns)
     - -0.49 (4 endpoints)
     - +0.10
   * - Hold, worst (ns)
     - -0.43 (3 endpoints)
     - +0.02
   * - core_clk port-register skew at ss (ns), registers over 0.5 ns
     - 1.02, 395 of 627
     - 0.97, 136 of 627
   * - Clock-pin slew at tt (ps)
     - met
     - 197 on 148 pins
   * - Slew and capacitance misses at ss
     - 699 and 60
     - 218 and 6
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - IR drop
     - passed (straps fed along their length)
     - passed (fed at the strap ends)
   * - Power on the workload (mW)
     - 171.2
     - 171.9

Two of the ECO's estimates were wrong at sign-off. The new clock nets had no
parasitics in the ECO's timing (the resizer fell back to wire-load models,
EST-0027), so the groups aimed at the mean came out up to 0.97 ns off it, and
their clkbuf_8 drivers, with their wire, reached 197 ps of clock slew at tt.
And the resizer found no long wire on extracted parasitics alone, so the
worst slew, a 296 fF address wire from the Gram unit to the response memory
(``u_engine.u_gram/_16420_``, 3.1 ns), stayed. The verdict was FAIL: slack
passed with its pending row still standing, and clocks failed unlisted. The
project's own clock report found axi_clk's mean latency 213 ps after
core_clk's at ss, against 100 ps.

8 Run P13f
==========

P13f repeats the ECO on P13 with the clock groups and the slew repair on
placement estimates (``ECO_DESIGN_ESTIMATE = 1``), a clkbuf_16 for each 60 um
group, and the extracted parasitics read again for the timing repair. In its
own timing the groups ended 0.54 ns off the mean at worst after four rounds
(the correction from a few groups' median overshot), and the repairs ended at
setup +0.020 ns and hold +0.043 ns.

Its sign-off run was stopped once the timing and clock checks had ended,
before drc and lvs, since P13f came out worse than P13e on every open item
but the clock-pin slew:

.. list-table::
   :header-rows: 1

   * - Item
     - P13e
     - P13f
   * - Hold, worst (ns)
     - +0.02
     - -0.27 at ss, -0.13 at ff (``u_weight_mem1`` ``addr0[6]``, up to 39
       endpoints)
   * - core_clk port-register skew at ss (ns), registers over 0.5 ns
     - 0.97, 136
     - 1.26, 138 (``u_weight_ingest`` ``weight_wdata1[12]``)
   * - Clock-pin slew at tt
     - 197 ps on 148 pins
     - met
   * - Slew and capacitance misses at ss
     - 218 and 6
     - 537 and 46

The slew repair on placement estimates did not reach the 296 fF address wire
either, and its buffers left the write address of a weight memory short of
hold, where the ECO's own timing (placement estimates for the changed nets)
saw none. P13e stays the reference layout. The port-register window has now
been missed by three designs: the flow's tree (1.02 ns), clock groups timed
on extracted parasitics (0.97 ns) and on placement estimates (1.26 ns). In
both ECOs the new clock nets were timed on a model that the extraction did
not bear out, so the next attempt has to measure the groups on extracted
parasitics inside the loop, or build the leaf balance of the tree so that it
also pulls late leaves in, rather than patch the routed database.
