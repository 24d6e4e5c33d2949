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
