==========================
Pamba-SMG Design Review
==========================

The architecture of Pamba-SMG (its floorplan, power grid, clocking, arithmetic,
cycle budget and the ordering rules at its streams and registers) was reviewed
twice before design work, by reading and calculation against the requirements,
the SRAM views and the standard-cell Liberty. Each finding has a failing case
that can be shown. Findings R1 to R12 come from the first review of the plan,
and S1 to S6 from the second, which worked the stream, staging and register
orderings through step by step. Findings L1 to L3 come from the first layout
run (section 2). The Pamba-SMG Specification and the Pamba-SMG Interface
Specification contain every fix.


1 Findings
==========

The findings are listed below with the testbench run or check that covers
each. Testbench runs are named by their test argument and listed in the
Pamba-SMG Specification, section 12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The response and staging memories were rotated. Their met4 supply strips
       then ran parallel to the met5 straps under a met4 obstruction, so VPWR
       could not be reached. The banks' port sides were misstated, and a 60 um
       channel had to carry about 74 nets and 64 capture flops.
     - critical
     - Every macro in R0, MX, MY or R180, writer on the port 0 side and reader
       on the port 1 side. Bank column in alternating R0 and MX with channels of
       about 40 um at the ends and 85 um between banks.
     - flow: floorplan and scan check in CI (macro orientations and bank
       channels), passed on runs P5, P6 and P13. Sign-off grid check and LVS
       passed on the routed runs P13 and P13e.
   * - R2
     - ``axi_clk`` at 23.529 ns against a core period of 11.764 ns left STA no
       common period and a 0.001 ns setup window on every crossing.
     - critical
     - ``axi_clk`` is exactly 23.528 ns in every constraint and limit.
     - flow: the sign-off constraint checks (sdc, constrained, exceptions)
       passed with the 23.528 ns clock on run P6's placement and on the
       routed runs P13 and P13e. Sign-off timing of P13e met setup and hold
       in both modes at all three corners.
   * - R3
     - At full scale a lag-0 term reaches 2^31, so 31 terms (6.66e10) wrap the
       36-bit accumulator (3.44e10) and the diagonal turns negative without
       saturating.
     - critical
     - Each product is rounded by one bit ahead of the accumulator, bounding the
       sum by 31 x 2^30.
     - bench: test=stalls (full-scale estimates and weights, SAT_ENTRIES). Lane
       no-wrap proof (product and sum on smtbmc with z3, term count on abc
       pdr). Model tests.
   * - R4
     - One register copy of code k served the Gram jobs, but from code 3 on the
       jobs run behind the convolver, so later jobs multiplied against the wrong
       code. The copy reloads were missing from the port budget.
     - major
     - Each job reloads its copy from the response memory, with the port
       schedule fixed cycle by cycle. A single-beam update takes its copy from
       the convolver and balances lanes by MAC. Estimates restated at about
       3,430 and 430 cycles at 3 lanes. At the 2 lanes built, 4,542 and 608
       cycles were measured.
     - bench: test=workload (every entry against the model, FIGURE lines
       against the goals), test=stalls
   * - R5
     - Weight blocks named only a set. In slot-major traffic the next
       carrier-sector's set overwrote a set still being read, and a single-beam
       block for another carrier-slot was applied to the wrong one.
     - major
     - Weight blocks carry their carrier-slot. The ingest tracks each set's
       carrier-slot and state and holds ``bw_ready`` rather than overwrite a set
       in use. A single-beam block for another carrier-slot is refused and
       counted.
     - bench: test=weights (two carrier-sectors of one slot back to back, the
       next set sent during combining), test=beams (refusal for another
       carrier-slot)
   * - R6
     - A core reset at beat 600 of a channel block let beat 600 be written as
       beat 0, and a half-written bank could be marked complete.
     - major
     - Both input streams mark first and last beats. After a reset the ingest
       drops beats up to the next first beat and counts the lost block.
     - bench: test=core_reset (reset at beat 600, during an update and a band),
       test=resets (minimum-length resets at random moments)
   * - R7
     - An asynchronous AXI reset during the sequencer's capture cleared part of
       a table between core edges, so an update ran on a torn entry and a
       capture flop could go metastable.
     - major
     - Flops read by the other domain are cleared synchronously. The whole
       entry is captured at one core edge, and a registered AXI reset state
       blocks new updates.
     - bench: test=axi_reset (reset across the capture in both core phases and
       in each core cycle of a status read), test=config (entry replaced around
       the capture), test=resets. Four-state reset simulation.
   * - R8
     - A one-cycle core event launched at an edge aligned with ``axi_clk`` was
       gone before the next ``axi_clk`` edge, so counters and the B1 flag
       missed it. A B1 spare flop behind a closed clock gate would miss the
       clear.
     - major
     - Counters and flags stay in the core domain and are read as levels. B1
       spare flops near the sequencer and Gram rounding hang on ungated
       ``core_clk`` leaves.
     - bench: test=status (every counter and flag, events in both core
       phases). The layout report checks the spares on P13e (2.19% of the
       cell area, farthest flop 118.1 um). The B1 netlist run is not yet
       made.
   * - R9
     - The plan listed the SRAM address and mask pins' 0.04 ns slew limit as
       unmeetable, although a ``clkinv_8`` into the 6.9 fF pin gives about
       0.033 ns.
     - major
     - Each of the 172 limited pins gets its own inverter pair close to the
       pin. An exception only where a run shows the limit cannot be met. The
       pair was revised after the first layout run (L2).
     - flow: floorplan and scan check (pair present; 40 of 344 beyond 15 um
       in runs P12a and P13, listed as pending). Sign-off slew of run P13e:
       0.05 ns at ss and up to 0.047 ns at tt on the mask pins, against
       0.04 ns (pending). No SRAM pin is excepted.
   * - R10
     - Eight chains, each within one clock domain, cannot be balanced within 5%
       when the AXI domain holds about 56% of the flops.
     - major
     - The balance target is dropped. Chains are split in proportion to the flop
       counts, and the longest sets the shift time.
     - flow: floorplan and scan check in CI (chains by domain, flop shares).
       Scan shift simulation through all 8 chains of run P13e's final
       netlist (2,465 to 2,692 flops a chain, each shifted out exactly), and
       a cut chain seen to fail.
   * - R11
     - With every met5 strap as an ideal source, the analysis saw none of the
       drop along met5, although the chip feeds met5 only from the block's
       edges. Straps in the keep-out's band are fed from one end.
     - major
     - The IR sources are the west and east ends of each met5 strap, and the
       band's straps are fed from the west alone.
     - flow: sign-off IR analysis of run P13e with those sources (23 feed
       points a rail, written by ``scripts/ir_sources.py``), SRAMs at 3 mW:
       passed. Run P13's analysis had fed the straps along their length.
   * - R12
     - Band beats carried two entries and the index of the first. The changed
       entries of a single-beam update are not adjacent, so the second entry of
       a beat landed on the wrong index.
     - major
     - A beat carries an aligned pair (2m, 2m + 1) and its pair index m. A
       single-beam update sends every pair that holds a changed entry,
       completed from the staging memory.
     - bench: test=beams (codes 0, 5 and 15, band rebuilt from the beats),
       test=stalls (single-beam rewrite while the full band streams). Model
       tests of the pair sets.
   * - S1
     - Five weight sets were sent while the first channel block was still
       arriving. The fifth set overwrote the first before its full update had
       used it.
     - critical
     - A set is reserved from its first beat until a later full update starts,
       and ``bw_ready`` is low when no set is free. Both streams present
       carrier-slots in the same order.
     - bench: test=weights (five sets sent during a slow first channel block)
   * - S2
     - A single-beam block was accepted for the last full update's
       carrier-slot, but the full update of the next carrier-slot started
       before its grant. Its weights were then applied to the replaced data.
     - major
     - The block is checked again at the grant, and refused and counted if its
       carrier-slot is no longer the last full update's.
     - bench: test=beams (a single-beam block racing the next carrier-slot's
       start, BEAM_REFUSED checked)
   * - S3
     - In a slot with fewer than 16 codes, the entries of unused codes kept
       values of another carrier-slot, and a single-beam update sent them.
     - major
     - Both update kinds use the mask captured at the full update. Every entry
       that involves an unused code is written as zero and sent.
     - bench: test=beams (a 5-code slot after a 16-code slot, refusal for an
       inactive code), test=workload (fewer than 16 codes). Model tests.
   * - S4
     - A new full update wrote staging entries whose pairs had not yet been
       sent, so those pairs went out with the next carrier-slot's values.
     - critical
     - A full update writes no staging word until every earlier pair has been
       sent. The outcome of a single-beam update that interleaves with a full
       update's band is specified per entry, and a read that meets a write of
       the same word is delayed.
     - bench: test=stalls (random ``band_ready`` stalls, a single-beam rewrite
       during the full band, a 4,500-cycle stall across the next start)
   * - S5
     - An update captured an entry after software had written words 0 and 1
       only, so it ran with a new mask and old windows.
     - major
     - Words 0 to 2 go to a 96-bit holding buffer, and the write of word 3
       commits the whole entry. Software writes words 0 to 3 in order.
     - bench: test=config (holding buffer, an entry replaced before, near and
       after the capture)
   * - S6
     - A clear that lasted two core cycles, with set winning, kept an event of
       its first cycle only until its second cycle erased it.
     - major
     - The clear is applied in one core cycle only, and an event in that cycle
       wins.
     - bench: test=status (clears during events at every offset)


2 Findings of the first layout runs
===================================

The first layout run (P1: 3 lanes, stock synthesis, through placement) showed
the faults listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The stock array multipliers put the Gram product registers 9.24 ns past
       the core period after placement.
     - critical
     - Synthesis maps multipliers to Booth form with Kogge-Stone carry chains.
     - flow: timing after placement, sign-off timing
   * - L2
     - R9's ``clkinv_2`` and ``clkinv_8`` pair left the SRAM address and mask
       pins at up to 0.123 ns at ss_100C_1v60, because a ``clkinv_2`` driving
       the 20 fF ``clkinv_8`` input gives about a 0.12 ns edge at that corner.
     - major
     - The pair is now ``clkinv_4`` then ``clkinv_8``.
     - flow: floorplan and scan check (pair present), sign-off electrical
       checks
   * - L3
     - Synthesis merged the registered ``wmask`` bits of a wrapper into one
       flop, so one flop drove the inverters of four pins (1.76 ns slew).
     - major
     - Open.
     - flow: sign-off electrical checks
   * - L4
     - Scan stitching loaded the held net from an SRAM wrapper flop to its
       pin driver with the next flop of the chain, up to 300 um away. Repair
       cannot buffer a held net, so the pin driver input switched in 1.37 ns
       and the SRAM pins in up to 0.11 ns (run P4).
     - major
     - A held net feeds its scan successor through a buffer of its own beside
       the flop. The SRAM pins then switch in 0.05 ns (0.07 ns on the mask
       pins of L3), still over the macro's 0.04 ns (run P5).
     - flow: floorplan and scan check (chains through the buffers), sign-off
       electrical checks
   * - L5
     - ABC's speed script rebuilt the carry chains of the multiplier's byte
       products and partial sums as ripples of ``maj3_1`` cells wherever they
       had slack at the typical corner. At ss_100C_1v60 such a chain is 2.6
       times slower, and twelve of them left the multiplier at -1.53 ns after
       placement (run P5).
     - critical
     - The multiplier keeps its Booth rows in carry-save form, with one carry
       chain of at most 17 bits a stage, and synthesis uses the ORFS area
       script, which maps for delay without the ripples (logic-only stages of
       4.5 ns at ss).
     - flow: timing after placement (run P6), sign-off timing. Bench and a
       comparison over 50 million operand sets against the earlier multiplier.
   * - L6
     - The configuration table (72 entries of 128 bits, 9,216 flops) is read
       by two 72-way selections, the sequencer's capture and the AXI read
       port, which bring over 18,000 nets into one region. Global routing
       overflowed there in runs P5, P6 and P7 (over 99,000 after the placer's
       routability loop).
     - critical
     - The table has one 72-way read port, whose select is an ``axi_clk``
       register that AXI entry reads take for the cycle before their data
       edge, and the capture waits for it. Synthesis fell from 118,619 to
       about 99,000 cells. The table is built from nine groups of eight
       entries, each with its own read selection, and its flops are fixed in
       an array, one band of rows an entry, so that each gated entry clock
       stays in its band.
     - flow: routing probes of runs P8 to P12, global routing of run P12a.
       Bench: test=config (AXI entry reads in each core cycle around the
       capture).
