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

6 Detailed routing, sign-off and the ECO
========================================

To be completed from the runs that follow.
