===============================
Pamba-SMG Integration Notes
===============================

Pamba-SMG is a flat hard block (``smg``, top module ``smg_top``) on sky130hd,
with eight SRAM macros inside. Its core measured 3,056 x 2,181 um in the first
layout run. The outline follows the synthesized area and will be fixed at RTL
freeze. It takes channel
estimates on its west edge and beam weights and AXI4-Lite accesses on its south
edge, and sends the band of the Gram matrix to the joint detector on its east
edge. These notes give what the chip must provide around it. Ports, registers
and stream rules are in the Pamba-SMG Interface Specification, and the design,
floorplan and clocking in the Pamba-SMG Specification.


1 Clocks
========

``core_clk`` runs at 85 MHz (11.764 ns). ``axi_clk`` runs at 42.5 MHz and must
be divided from the same source as ``core_clk``, so that its rising edges arrive
in phase with every second ``core_clk`` rising edge. Every path between the two
domains is synchronous and timed by STA, and the block has no synchronizer on
them. The chip therefore defines ``axi_clk`` as a clock generated from the core
source with a division of 2, with a period of exactly 23.528 ns. Inside the block
the latency of ``axi_clk`` matches that of ``core_clk`` within 100 ps, so the
skew between the two clock pins at the block's boundary adds directly to the
crossing paths and must be held within the chip's clock budget.

The AXI4-Lite ports are timed on ``axi_clk`` with 11.8 ns of outside delay. The
chip's interconnect that drives them must run on the same divided clock, or on
its phase. In scan shift mode both clocks run at 20 MHz with the same waveform.


2 Resets
========

``core_rst_n`` and ``axi_rst_n`` are active-low, asserted asynchronously and
released through a synchronizer inside the block. They can be asserted alone or
together and released in any order. The minimum lengths are 8 ``core_clk``
cycles for ``core_rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``, and both
clocks must run during a reset. After release, the first transfer on a port of
that domain can take place at the fourth rising edge of its clock.

A core reset alone aborts the running update and any band update in flight,
which then ends without ``band_last``. The joint detector must discard such a
partial update. The configuration written over AXI4-Lite is kept. An AXI reset
alone clears the configuration and disables every carrier-slot, and the block
starts no update until software has programmed it again. The full behaviour is
given in the Pamba-SMG Interface Specification, section 7.


3 Test
======

``test_mode`` is static. It must be 0 in functional use and 1 in scan test,
where it bypasses the reset synchronizers and holds the clock gates open.
``scan_en`` selects shift. In scan test the reset pins reach the flops
without the synchronizers: the test controller changes ``core_rst_n`` or
``axi_rst_n`` only while both clocks are stopped, and gives the next clock edge
at least 25 ns (half a shift period) after the change. The block has 8 scan chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Each chain stays within one clock domain, so no lockup latch
is needed inside the block, and the chain lengths follow the flop counts of each
domain. The chip's test controller must clock each chain with its own domain's
clock pin. The scan ports carry 10 ns of outside delay in shift mode and are
not timed in functional mode. The hand-off's scan definition gives each chain's
domain and length.


4 Pins and keep-out
===================

The pins are placed on the edges listed below. The pin order is part of the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Neighbour
   * - west
     - ``chest_*``
     - channel estimator
   * - east
     - ``band_*``, south of the keep-out
     - joint detector
   * - south
     - ``bw_*``, ``s_axi_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``,
       ``axi_rst_n``, ``test_mode``
     - weight source, register bus, clock and reset
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, west of the keep-out
     - test controller

A 200 x 200 um keep-out at the block's northeast corner is left for the chip's
process monitor and its analog feed. It holds no cell, wire, pin or power strap
of the block, and the chip may route and place there freely. The block's signal
routing uses met1 to met4 only.


5 Supply
========

The block has one supply pair, VPWR and VGND, at 1.8 V. The SRAM macros' own
supply pins (``vccd1``, ``vssd1``) are joined to it inside the block. The top
grid is on met5: horizontal straps 3.1 um wide on the chip's pitch, taken as
180 um, with one VPWR and one VGND strap per pitch. If the chip's pitch differs,
the block's grid must be rebuilt before hand-off.

Met5 is the top metal, so the chip feeds the straps along met5 at their west
and east ends. The straps in the keep-out's band end at the keep-out and are fed
from the west end only. The block holds its static drop to 3% per rail, measured
from the straps' ends with each SRAM taken as 3 mW. The chip's own drop to those
ends adds to it, so the chip's IR budget must leave 3% for the block. The SRAM
figures are estimates, because the macros' Liberty is typical only.


6 Hand-off views
================

The hand-off contains the views listed below, for the base revision and for B1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - final layout
   * - LEF
     - abstract with pins, keep-out and met5 straps
   * - Liberty
     - timing model of the block at the sign-off corners
   * - netlist
     - Verilog netlist with scan inserted
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - databases
     - routed base and B1 databases with the spare-cell map
   * - ECO scripts
     - the B1 metal-only change as scripts on the base database
   * - pin order
     - pin names, edges and positions

B1 changes only the layers from mcon up. Its arbitration change awaits the joint
detector team's approval, and its STATUS bit 2 becomes the sticky
Gram-saturation flag. The Pamba-SMG Specification, section 11, describes both
changes.
