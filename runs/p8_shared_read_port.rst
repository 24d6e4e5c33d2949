=================================================
Runs P8 and P9: one read port for the table
=================================================

Runs P5 to P7 overflowed in global routing around the register file, where
the 9,216-flop configuration table was read by two 72-way selections
(review finding L6). Run P8 placed the RTL of commit 38179f4, in which the
sequencer's capture and AXI entry reads share one 72-way read port. Run P9
placed commit c863e47, in which the port's select is an ``axi_clk``
register. Both used the flow settings of run P6 (density 0.5, routability
loop off, tree held to 200 ps at ss).

1 Results
=========

The figures below come from the session's timing script on the placed
database (placement parasitics, ideal clocks) and from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Item
     - P6
     - P8
     - P9
   * - Cells after synthesis
     - 118,619
     - 99,243
     - 98,968
   * - Die (um)
     - 3,042.82 x 2,179.20
     - 3,001.80 x 2,149.90
     - 3,000.21 x 2,148.77
   * - Setup at placement, ss: WNS, TNS (ns)
     - -0.18, -16.98
     - -0.62, -6.29
     - +0.61, 0
   * - Hold at placement, ss and ff (ns)
     - +0.46, +0.11
     - +0.47, +0.11
     - +0.50, +0.12
   * - Global routing probe, clock nets left out: overflow after 10 rounds
     - 34,166 in 17,876 cells
     - 2 in 2 cells
     - not run
   * - Global routing with the tree: overflow after 5 and 15 rounds
     - over 173,000 and over 183,000 (report capped at 20,000 cells)
     - 84,350 and 98,627 in 14,429 cells
     - not run

The probe is ``scripts/route_probe.tcl`` on ``3_place.odb``: the stock
global router with the project's layer adjustments and every net that
reaches a clock pin left out.

2 Diagnosis
===========

Without clock nets, the signal nets of P8 routed with 2 units of overflow
against 34,166 for P6: sharing the read port removed the data congestion.
With the clock tree built, P8 still overflowed by 98,627 at (2,250 to
2,500, 400 to 750) um. Clock nets were a third of the nets named in those
cells, and the rest were the table's own nets. A cell count in that region
found clock buffers (``clkbuf_16`` splits of the 72 gated entry clocks) at
9% of the cell area, with a local density of 0.73 after the tree against the
placement target of 0.5.

Each table flop joins two nets that run along its entry (the gated clock and
the read select) and two that run along its bit (the write bus and the read
OR tree). Global placement mixed the two orders, so each of these nets, and
each of the 72 gated trees, spanned the whole table of about 1,000 x 750 um.

In P8 the worst setup path ran from the sequencer's ``query_slot`` through
the select mux to ``s_axi_rdata``, a core-to-AXI path of one core period
(-0.62 ns). The path is never used, since the select takes the AXI address
whenever the AXI side captures, but STA times it. P9 makes the select an
``axi_clk`` register, and P9 met setup at placement.

A trial at a placement density of 0.35 (P8 netlist) placed at -1.32 ns,
with the convolver's partial sums at -1.04 ns, so the density stayed at 0.5.

3 Fix that followed
===================

Run P10 fixes the table flops in an array before global placement
(``flow/scripts/table_array.tcl``): each entry takes four cell rows with 32
bits in a row, and bit b sits in column b mod 32, so the entry nets run
along rows and the bit nets along columns.

Not run: detailed routing of P8 and P9, and global routing of P9, which
has the same table structure as P8.
