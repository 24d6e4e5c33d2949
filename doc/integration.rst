===============================
Pamba-SMG Integration Notes
===============================

Pamba-SMG is a flat hard block (``smg``, top module ``smg_top``) on sky130hd at
85 MHz, with eight SRAM macros inside. It takes channel estimates on its west
edge and beam weights and AXI4-Lite accesses on its south edge, and sends the
band of the Gram matrix to the joint detector on its east edge. These notes give
what the chip must provide around it. Ports, registers and stream rules are in
the Pamba-SMG Interface Specification, and the design, floorplan and clocking in
the Pamba-SMG Specification.

Every figure names the run that made it. The layout figures below come from
run P19 (variant ``base_eco``, the flow and its routed ECO) and from its
revision B1 (``base_eco_b1``), unless they name another run. P19 is the last
finished layout, of the RTL before the last ingest mend and the port register
of the weight stream, whose own layout had not finished at this writing. The
block is not signed off: P19's sign-off run misses setup at ss_100C_1v60 by
0.313 ns on the ``bw_*`` inputs and one SRAM pin's slew limit, and 13 of its
clock cells have their supply pins on no net in the database. The ports were placed by the
flow's pin placer on the sides of section 3, and ``doc/pin_order.csv`` holds
P19's pin order, which B1 keeps.


1 Clocks
========

1.1 Clock pins
--------------

Both clocks come from one source on the chip. The clock pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Pin
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - 11.764 ns (85 MHz)
     - 50 ns (20 MHz)
   * - ``axi_clk``
     - 23.528 ns (42.5 MHz), divided by 2 from the core source
     - 50 ns, the same waveform as ``core_clk``

``axi_clk`` must be divided from the same source as ``core_clk``, so that its
rising edges arrive in phase with every second ``core_clk`` rising edge. Every
path between the two domains is synchronous and timed by STA, and the block has
no synchronizer on them. The chip therefore defines ``axi_clk`` as a clock
generated from the core source with a division of 2, with a period of exactly
23.528 ns. The AXI4-Lite interconnect that drives the ``s_axi_*`` ports must run
on the same divided clock, or on its phase.

1.2 Latency
-----------

The mean latency is the mean clock arrival at the block's rising-edge registers
(10,515 on ``core_clk`` and 9,862 on ``axi_clk``), counted from the clock pin.
It was measured by the clock report (``scripts/clock_report.tcl``) in mode
``func`` on run P13e's final database, with the SPEF files of its hand-off
views, one corner a session. The figures are listed below in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 16 18 12

   * - Corner
     - ``core_clk`` mean
     - ``core_clk`` range
     - ``axi_clk`` mean
     - ``axi_clk`` range
     - AXI less core
   * - ss_100C_1v60
     - 5.019
     - 4.157 to 6.091
     - 5.231
     - 5.074 to 5.470
     - +0.213
   * - tt_025C_1v80
     - 2.898
     - 2.413 to 3.515
     - 2.905
     - 2.821 to 3.038
     - +0.006
   * - ff_n40C_1v95
     - 1.992
     - 1.663 to 2.405
     - 1.951
     - 1.897 to 2.033
     - -0.041

The Pamba-SMG Specification, section 10, holds the two means within 100 ps of
each other. Run P13e meets that at tt and ff and misses it at ss by 113 ps. The
crossing paths are timed with the latencies as built, so this miss costs slack
inside the block (section 1.4) and nothing at the ports. The earliest and latest
``core_clk`` registers are SRAM read capture flops (of ``u_stage_mem`` and
``u_chan_bank3``), not port registers.

1.3 Port budgets
----------------

The outside delays of the Pamba-SMG Specification, section 5.2, are listed
below. Each applies as input delay and as output delay to both directions of
its handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Ports
     - Clock
     - Edge
     - Outside delay
   * - ``chest_*``
     - ``core_clk``
     - west
     - 4.1 ns
   * - ``bw_*``
     - ``core_clk``
     - south
     - 5.3 ns
   * - ``band_*``
     - ``core_clk``
     - east
     - 4.7 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - south
     - 11.8 ns on the 23.528 ns period
   * - ``scan_*``
     - both, mode ``shift``
     - north
     - 10 ns

The budgets count from the mean arrival of section 1.2, not from the clock pin.
They therefore hold for a chip register that is clocked at that mean arrival,
which is the chip's own latency to the block's clock pin plus the block's mean
latency. A chip register clocked at the same time as the block's clock pin sees
the block's outputs later by the mean latency (5.0 ns at ss), which its setup
budget loses, and must hold its inputs to the block longer by the same time.

The block's port registers should lie within 0.5 ns of the mean at every
corner. In the sign-off of run P13e the ``core_clk`` port registers lie up to
0.97 ns from it at ss (136 of 627), 0.57 ns at tt and 0.38 ns at ff, and the
``axi_clk`` port registers within 0.24 ns. The Liberty views (section 6.2)
carry each port's own arc, so the chip must time its paths to the block with
them rather than with the budgets alone.

1.4 Crossings between the clocks
--------------------------------

The paths between the two domains stay inside the block, so the Liberty views
do not carry them. The block's timing takes the two clock pins as aligned, and
any skew between them at the block's boundary uses up the slack listed below.
A lag of ``axi_clk`` behind ``core_clk`` uses up the ``core_clk`` to
``axi_clk`` hold slack and the ``axi_clk`` to ``core_clk`` setup slack, and a
lead uses up the other two. The slack already allows for the uncertainty of
0.35 ns for setup and 0.05 ns for hold.

The tables below give the four checks on run P19's final layouts, in ns. The
base is the ECO's result (variant ``base_eco``), measured by the hand-off
sessions of each corner alone on its sign-off run's parasitics (``make
handoff HANDOFF_BASE=base_eco``). Revision B1 (``base_eco_b1``) was measured
by the same target on parasitics that OpenRCX extracted afresh, since B1's
sign-off run had not finished. P19 is the layout of the RTL before the ingest
mend that followed it, whose layout (run P20) had not finished at this
writing.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Base, crossing and check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk`` to ``axi_clk``, setup
     - 6.235
     - 8.775
     - 9.816
   * - ``core_clk`` to ``axi_clk``, hold
     - 0.859
     - 0.436
     - 0.267
   * - ``axi_clk`` to ``core_clk``, setup
     - 0.136
     - 5.769
     - 7.827
   * - ``axi_clk`` to ``core_clk``, hold
     - 1.119
     - 0.398
     - 0.172
   * - Largest ``axi_clk`` lag
     - 0.136
     - 0.436
     - 0.267
   * - Largest ``axi_clk`` lead
     - 1.119
     - 0.398
     - 0.172

The same checks on B1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - B1, crossing and check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk`` to ``axi_clk``, setup
     - 6.167
     - 8.684
     - 9.762
   * - ``core_clk`` to ``axi_clk``, hold
     - 0.855
     - 0.434
     - 0.266
   * - ``axi_clk`` to ``core_clk``, setup
     - 0.130
     - 5.767
     - 7.825
   * - ``axi_clk`` to ``core_clk``, hold
     - 1.124
     - 0.398
     - 0.172
   * - Largest ``axi_clk`` lag
     - 0.130
     - 0.434
     - 0.266
   * - Largest ``axi_clk`` lead
     - 1.124
     - 0.398
     - 0.172

The ``axi_clk`` to ``core_clk`` setup check at ss is the capture of the
configuration entry (``u_regs/table_slot`` to ``u_sequencer/entry_q``), the
block's tightest crossing on every layout so far. Over both revisions the chip
may therefore let ``axi_clk`` lag ``core_clk`` at the block's pins by at most
0.130 ns (set by B1 at ss) and lead it by at most 0.172 ns (set at ff by
both). These bounds are too tight for an ``axi_clk`` made by a divider flop on
the chip, whose clock-to-output delay alone exceeds them, unless the chip's
clock tree balances the divider's output against ``core_clk`` at the block's
pins to within them.


2 Resets
========

``core_rst_n`` and ``axi_rst_n`` are active-low, asserted asynchronously and
released through a synchronizer inside the block. They can be asserted alone or
together and released in any order, and both clocks must run during a reset.
The minimum lengths of the Pamba-SMG Specification, section 6.2, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - synchronous clears, the memory wrappers' pipeline, and four ``axi_clk``
       edges at which the register file reads the cleared counters
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - table clears, and eight ``core_clk`` edges for the sequencer's copy of
       the AXI reset state and any capture in flight

After release, the first transfer on a port of that domain can take place at
the fourth rising edge of its clock.

A core reset alone aborts the running update and any band update in flight,
which then ends without ``band_last``. The joint detector must discard such a
partial update. The configuration written over AXI4-Lite is kept. An AXI reset
alone clears the configuration and disables every carrier-slot, and the block
starts no update until software has programmed it again. The full behaviour is
given in the Pamba-SMG Interface Specification, section 7.


3 Test
======

3.1 Scan protocol
-----------------

``test_mode`` is static. It must be 0 in functional use and 1 in scan test,
where it bypasses the reset synchronizers. ``scan_en`` selects shift and holds
the clock gates open. In shift mode both clocks run at 20 MHz with the same
waveform, and the scan ports carry 10 ns of outside delay. In functional mode
the scan ports are idle and carry the default 2 ns. The block's constraints
cover the ``func`` and ``shift`` modes only, so a capture cycle with
``test_mode`` at 1 and ``scan_en`` at 0 is not timed by them.

In scan test the reset pins reach the flops without the synchronizers. The test
controller changes ``core_rst_n`` or ``axi_rst_n`` only while both clocks are
stopped, and gives the next clock edge at least 25 ns (half a shift period)
after the change.

3.2 Chains
----------

The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Each
chain stays within one clock domain, so no lockup latch is needed inside the
block. The chip's test controller must clock each chain with its own domain's
clock pin. The chains of run P13e are listed below, with the lengths found by
the scan shift simulation on its final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``axi_clk``
     - 2,465
   * - 1
     - ``axi_clk``
     - 2,466
   * - 2
     - ``core_clk``
     - 2,665
   * - 3
     - ``axi_clk``
     - 2,465
   * - 4
     - ``axi_clk``
     - 2,466
   * - 5
     - ``core_clk``
     - 2,564
   * - 6
     - ``core_clk``
     - 2,594
   * - 7
     - ``core_clk``
     - 2,692

The longest chain takes 2,692 shifts, 134.6 us at 20 MHz.


4 Outline, pins and keep-out
============================

4.1 Outline
-----------

The outline was fixed at RTL freeze and is listed below (run P13, unchanged by
the ECO of run P13e). Coordinates count from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die
     - 3,007.785 x 2,154.175 um (6,479,295 um2)
   * - core
     - (10.12, 10.88) to (2,997.36, 2,143.36) um
   * - keep-out
     - (2,807.785, 1,954.175) to (3,007.785, 2,154.175) um
   * - signal layers
     - met1 to met4
   * - supply layers
     - met4 and met5, pins on met5

The 200 x 200 um keep-out at the northeast corner is left for the chip's process
monitor and its analog feed. It holds no cell, wire, pin or power strap of the
block. The abstract's obstructions leave it open, so the chip may place and
route there freely.

4.2 Pins
--------

The pins are placed in the groups listed below (run P19, whose ports its ECO
and B1 leave in place). Positions run along the edge from the die's
southwest corner. The pin placer chooses each port's position inside its
group's region, so the positions are those of this layout.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 10 26

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``chest_*``
     - 43
     - met3
     - y 674.9 to 1,025.8
   * - south
     - ``bw_*``
     - 48
     - met2
     - x 1,113.4 to 1,872.4
   * - south
     - ``axi_rst_n``, ``test_mode``, ``core_rst_n``, ``axi_clk``,
       ``core_clk``
     - 5
     - met2
     - x 1,893.6 to 1,897.3
   * - south
     - ``s_axi_*``
     - 106
     - met2
     - x 1,972.7 to 2,069.3
   * - east
     - ``band_*``, south of the keep-out
     - 83
     - met3
     - y 853.1 to 1,869.0
   * - north
     - ``scan_out[7:0]``
     - 8
     - met2
     - x 51.8 to 58.2
   * - north
     - ``scan_en``
     - 1
     - met2
     - x 1,479.6
   * - north
     - ``scan_in[7:0]``, west of the keep-out
     - 8
     - met2
     - x 2,761.2 to 2,767.6

The edge, layer and position of every port are in ``doc/pin_order.csv``,
written by ``scripts/pin_order.py`` from run P19's final database.
``make pin-order`` writes it again from the database named by
``PIN_ORDER_VARIANT`` and fails if any line below the header differs from the
committed file, and ``make pin-order-update`` renews the file.


5 Supply
========

5.1 Grid and feed points
------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The SRAM macros'
own supply pins (``vccd1``, ``vssd1``) are joined to it inside the block. The
top grid is on met5: horizontal straps 3.1 um wide on the chip's pitch, taken as
180 um, with one ``VDD`` and one ``VSS`` strap per pitch. If the chip's pitch
differs, the block's grid must be rebuilt before hand-off.

Met5 is the top metal, so the chip feeds the straps along met5 at their west
and east ends. The straps in the keep-out's band end just short of the keep-out
(at x = 2,806.2 um for ``VSS`` and 2,806.3 um for ``VDD``) and are fed from the
west end only. The feed points, which the IR
analysis takes as ideal sources, are listed below. They are written into the
sign-off configuration by ``scripts/ir_sources.py`` from run P13's final
database, and the script finds the same points on run P13e's.

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Net
     - Strap centres (y, um)
     - Fed at x = 1.0 um
     - Fed at x = 3,006.785 um
   * - ``VSS``
     - 55.88 + 180 k, k = 0 to 11
     - all 12
     - 11, all but y = 2,035.88
   * - ``VDD``
     - 145.88 + 180 k, k = 0 to 11
     - all 12
     - 11, all but y = 2,125.88

5.2 IR drop
-----------

The block holds its static drop to 3% per rail (54 mV of 1.8 V) at the typical
corner, measured from the feed points with each SRAM taken as 3 mW. The chip's
own drop to those points adds to it, so the chip's IR budget must leave 3% per
rail to the block. The figures of run P13e's sign-off are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Run P13e
   * - drop on ``VDD``
     - 0.978% (17.6 mV), at ``u_weight_mem1`` (1,632.8, 280.5) um
   * - drop on ``VSS``
     - 0.976% (17.6 mV), at ``u_resp_mem`` (1,503.6, 1,076.1) um
   * - power on the workload at tt_025C_1v80
     - 171.9 mW, of which 58.9 mW in the SRAMs
   * - mean current per rail
     - 95.5 mA

These figures are estimates, because the SRAM Liberty is typical only and the
SRAMs' share rests on the 3 mW taken for each.


6 Hand-off views
================

6.1 Views
---------

``make handoff`` writes the views of each revision into ``build/handoff/VARIANT``,
where VARIANT is the flow variant of the revision. The base revision is
``HANDOFF_BASE`` and B1, made by ``make b1``, is ``HANDOFF_B1`` (for example
``make handoff HANDOFF_BASE=p13e HANDOFF_B1=p13e_b1``). When the B1 variant has
no final database, the target stops before writing anything.
``HANDOFF_BASE_ONLY=1`` writes the base alone. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``gds/smg_top.gds``
     - final layout
   * - ``lef/smg_top.lef``
     - abstract with the signal pins, the met5 supply straps as ``VDD`` and
       ``VSS`` pins, and obstructions over the die on every layer except in the
       keep-out
   * - ``lib/smg_top_CORNER.lib``
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``verilog/smg_top.v``
     - netlist with scan inserted, without fill, tap and decap cells
   * - ``verilog/smg_top_power.v``
     - the same with supply pins and every cell
   * - ``spef/smg_top_CORNER.spef``
     - extracted parasitics at each corner
   * - ``sdc/smg_top_func.sdc``, ``sdc/smg_top_shift.sdc``
     - constraints of each mode as read, with the port budgets' reference
       pins written out
   * - ``sdc/source/``
     - the committed constraints of both modes
   * - ``sdc/views/smg_func_views.sdc``
     - the constraints from which the Liberty views were written
   * - ``pin_order.csv``, ``spare_map.csv``
     - pin order and spare-cell map of the revision
   * - ``views.txt``, ``logs/``
     - the list of views with the database and its SHA-256, and each
       session's log

The committed constraints place the port budgets at the mean arrival through a
helper of the sign-off installation. The written ones name the reference pins
that it chose at ss_100C_1v60, so they stand alone. The SPEF files are copied
from the sign-off run whose report lists the same database by its SHA-256, and
OpenRCX extracts them afresh where no such run is found. For run P13e they are
those of its sign-off run.

6.2 Liberty views
-----------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
that loads its own corner's cells alone. With several corners loaded, the fast
view gets the slow corner's clock-to-output, which hides hold misses at the
chip. The SRAMs have a typical view only, and it stands in every corner.

``write_timing_model`` counts the clock port's driving cell into every arc,
which the chip's own timing of its clock driver counts again. The views are
therefore written from a copy of the functional constraints without
``set_driving_cell``. ``scripts/handoff.sh`` drops that command from
``constraints/smg_func.sdc`` into ``sdc/views/smg_func_views.sdc``, and each
view session writes back the constraints as read and stops if any still sets a
driving cell. Clocks are propagated with no source latency, and the views
include the block's 5% timing derate.

The clock-to-output arcs of run P13e's views are listed below, at the smallest
load of their tables (0.5 fF), in ns. The script fails unless their medians
fall from ss to tt to ff.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - View
     - Arcs
     - Least
     - Median
     - Most
   * - ss_100C_1v60
     - 129
     - 5.696
     - 6.343
     - 7.575
   * - tt_025C_1v80
     - 129
     - 3.218
     - 3.544
     - 4.186
   * - ff_n40C_1v95
     - 129
     - 2.181
     - 2.367
     - 2.784

6.3 Spare cells
---------------

The spare-cell map lists every spare cell with its master, centre, clock net
and reset net. The map of run P13 is committed as ``runs/p13_spare_map.csv``.
The ECO of run P13e carried the map
over unchanged (``build/flow/results/sky130hd/smg/p13e/spare_map.csv``), and the
layout report of run P13e found every mapped spare in its layout. The hand-off
copies the map as ``spare_map.csv``. Run P13e holds 2,642 spare cells in
222 clusters, 2.19% of the standard-cell area.


7 Estimates
===========

The SRAM macros have a typical Liberty view only, which every corner uses with
a 10% derate. The figures below rest on it and are estimates:

* the static IR drop and the power of section 5.2
* the block's setup and hold slack on every path that starts or ends at an
  SRAM, at each corner, and the SRAM read budget of the Pamba-SMG
  Specification, section 5.4
* any arc of the Liberty views, and any crossing slack of section 1.4, whose
  path passes through an SRAM

Which of the view arcs and crossings pass through an SRAM was not traced.


8 Revision B1
=============

B1 is a metal-only respin of the routed base database. Layers through licon
are unchanged, and no cell is added, moved or resized. It uses spare cells
only, so the outline, pins, supply and scan chains stay those of the base.
``make pin-order`` with ``PIN_ORDER_VARIANT`` set to the B1 variant holds its
pins to the committed pin order. B1 contains the two changes of the Pamba-SMG
Specification, section 11.2, which are listed below with what the chip sees.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Change
     - Behaviour
     - Seen by
   * - Arbitration
     - a single-beam update is held while the band of a full update of the
       same carrier-slot is still being sent, instead of interleaving with it
     - the joint detector (Pamba-SMG Interface Specification, section 10.2)
   * - Saturation flag
     - STATUS bit 2 (GRAM_SAT) becomes a sticky flag, set by every saturated
       entry and cleared by writing one
     - software (Pamba-SMG Interface Specification, section 10.3)

The arbitration change still awaits the joint-detector team's approval. If it
is not given, B1 is built without that change and keeps the saturation flag
(Pamba-SMG Interface Specification, section 10.4). B1 has views of its own,
written by the same target from its final database, and the chip must be timed
with those for B1. ``make handoff HANDOFF_BASE=p16p`` writes them for
``p16p_b1``, which passes its sign-off run (``smg-b1``, 30 checks) and keeps
P16p's pins, pin order and outline. Its setup slack is +0.083 ns at
ss_100C_1v60 and its hold slack +0.093 ns at ff_n40C_1v95.
