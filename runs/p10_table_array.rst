=====================================================
Runs P10 to P12: the configuration table as an array
=====================================================

Run P8 left the table's signal nets routable, but its clock tree overflowed
global routing (run record P8). Global placement orders the 9,216 table
flops by bit, together with the write bus and the read port's OR trees, so
every one of the 72 gated entry clocks had its sinks all over the table.
Runs P10 to P12 fix the flops in an array before global placement
(``flow/scripts/table_array.tcl``), so that each entry's clock and read
select stay within a band of rows. Each run was judged by the routing probe
(``scripts/route_probe.tcl``, clock nets left out) on the global placement,
before legalization.

1 Results
=========

The probe's overflow after 10 rounds, and its final total after 30, are
listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Array
     - Overflow after 10 rounds
     - Final overflow
   * - P8
     - 38179f4, flat read port
     - none (after legalization)
     - 2
     - not run to the end
   * - P10
     - c863e47, flat read port
     - 4 rows an entry, 24.84 um pitch
     - 50,879 (47,804 vertical)
     - stopped
   * - P11
     - c863e47, flat read port
     - 5 rows an entry, 27.6 um pitch
     - 39,324 (36,379 vertical)
     - stopped
   * - P12 (no array)
     - d20dd6d, groups of eight entries
     - none
     - 643
     - 996
   * - P12a
     - d20dd6d, groups of eight entries
     - 5 rows an entry, 27.6 um pitch
     - 552, none in the table
     - 636

2 Diagnosis
===========

In P10 and P11 the overflow was vertical and inside the array. Its nets were
two-pin links of the read port's OR trees, each running 350 to 700 um up a
column. Walking the trees of the synthesized netlist from the sequencer's
capture flops back to the table gave a different order of the 72 entries for
every bit (bit 0 began with entries 24, 64, 27 and 12, bit 1 with 24, 27, 30
and 28). No one row order of the entries keeps all 128 trees short, and the
lower density of P11 (flops at 28% of the array against 39%) removed only a
fifth of the overflow.

The RTL of commit d20dd6d builds the table from nine groups of eight
entries (``smg_entry_group``), which synthesis keeps whole. Each group reads
its own eight entries, and only the OR of the nine group outputs runs up a
column. With the array, each group's trees stay within its 40 rows, and the
probe of P12a found no overflow in the table. Without the array (P12) the
signal nets also routed, but the groups did not cluster: each group's flops
spread over the whole table (standard deviation about 270 um in x and
225 um in y, the same as the whole table), so its entry clocks would span
the table as in P8.

3 Fix that followed
===================

The flow keeps the array (``PRE_GLOBAL_PLACE_TCL``), and run P12a goes on
to the clock tree and global routing. P12's placement was stopped after the
probe. Stopping it also ended P12a's resizer step, which was run again from
P12a's global placement.

4 Run P12a through global routing
=================================

P12a placed the RTL of commit d20dd6d with the flow scripts of commit
64bcc7b and went on through the clock tree to global routing. Its figures
are listed below, from the session's timing script on ``3_place.odb`` and
from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Item
     - P8 (flat table, no array)
     - P12a
   * - Cells after synthesis
     - 99,243
     - 100,516
   * - Setup at placement, ss: WNS, TNS (ns)
     - -0.62, -6.29
     - +0.28, 0
   * - Hold at placement, ss and ff (ns)
     - +0.47, +0.11
     - +0.47, +0.11
   * - Setup after the tree's repair, ss (ns)
     - -0.18
     - -0.006 (one endpoint, ``u_status`` counter)
   * - Hold buffers added after the tree, worst hold left (ns)
     - 2,268, met
     - 626, -0.49 at ``u_weight_mem1`` ``addr1[1]``
   * - Mean clock latency at ss, core_clk and axi_clk (ns)
     - 4.66, 4.57
     - 5.22, 5.30
   * - Worst clock slew after the tree's own slew passes, ss (ns)
     - 0.20
     - 0.28 (target 0.20)
   * - Global routing overflow
     - 98,627 after 15 rounds, stopped
     - 0 (converged, 7,150,815 um of wire)

The flow's log lines:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tap15_out
   [INFO GRT-0096] Final congestion report:
   Total          2602934        753571           28.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7150815 um
   [INFO GRT-0014] Routed nets: 106419

Global routing converged for the first time in this project, so P12a went
on to detailed routing (14 threads). The first pass ended with no
violations after 62 minutes (59,048 at the start, 27 after eight rounds).
Three rounds of antenna repair followed (83, 8 and 2 nets), each with an
incremental pass. The final check found no pin or net antenna violation,
and the router's DRC report is empty. Detailed routing took 1 hour 42
minutes in all. The hold miss at the weight memory's read address
and the clock slew of 0.28 ns at ss are open: the tree's slew passes
stopped at five rounds, and the SRAM read clock's latency is not yet
balanced to the address flops' clock.

5 Sign-off run of P12a
======================

``signoff run signoff/smg.toml -D variant=p12a`` was started on the routed
database. By the end of the working session these checks had ended:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - passed
     - lock, design, size, bench, coverage, mutants, gatesim, equiv,
       structure (after the two [[allow]] entries), crossings, placement,
       macros, grid, antenna, corners, parasitics, routing, sdc,
       constrained, exceptions; power in a run of its own with the workload
       key corrected
   * - missed
     - slack (setup -0.49 ns at ss on 4 endpoints, hold -0.43 ns at one
       weight-memory read address, shift-mode reset paths), electrical (699
       slew and 60 capacitance misses at ss, worst ``u_engine.u_gram/_16420_``
       at 3.10 ns), rtl (1,620 registers' next states, not yet diagnosed),
       clocks (core_clk port-register skew 1.02 ns at ss against 0.5 ns)
   * - stopped
     - power and ir, on the workload key, which named no bench run
   * - not finished
     - drc, lvs, ir, record

The passed checks' rows were taken off ``signoff/pending``. The missed ones
stand there with these figures.
