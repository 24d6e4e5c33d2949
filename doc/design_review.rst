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
       3,430 and 430 cycles at 3 lanes. The figures measured at the 2 lanes
       built are given in the Pamba-SMG Specification, section 4.5.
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

Findings C1 to C10 come from a review of the clock tree of the rebuild, made by
reading the requirements, sections 5, 10 and 10.1 of the Pamba-SMG
Specification and the flow's clock-tree hooks, and looking for failing cases
only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 0.5 ns port-register window is met only on placement estimates at
       ss_100C_1v60, where every leaf ends within 120 ps of the target. A
       probe on run P13's routed database found the extracted latency of a
       leaf 226 ps below its estimate on average, with a standard deviation of
       119 ps from leaf to leaf and outliers up to +808 ps. The corners take
       about 70 ps more, because a branch balanced with 1 ns of
       ``clkdlybuf4s50_2`` (tt/ss 0.56, ff/ss 0.37) runs 60 to 80 ps ahead at
       tt and ff of one that reaches the same time through ``clkinv_16``
       stages (0.63 and 0.43). About 310 ps, or 2.6 standard deviations, are
       left for extraction. If the 627 port registers of run P13e sit on about
       50 leaves, one of them falls outside with a probability near 40% from
       the spread alone, and every outlier on a port leaf fails.
     - critical
     - Balance the port-register leaves again after global routing on the
       global-route parasitics, and after routing on extracted parasitics in
       an ECO that extracts inside its loop, each to its clock's mean within
       150 ps at ss, tt and ff. Give the port registers of each stream leaves
       of their own, so that few leaves carry the window.
     - flow: sign-off clocks check (port-register window at every corner),
       on run P15
   * - C2
     - The 16 SRAM clock buffers join after the last leaf balance. Each
       ``clkbuf_8`` is fed from a leaf's input net up to 250 um from its
       driver, and two pins can take the same net, since the choice has no
       cost for reuse. The driver above the leaf, which the hook's note says
       takes no load, then carries 3.9 fF of pin and up to 54 fF of met3 for
       each.
       Two pins on a 60 fF ``clkbuf_16`` net bring it to about 176 fF, which
       at ss_100C_1v60 raises its delay from 0.31 to 0.44 ns and its slew from
       0.13 to 0.29 ns (0.19 ns at tt, over 150 ps). Every sibling leaf then
       arrives about 0.13 ns late. The SRAM clock itself was aimed with its
       source's arrival before the join and a 0.22 ns buffer delay where the
       Liberty gives 0.245 ns, so about 0.1 ns of its 0.25 ns lead remains.
       Neither balance nor slew repair runs after the join.
     - major
     - Join the SRAM clocks before the leaf balance, as leaves of their own
       with the lead as an offset to the target. Allow one SRAM pin for each
       source net, and run the slew repair and the leaf balance after the
       join.
     - flow: the SRAM pins join after the balance, one pin a source net, and the
       slew repair and the leaf balance run again after them (commit
       ``d240f4b``); run P15's tree step ended within 0.12 ns of the target
       after them. Sign-off clocks check on run P15.
   * - C3
     - The SRAM address and mask pins can miss hold at ff_n40C_1v95. They are
       driven through held inverters that hold repair cannot delay, so only
       the clock lead protects them. The 0.25 ns lead is set at ss on
       placement estimates and scales with the clock cells to about 0.09 ns at
       ff (``clkbuf`` ff/ss 0.36 to 0.38). The flop (``sdfxtp_1``, 0.20 ns at
       ff), the ``clkinv_4`` and ``clkinv_8`` pair (0.05 and 0.04 ns) and the
       5% early derate bring the data 0.27 ns after the launch edge, against a
       hold of -0.056 ns and 0.05 ns of uncertainty. A pin therefore fails
       once its SRAM clock comes out about 0.37 ns later than its launch flop,
       relative to the estimate. An outlier of +808 ps fails it even if only
       half of it remains at ff, and the new nets beside the macros are the
       likely outliers. Run P13 failed this way at ss (-0.43 ns on
       ``u_weight_mem1`` ``addr1``), with the macro clocked at its registers'
       mean.
     - major
     - Aim the lead at ff, 0.25 ns there, which is about 0.6 ns at ss. The
       address pins keep more than 9 ns of setup at ss, and the read data
       only gain (section 5.4). Measure the lead at ss and ff on extracted
       parasitics after routing.
     - flow: the lead was raised to 0.4 ns at ss (about 0.15 ns at ff). Sign-off
       hold at ff on the SRAM pins, run P15.
   * - C4
     - A late leaf is promoted only when its driver is a ``clkbuf`` other
       than a trunk cell, a tap or a delay cell. A leaf directly under a
       ``core_clk`` tap or an ``axi_clk`` tap, under a gate's ``GCLK``, or
       behind delay cells added by an earlier balance call (each call starts
       with no record of added cells) therefore stays late. The rounds then
       end without a change and without an error, so the 120 ps of section 10
       is not enforced. Registers driven straight by a gate or an inverter
       belong to no leaf. They stay at the branch target while the leaves go
       to the 90th percentile of leaf means, about 1.3 leaf standard
       deviations above it. A leaf left 0.38 ns late uses the whole window
       before extraction.
     - major
     - Set the target no earlier than the latest leaf that cannot be
       promoted, let a later call remove earlier delay cells, treat the
       registers of a gate without a buffer as a leaf, and stop the flow when
       a leaf ends more than 120 ps from the target.
     - flow: run P15's tree step brought its latest leaf from 1.63 ns to
       0.12 ns after the target by promotion, once the walk found the leaves
       behind delay cells. A leaf that cannot be promoted is still not
       reported.
   * - C5
     - The flow never measures the clock-pin slew at tt_025C_1v80, which is
       the sign-off corner for it, because it loads only the slow and fast
       corners. The slew repair holds nets to 200 ps at ss on placement
       estimates. A ``clkbuf_16`` reaches 200 ps at ss at about 114 fF and
       150 ps at tt at 133 fF, so a net at the repair limit fails at sign-off
       once its extracted load is 17% above the estimate. The max rules give
       0.252 fF/um and the flow's final report 0.296 fF/um against the
       0.215 fF/um estimate (section 10.1), and run P13's leaf-to-leaf
       latency error shows that single nets come out well above their
       estimate.
     - major
     - Add the typical corner to the flow and hold every clock pin to 135 ps
       at tt, measured again after global routing on the global-route
       parasitics. Otherwise the ss limit must come down to about 175 ps
       (95 fF on a ``clkbuf_16``), which leaves 40% for extraction.
     - flow: sign-off clocks check (clock-pin slew at tt), on run P15
   * - C6
     - Hold is repaired after the tree on placement estimates with a
       0.15 ns margin. The launch and capture leaves of a path move apart by
       about 168 ps (one standard deviation, two leaves of 119 ps) at
       extraction, so about one path in five left at the margin between two
       leaves fails at sign-off where the errors of the two leaves are
       independent, and an outlier leaf fails every path near the margin that
       it captures.
     - major
     - Repair hold again after global routing on the global-route parasitics
       and after routing on extracted parasitics, or raise the margin for
       paths between leaves to the spread that a probe of the new tree
       measures.
     - flow: sign-off timing (hold at ss and ff), on run P15
   * - C7
     - Step 1 of section 10 matches the two clocks' means within 100 ps at ss
       on placement estimates, before the branch and leaf balance. That
       balance then leaves each leaf up to 120 ps either side of a shared
       target and does not measure the gap again, so the 100 ps is not held
       even on estimates. On sign-off parasitics run P13e measured 213 ps
       where its estimate had 87 ps. At ff the means part again, since the
       ``axi_clk`` path has an ``sdlclkp_4`` (ff/ss 0.31) and delay cells
       (0.37) where ``core_clk`` has ``clkinv_16`` stages (0.43). That is
       about 60 ps for each ns of delay cell and 40 ps for the gate. Run P13
       had ``axi_clk`` 87 ps late at ss and 127 ps early at ff, so every
       transfer from ``axi_clk`` to ``core_clk``, such as the registered copy
       of the AXI reset state, needs about 0.2 ns more hold at ff than at ss.
     - major
     - Measure and match the means after the leaf balance, at ss and ff, on
       global-route parasitics, with the ``axi_clk`` delay taken into the
       leaf target rather than a trunk step. Repair hold on the crossings at
       ff.
     - flow: project clock check (``axi_clk`` mean within 100 ps at ss on
       sign-off parasitics), sign-off timing (hold at ff), on run P15
   * - C8
     - After the last leaf balance the tree is still changed by the SRAM join
       (C2), by the legalization after the last round, by detailed placement
       making room for the cells that ``repair_design`` and ``repair_timing``
       insert, and by the repairs and any antenna diodes after global
       routing. Nothing measures the tree again, and the tree
       report of the clock step prints the spread without failing. The
       legalizer moves a cell placed on others by up to 200 um, and a
       ``clkdlybuf4s50_2`` moved 200 um from its leaf drives about 50 fF
       instead of 8 fF. That adds over 0.2 ns (0.94 to over 1.13 ns at ss)
       and a slew over 0.35 ns at ss and 0.22 ns at tt. The slew repair never
       sees such a net, because it acts only on ``clkbuf``, ``clkinv`` and
       gate drivers, and it would size a ``clkbuf_2`` used as delay up to
       ``clkbuf_16``, which removes most of its delay.
     - major
     - Place delay cells on free sites beside their loads and fix every clock
       cell after the last balance, so that later placement steps cannot move
       them. Run the slew repair and the leaf balance once more after the
       timing repair and after global routing, and stop the flow when a
       register leaves the window or a clock pin exceeds its slew at any
       corner.
     - flow: every tree cell is held (dont_touch) after the last balance, so
       that no later repair resizes it, and the slew repair keeps delay
       cells at their size. Moves by later legalization are not measured
       again in the flow. Sign-off clocks check on run P15.
   * - C9
     - Section 7.1 says that ``test_mode`` holds the clock gates open in shift
       mode. The RTL drives the test enable of every ``sdlclkp_4`` from
       ``scan_en``, and ``test_mode`` does not reach the gates, so in a
       capture cycle (``test_mode`` 1, ``scan_en`` 0) the table entries are
       clocked only where their functional enable is set. Both constraint
       sets fix ``scan_en`` as a constant, so its change between shift and
       capture at the gate latches, which must settle in the low phase before
       the next edge, is timed in neither mode.
     - minor
     - Correct section 7.1 to name ``scan_en``. Time ``scan_en`` to the gates
       and the scan flops in the shift constraints, with ``scan_en`` free and
       an input delay as in the flow's constraints, and a written reason.
     - open: section 7.1 now names ``scan_en``. The change of ``scan_en`` at
       the gate latches is still not timed in either mode.
   * - C10
     - Step 1 of section 10 places the delay cells between the ``axi_clk``
       input buffer and its trunk. The hook puts them between the port and
       the input buffer, and on whichever clock is early, so a ``core_clk``
       that comes out early gets them too. The cells then take the outside
       driver's edge, and they stack 5 um west of the input buffer with no
       legalization inside the loop that measures them.
     - minor
     - Put the cells behind the input buffer, as the text says, and legalize
       before each measure, or correct the text.
     - flow: section 10 now describes the cells as the hook places them,
       between the earlier clock's port and its input buffer. They are
       legalized once after the loop, not inside it.
   * - C11
     - The step finds the port registers by walking from the ports through
       combinational cells, but its flop test matches every master that
       begins with ``dl``, so a ``dlygate4sd3_1`` hold buffer ends the walk.
       Run P15 has 90 of them directly on input ports (``hold11860`` on
       ``chest_data[1]``, others on ``chest_slot`` and ``s_axi_*``). On its
       netlist the walk finds 497 of the 624 ``core_clk`` port registers
       that sign-off counts, and about 2,190 of the 2,837 for ``axi_clk``.
       The others (71 in the channel-estimate ingest, 50 in the weight
       ingest and 6 in the band unit) are never measured or moved.
     - major
     - Recognize registers from the Liberty or from STA's register list,
       walk through buffers and delay cells, and report the count, which
       must equal sign-off's 624 and 2,837.
     - flow: the flop test now takes only flops and latches (``df``, ``sdf``,
       ``dlx``, ``dlr``), so the walk passes delay cells and clock gates, and
       the step reports the port registers it found by clock. Sign-off
       clocks check on the ECO's layout.
   * - C12
     - Section 10.2 says that a move to an extracted leaf leaves no net whose
       delay must be guessed, but no moved pin is timed on extracted wire.
       OpenSTA adds no wire for a pin connected after the parasitics are
       read and keeps the moved pin's wire in its old net, and the 16 split
       nets have no parasitics at all (the ECO log of run P15e warns
       ``EST-0027``, wire-load models). The ECO's setup and hold repair (57
       hold buffers, many on scan ``SCD`` pins) runs on that view. A moved
       register now launches 0.45 to 0.6 ns at ss, and about 0.15 to 0.2 ns
       at ff (P15's ff/ss ratio of the worst offset, 0.239/0.709), ahead of
       the registers it left on the late leaf, such as a scan neighbour. A
       direct ``Q`` to ``SCD`` path between them then needs a hold buffer
       sized without the new wire and load of C13. Nothing measures arrival
       or slew after a move or a split, and the log gives only the expected
       figure.
     - major
     - Route and extract the changed clock nets inside the ECO, or at least
       estimate them from a global route, then measure every port register
       and clock pin again at ss, tt and ff and stop when one is outside
       0.5 ns or over 150 ps at tt. Repair timing only after that.
     - open: the moved pins and split nets are still timed without extracted
       wire inside the ECO. The sign-off run on the ECO's layout measures the
       window, the clock-pin slew and hold at every corner.
   * - C13
     - The prediction is the leaf's mean arrival plus 0.5 ps for each um to
       the moved pin, and the slew test uses the leaf's slew before any move,
       so the load that the new pins add to the leaf driver is counted
       nowhere. In run P15e ``clknet_leaf_40_core_clk_tap15_out`` took three
       band registers 84 to 99 um away, and leaf 28 three at 91 to 97 um.
       That is about 280 um of new wire on a ``clkbuf_16`` net of 12 pins and
       about 110 um (leaf 28 has 11 pins and 80 um), so its load rises from
       about 49 to 124 fF at 0.252 fF/um. By the Liberty tables the driver's
       slew goes from about 0.11 to 0.21 ns at ss and to about 141 ps at tt,
       and the 12 registers already on the leaf arrive about 80 ps later. At
       the 300 um radius three pins can add about 230 fF.
     - major
     - Add each new pin and its wire (distance times 0.25 fF/um) to the
       leaf's load, predict the leaf's delay and slew from it, and refuse a
       move that takes the leaf over 0.18 ns at ss or adds more than about
       20% to its load.
     - flow: a leaf now takes at most two new pins and 120 um of new wire, and
       only when its pins are below 0.15 ns at ss; the search radius is
       200 um. The load is still estimated, not extracted.
   * - C14
     - Step 2 relieved ``g_scramble[8]`` and ``g_scramble[11]`` (0.207 and
       0.204 ns at ss) by moving the two registers farthest from the driver
       to the gate's other leaf, the only other leaf of that branch. By run
       P15's placement these are ``scramble_table[140]`` and ``[143]``, and
       ``[176]`` and ``[179]``, 162 to 218 um from the nearest register of
       the receiving leaf and 263 to 302 um from its driver. The receiving
       leaf's wire grows from about 390 to 650 um and from 440 to 660 um
       (55 to 66 fF on about 110 fF). At 1.4 ps/fF for ``clkbuf_16`` that
       takes it from under 0.18 ns to about 0.26 ns at ss, near 175 ps at
       tt, while the slow leaf loses only 16% of its wire.
     - major
     - Move a register only to a leaf whose nearest pin is closer to it than
       its own driver, count the added load as in C13, and otherwise split
       the leaf.
     - flow: step 2 no longer moves registers; a slow leaf is sized or split.
   * - C15
     - Section 10.2 places the second driver beside the first. The step puts
       it on the first driver's own site and leaves it to the ECO's
       legalization, in which every other cell is locked. In run P15e that
       legalization moved a cell 165.1 um, and the clones' final places are
       not reported. One of the 16 split leaves,
       ``clknet_1_1__leaf_u_regs/g_scramble[6]``, is fed by the delay cell
       ``clock_delay943`` (``clkbuf_2``). With the clone beside the driver
       its load doubles from about 9.5 to 19 fF, which adds about 60 ps at ss
       to its 8 registers. With the clone moved 50 um the net reaches about
       30 fF, or about 167 ps at tt on both ``clkbuf_16`` inputs.
     - major
     - Place the clone on a free site next to the driver before legalization
       and lock it, refuse a split whose input net is driven by a cell weaker
       than ``clkbuf_16``, and measure the input net after the split.
     - flow: the clone is placed one cell width beside the driver, and a leaf
       whose input comes from a cell weaker than ``clkbuf_8`` is not split.
       The clone is still legalized with the other new cells.
   * - C16
     - Every net whose pins change is ripped up whole and routed again. The
       ECO's incremental global route in run P15e then dropped the
       non-default rule of 11 clock nets that kept it in run P15's own global
       route. Among them are ``core_clk_tap9_out``, the tap above leaves 79,
       80, 88 and 89 and about 660 registers, and
       ``clknet_0_axi_clk_gate_tap_out``, which feeds the register file's
       gates. The step changed no pin of either net, yet their coupling, and
       so the arrival of every register below them, change after the step
       made its predictions.
     - major
     - Keep the clock rule in the ECO's route and stop when ``GRT-0273``
       names a clock net, then measure the port-register window and the
       clock-pin slew after routing.
     - flow: the global route now takes the tree's non-default rules off
       every clock net before routing (run P16), since one of them stopped
       the repair's incremental route (GRT-0183), and the ECO routes the
       changed nets on box guides without a global route, so no rule is
       dropped after the tree is timed. Only the nets whose pins change lose
       their wiring. Sign-off clocks check on the ECO's layout.
   * - C17
     - The text and the code differ in three places. Step 1 asks for a leaf
       whose registers arrive within 0.30 ns of the mean, but the code tests
       the leaf's mean, so a leaf with registers beyond 0.30 ns qualifies.
       The code adds 0.5 ps for each um to the predicted arrival, on top of
       the 1 ps for each 2 um of cost that the text gives. In step 2 a leaf
       that gives up even one register is neither split nor measured again,
       so ``g_scramble[8]`` and ``g_scramble[11]`` are left at an unknown
       slew after losing two of their eight registers.
     - minor
     - Test every register of the leaf, state the wire term in section 10.2,
       and measure a leaf again after its moves, splitting it if it is still
       over.
     - flow: section 10.2 now states the leaf's mean arrival, the wire term
       and the limits as the code has them; step 2 no longer moves
       registers.
   * - C18
     - Step 2 sizes a leaf driver below size 16 up with ``swapMaster``, but
       the tree step holds every tree driver (dont_touch), and the installed
       OpenROAD stops with "Attempt to change master of dont_touch
       instance". The ECO therefore ends at the first such leaf. Run P15e did
       not reach this branch, because all 2,325 leaf drivers of run P15 are
       ``clkbuf_16``.
     - minor
     - Release the hold for the swap and set it again, or drop the sizing
       branch and split instead.
     - flow: the hold is released for the swap and set again.
   * - C19
     - Step 0 of section 10.2 does not look at the cell that drives the input
       net of the delay cell it takes out. Seven of the ten ``clkbuf_16``
       delay cells of run P16 are fed by another delay cell. One of them is
       ``clock_delay164`` above ``core_clk_tap6`` (660 registers), fed by
       ``clock_delay165``, a ``clkdlybuf4s15_1``. It drives the tap and
       ``clock_split371`` over 187 um of wire (39.8 fF extracted at ss). If
       it were taken out, the ``clkdlybuf4s15_1`` would drive about 55 fF
       instead of about 9 fF. By the ss_100C_1v60 tables its delay then rises
       from about 0.40 to 0.87 ns and its edge from 0.16 to 0.83 ns, against
       about 0.31 ns for the removed cell, and the tap's ``clkbuf_16`` takes
       about 0.24 ns more with that edge. The branch would arrive about 0.4 ns
       later instead of 0.3 ns earlier, with a 0.8 ns edge on the tap inputs.
       The ECO would see little of it, since the moved pins carry no wire
       (C21).
     - major
     - Take out only a cell whose input net is driven by a ``clkbuf_16`` or
       ``clkinv_16`` of the tree, as step 2 already refuses a leaf fed by a
       weak cell, or take out the whole chain of delay cells above the
       branch. Predict the upstream driver's delay and slew at the new load
       before the cell is taken out.
     - flow: step 0 now takes out a cell only where a ``clkbuf_8``,
       ``clkbuf_16``, ``clkinv_8`` or ``clkinv_16`` drives its input net (run
       P16h on). P16's cell is fed by a ``clkinv_16`` and stays eligible.
   * - C20
     - Step 0 judges only the port-register window, but the branch below
       ``clock_delay167`` also holds the sequencer's entry capture registers
       (``u_sequencer/entry_q``), the capture end of the path from the AXI
       tables (section 5.3), which was the worst setup path of run P16 at
       -1.86 ns. Before the timing repair, P16g's edit-only trial had setup
       at -1.578 ns with a TNS of -13.714 ns on 27 endpoints, where P16f,
       the same ECO without step 0, had -1.014 ns and -4.520 ns on 14. The
       repair then ended at +0.038 ns, under its 0.05 ns margin, and warned
       that it could not repair every violation (RSZ-0062). P16f ended at
       +0.074 ns without the warning. The paths into the counter
       registers ``u_status/counters[96]`` to ``[102]`` came within 0.13 ns
       of failing.
     - major
     - Before a cell is taken out, subtract its delay from the worst setup
       slack into the branch at ss and from the worst hold slack out of it
       at ff, and keep the cell when either falls below the repair margin.
       Otherwise take out a cell lower in the tree whose branch holds the
       late port registers but not the entry registers.
     - flow: step 0 now moves only the loads of the cell whose branches hold
       a late port register, and keeps the cell for the rest (commit
       ``e1626cc``). On P16's tree the entry registers then keep the delay
       below ``clock_split370`` (114 of 128); 14 sit below
       ``clock_split422`` with 67 counters and move with them. The setup
       cost is not yet judged against the margin before a move. On run
       P16k's sign-off the port-register window and setup are both met
       (+0.058 ns at ss, worst at ``u_sequencer/entry_q[88]``).
   * - C21
     - Section 10.2 says that the branch gains somewhat less than the cell's
       delay and that the repair sees every register's new arrival. The
       moved pins are not in the input net's extracted network, so they get
       no wire, as in C12. The cell's output net (841 um, 185 fF at ss) is
       deleted, and the 241 um of the input net (55 fF) stay in the timing as
       a stub that ends at the removed cell. The ECO therefore timed the
       capture clock of ``u_sequencer/entry_q[88]`` 0.57 ns earlier
       (required time 15.87 ns in P16f, 15.30 ns in the P16g trial), which
       is 0.14 ns more than the cell's 0.435 ns. The setup repair worked on
       that view and used 47 resized cells, 6 clones and 3 buffers, where
       P16f used 22 and 1. The prediction also takes the cell's late
       (derated) delay against mid-point arrivals, and it ignores the move of
       the mean itself, about 0.03 ns with 660 of 10,561 ``core_clk``
       registers. The predicted span of -0.327 to +0.272 ns and the
       worst port register of 0.345 ns that step 1 then measured both rest on
       a net without wire.
     - major
     - Time the changed net from its incremental global route before step 1
       and the repair, take the shift from mid-point arrivals, and include
       the move of the mean. Report the branch's measured span after the
       step, and stop when it differs from the prediction by more than
       50 ps.
     - flow: the ECO now runs in rounds (Specification, section 10.3, commit
       ``56c2035``). Each round after the first repairs the previous round's
       layout on its own extraction, so a changed net is timed with its wire
       one round later. Within a round the changed nets are still estimated,
       and the span is not checked against the prediction. P16j's first
       round predicted +0.059 ns and measured -5.51 ns routed; the second
       round (P16k) predicted +0.065 ns and sign-off measured +0.058 ns.
   * - C22
     - The ECO's global route ends with congestion (GRT-0115), and the
       changed clock nets get long detours that no step measures. In P16g the
       net left by step 0, ``core_clk_tap9_even_out``, has its driver and
       four loads within a half-perimeter of 415 um, but its 73 guides span
       x 2,360 to 2,926 um and y 462 to 800 um, about 1.7 mm. The branch to
       ``clock_split422``, 220 um from the driver, runs east to x = 2,926 um
       and back along y = 800 um. At 0.252 fF/um that is about 430 fF on a
       ``clkinv_16``, which section 10.1 holds to 300 um a stage. Its delay
       goes from about 0.14 ns at the load the ECO timed to about 0.4 ns,
       with an edge of about 0.45 ns at ss, so tap9 gives back most of the
       0.435 ns that step 0 took out. Step 2's nets fare the same.
       ``eco_clock_split13_clk`` has four registers within 110 um by 95 um,
       but its guides span x 2,360 to 2,988 um and y 317 to 835 um (about
       2.6 mm, and 2.2 mm in P16f). About 650 fF on its ``clkbuf_16`` gives
       an edge near 1 ns at ss, far over the limit that step 2 exists to
       meet.
     - major
     - Route the changed clock nets first, with the tree's rule, on box
       guides near their pins, or stop the ECO when a changed clock net's
       guides are longer than about twice its half-perimeter. Measure the
       changed clock nets and their registers on the routed nets before the
       database is handed on.
     - flow: changed clock nets now get their pins' box, 5 um larger, as
       guides instead of the congested incremental route's (run P16h on).
   * - C23
     - The full ECO with step 0 (run P16g) stopped in the detailed router
       right after reading 1,001,849 guides, on an out-of-range vector index
       in ``GuideProcessor::genGuides`` (signal 6), the same stop as P15's
       ECO. P16f passed that point with the same four nets on box guides and
       routed. The guide check passed the other 560 of P16g's 564 changed
       nets, so it did not catch the cause. Fifty-seven changed nets exist
       only in P16g, among them ``core_clk_tap9_even_out`` and the nets of
       its larger setup repair, and 114 more were given other guides than in
       P16f. No routed database of the ECO with step 0 exists, and step 0
       has no switch of its own, since turning off the clock-pin step also
       turns off steps 1 and 2.
     - critical
     - Find the net by routing halves of those nets on P16g's stored
       guides database with a single-threaded router probe, and make the
       guide check test what the router does with it. Give step 0 a switch
       of its own.
     - flow: the cause was a ``probec_p_8`` that the ECO's repairs had
       placed (the ECO did not bar the platform's DONT_USE_CELLS), a probe
       cell whose output lies on met5, above the top routing layer. Halving
       the changed nets on P16g's stored guides found it, and P15e's
       crashed database holds one too. The ECO now bars those cells and
       stops on any that it finds (``eco_checks.tcl``, seen to fail on
       P16g's edit). Step 0 still has no switch of its own.
   * - C24
     - The ECO's antenna round fails. In P16f the detailed route reached 0
       violations after eight passes (1,231 s), 22 nets broke the antenna
       rule, and the repair inserted 72 diodes and routed their nets again
       with the session's global router. The second detailed route then
       refused the guides as congested (DRT-0352), since the global route
       had run with congestion allowed, and the ECO ended with an error. The
       database is written only at the end, so the clean route was lost, and
       the congestion report that the global route names was written in
       neither run. The guide check's notes record P16f as converged.
     - critical
     - Write the database after the first detailed route. Repair antennas
       after the incremental global route and before the detailed route, so
       that the router reads one set of guides, or leave the last antennas
       to the sign-off count and end the ECO with its routed database.
     - flow: the ECO writes its database after the first detailed route,
       and the guides that the antenna repair's route marks congested are
       written again unmarked before the next detailed route (run P16h on).
   * - C25
     - The guide check joins a pin to every guide that touches its box on any
       layer, and two guides on the same or adjacent levels when their boxes
       merely touch, though a via needs overlap and the notes speak of
       overlap. A pin on ``li1`` is then counted as covered by a ``met3``
       guide that passes over it, and it bridges a ``li1`` and ``met1`` group
       with a ``met3`` and ``met4`` group that never meet. In P16f and P16g
       the pin ``u_engine.u_convolver/_12491_/A2`` of net ``_05733_`` lies in
       the gcell from x 2,449.5 to 2,456.4 um, which holds only ``met3`` and
       ``met4`` guides, while the net's ``li1`` to ``met2`` guides lie in the
       gcell to the west. The check counts the net as whole, while the
       router finds no guide on the pin's layer and must patch one.
     - minor
     - Join a pin only to guides on its own layer and the one above (``li1``
       and ``met1`` for cells, the pin layers of macros and ports), and join
       guides only where their boxes overlap, as the router's own pin test
       does.
     - open: P16f routed with this net, so the case has not yet stopped a
       run.
   * - C26
     - The clock-pin step's opening notes still say that no clock cell is
       removed and that otherwise only register clock pins change nets, but
       step 0 removes a cell and moves the inputs of three tap buffers and an
       antenna diode. Step 0's notes give the branch on P16 as +0.11 to
       +0.74 ns, where the trial's log and section 10.2 give +0.107 to
       +0.706 ns.
     - minor
     - Correct the notes.
     - flow: the notes are corrected.
   * - C27
     - A round after the first could end early with antenna violations in
       place. Rounds before the last skip the antenna repair and write their
       database with those misses. When the next round then started with
       setup and hold met and no slew, capacitance or fanout violator, it
       wrote the result without ``check_antennas``, and sign-off's antenna
       check would fail on the earlier round's misses (P16f's reroute alone
       left 22 nets over the ratio, C24).
     - major
     - Check antennas in the early exit and repair them there.
     - flow: the early exit runs a global route, the antenna passes and
       the detailed router again when any net is over the ratio. The early
       exit was tried on a small block's clean third round, which had no
       antenna miss, so the passes there have not run.
   * - C28
     - No round after the first measured the clock. Steps 0 to 2 ran only in
       the first round, on moved pins and a changed input net without wire
       (C21). Step 0 on P16 puts the inputs of ``core_clk_tap9`` and
       ``clock_split422`` on the input net of ``clock_delay167``
       (``clkinv_16``, 241 um, 55 fF), whose pins lie within a 415 um half
       perimeter (C22), about 100 fF more at 0.252 fF/um. From the stage
       figures of section 10.1 that adds roughly 0.1 to 0.2 ns (an estimate)
       to all three branches, and the top of step 0's predicted span,
       +0.272 ns, lands near the 0.40 ns window that no later round checked.
     - major
     - Measure the port-register window and the clock-pin slew in every
       round on its own extraction, and count a register or pin outside
       them in the early-exit test.
     - flow: steps 1 and 2 run in every round on its own extraction, step 0
       in the first only, and a round ends the ECO early only when they
       change nothing. The window after the last round's routing is
       measured by sign-off alone.
   * - C29
     - Step 0 never took out a cell whose output net also holds an antenna
       diode. The diode has no late port register below it, so it was not
       among the moving loads, and the cell stayed to drive the diode and
       its own stub, its input pin still loading the input net. C26 records
       such a diode on P16's ``clock_delay167`` output net.
     - minor
     - Count only loads that reach a clock or register pin, and move the
       diodes with the last load.
     - flow: diodes are left out of the count and follow when every clock
       load moves.
   * - C30
     - ``make eco`` with ``ECO_ROUND_START`` above 1 read the base's
       sign-off parasitics for another variant's routed database, and an
       input database in the variant's own results was deleted before it
       was read.
     - minor
     - Require ``ECO_INPUT_ODB`` outside the variant's results and extract
       it.
     - flow: the target stops on a missing or misplaced input and always
       extracts.
   * - C31
     - Nothing times the last round's antenna diodes or the detailed
       routes after them. A ``diode_2`` pin is 0.98 fF at ss_100C_1v60, and
       P16f's 72 diodes on 22 nets were about 3.3 fF a net, about 5 ps on a
       ``clkbuf_16`` leaf, but the diodes go onto the longest nets, which are
       already at the repair's limit. Sign-off has listed diode pins among
       the slew misses (P16: ``ANTENNA_6743/DIODE`` 3.458 ns at ss).
     - minor
     - After the last round, extract and report the electrical checks,
       setup, hold and the antenna count, or run a final round that only
       measures and repairs.
     - open: the sign-off run of the last round's layout measures them.
   * - C32
     - From the second round on, the edits ahead of the timing repair were
       made with no parasitics source, although the notes say that the
       changed nets are timed by their Steiner trees. A small block's second
       round printed ``EST-0027 no estimated parasitics. Using wire load
       models`` at ``repair_design``, so a net made there, such as the
       buffered half of a detoured net, was sized on the library's wire-load
       model, C12's mechanism in the rounds that were meant to end it.
     - minor
     - Set the source to placement before the round's first repair.
     - flow: from the second round on the source is placement before
       ``repair_design``, and the small block's second round no longer
       prints EST-0027. The detour and SRAM output buffers, made before it,
       keep no parasitics until a repair touches their nets or the next
       round extracts them. The first round keeps the wire-load fallback of
       runs P16h and P16i.
   * - C33
     - A later round's full global route ends congested and can send a
       changed net over an SRAM. In run P16k ``u_engine.u_combiner/net9199``,
       a two-pin net whose pins lie north and south of ``u_chan_bank1``, was
       routed again whole after the first round's short and again crossed
       the macro on met2; the detailed router kept the short through its 64
       passes and the two antenna passes. No check of the ECO looks at
       guides over a macro's obstructions.
     - major
     - Before detailed routing, find changed nets whose guides lie over a
       macro on a layer that the macro obstructs, and give them guides
       round it or on the layers above it; stop when one is left.
     - fixed: the ECO's global routes negotiate 30 iterations, as the
       flow's, and a round stops (FLW-0968) on a changed net with a guide
       that a macro obstruction covers across its width; the check found
       none of P16's 112,446 nets and ``net9199`` on P16k. Run P16l's third
       round routed ``net9199`` round the macro with no violation.
   * - C34
     - The SRAM input driver move of the later rounds sends a held driver
       to the front of its pin and leaves its site to the legalizer, which
       beside full rows gives it whatever site another moved cell left. On
       run P16l ``u_stage_mem`` addr1[5]'s driver took the site that
       addr1[4]'s had left, 16 um further from its first inverter, and the
       pin went from 0.04003 to 0.04215 ns.
     - major
     - Move a driver only to a free site that shortens both of its wires,
       moving its first inverter with it, or fix the pairs at their pins in
       the floorplan.
     - fixed in the ECO: the move is off by default, and a later round
       places the pair instead (``ECO_SRAM_PLACE_SLEW``), the clkinv_16 on
       the nearest legal site in front of its pin and the inv_16 beside it,
       both held through the legalization, which moves the free cells on
       their sites (run P16p: ``addr1[3]`` 0.04125 to 0.03634 ns). The base
       flow's drivers stay open (project row floorplan_pin_drivers).
   * - C35
     - The SRAM driver exchange of the later rounds sets a cell's location
       before its orientation. A flip then moves the cell by its height, so
       a trial exchange and its undoing leave both cells a row off, the
       legalizer moves them, and the predictions are made for the wrong
       sites. On run P16n ``u_chan_bank3`` addr0[0]'s driver ended four
       rows from where it was and its pin rose to 0.04034 ns.
     - major
     - Set the orientation first, and check that a trial and its undoing
       leave both cells in place.
     - fixed: the orientation is set first; a trial and its undoing on
       P16m's database left both cells where they were.
   * - C36
     - The SRAM driver pair step of run P16p marks the free cells on the
       pair's sites and leaves them to the round's legalization, which runs
       after the repairs and bounds no move. On P16p two band FIFO flops
       moved 43.5 and 36.9 um after the last timing repair. Run over every
       held pin of P16p, 50 of 169 chosen sites would displace free cells,
       23 of them wrapper ``sdfxtp_4`` flops, three the pin's own.
     - major
     - Legalize the displaced cells at once, before the repairs, with every
       other cell locked, and treat the pairs' wrapper flops as held.
     - fixed after P16p: the step legalizes before the repairs, the wrapper
       flops are held, and the pair stays locked through the round's own
       legalization; each displaced cell's move is reported. No bound on
       the move is set. P16p's two flops keep 0.21 ns of hold slack or more
       and its sign-off passed.
   * - C37
     - The site cost measured the distance from the point in front of the
       pin to the cell's whole span, so every site within a cell's width
       cost nothing in x and the tie went to the westmost one, and the step
       never compared the new sites with the present ones. Run over every
       held pin of P16p, the chosen site would lengthen the pin wire of 31
       pins (``u_weight_mem0`` ``addr0[0]``: 10.2 to 15.7 um).
     - major
     - Cost the cells' centres, and move a pair only when it gets shorter.
     - fixed after P16p: centre distances, and a pair moves only when the
       sum of its two centre distances falls by 1 um or more.
   * - C38
     - The round's early end counted every held pin over 0.0395 ns, also
       pins that the step can't serve. On P16p ``u_chan_bank3``
       ``addr0[1]`` (0.03981 ns) has no legal site within 8 um, so no later
       round could end early, although sign-off passes.
     - major
     - Count only the pins whose pair the step would shorten.
     - fixed after P16p: the count runs the step without moving, and the
       specification's list of the early end's conditions names it.
   * - C39
     - The ``axi_clk`` root exchange acts whenever a gap exceeds 100 ps and
       never undoes itself, so an early ``axi_clk`` (gap under -100 ps) or a
       gap over the limit at ff alone would be made worse.
     - minor
     - Keep the exchange only when it narrows the widest gap.
     - fixed after P16p: the exchange is measured and undone (FLW-0983)
       unless the widest gap over the corners narrows.
   * - C40
     - The root cell's figures differed between the script (27 ps, 12 ps,
       9 fF) and the specification (46 ps, 4.5 ps), and the weaker cell's
       edge at ``axi_clk_trunk_input`` rises from 119 to 154 ps at ss, over
       the 150 ps of the trunk stages.
     - minor
     - Give the arcs and the move of the mean apart, and state the edge.
     - documents fixed; the 154 ps edge at ss stays (sign-off's clock-pin
       limit applies at tt, where the clocks check passes on P16p).
   * - C41
     - An empty ``ECO_AXI_ROOT`` stopped a round with a Tcl error, a
       ``ECO_SRAM_PLACE_SLEW`` of 0.0 turned the step on at a limit of 0,
       the displacement report would stop on a cell that a repair removed,
       and the script header and section 3.4 described the old steps.
     - minor
     - Parse both variables, skip removed cells, correct the texts.
     - fixed after P16p: a value that is not a slew stops the round at once
       (FLW-0976, seen with ``ECO_SRAM_PLACE_SLEW=0.04ns``).

Findings C11 onwards come from a review of section 10.2 of the Pamba-SMG
Specification and of the routed ECO's clock-pin step, made by reading the
specification, the ECO's scripts, the sign-off arrival measure and the log of
the step's first use on run P15, and looking for failing cases only. Findings
C19 onwards come from a review of step 0 of section 10.2 and of the ECO's guide
check, made by reading the specification, the ECO's scripts and the logs of
runs P16f and P16g and of P16g's edit-only trial, with the guides of both runs
read from their stored databases. Findings C27 onwards come from a review of
the partial step 0 and of the ECO's rounds, made by reading the specification,
the scripts and the logs of the rounds' trials on a small block, and the
delay cells of P16's tree database, looking for failing cases only. Row C33
comes from run P16k's routing report, row C34 from run P16l's fourth-round
extraction, row C35 from P16n's layout read against P16m's. Findings C36 to
C41 come from a review of the SRAM driver pair step and the ``axi_clk`` root
exchange, made by reading the requirements, sections 3.4, 10 and 10.3 of the
Pamba-SMG Specification, the scripts and run P16p's round log, and by
running the step's site choice in memory on P16n's and P16p's databases,
looking for failing cases only.


3 Findings on lost channel blocks
=================================

The rule for weight sets left READY by a lost channel block (Pamba-SMG
Interface Specification, section 5.1) was reviewed after its first form, by
reading the requirements, sections 4, 5.1, 8 and 9 and the RTL, and by
directed simulation of the channel ingest, weight ingest and sequencer with a
stub engine and of ``smg_top``, looking for failing cases only. The findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two or three lost channel blocks in a row still stopped ``bw_ready``
       for good. The skipped slot was forgotten when another stale set
       opened, and with every set READY or ACTIVE the late set could not
       open at all.
     - critical
     - The skipped slot is kept until its late set opens, a full update
       starts or a disabled skip. The late set's waiting first beat frees the
       READY sets when none is FREE. A second skip after a lost channel block
       waits until the weight stream presents its next full set.
     - bench: test=lost_block, parts 4, 5 and 7
   * - D2
     - With two carrier-slots in rotation, a lost weight set was taken for a
       late one when the next round's set of the skipped slot opened, and
       every later update paired with the next round's weights.
     - major
     - Integration rule: a carrier-slot comes again on either stream only
       after at least four others (Interface Specification, section 9).
     - not simulated on the project's bench, since the rotation breaks the
       rule
   * - D3
     - The hold of a second skip also delayed the third rule's own case: with
       two weight sets lost in a row and the weight stream pausing, the
       second side waited for the next set, and a whole side's update with
       it.
     - major
     - The second skip is held only after a lost channel block or a core
       reset, until the next full update starts. Integration rule: after
       such a loss the weight stream presents its next full set without
       waiting for a band or for the channel stream.
     - bench: test=lost_block, part 6
   * - D4
     - The specification left out the hold of a second skip, gave the wrong
       lifetime of the skipped slot, named an instant that cannot be seen at
       the ports, and did not list the late set's path from FILLING to FREE.
     - minor
     - Sections 4.2, 5.1 and 8 state them, with either outcome allowed when
       the late set's first beat meets the skip.
     - documents
   * - D5
     - Section 9 said that a recovery core reset costs at most the sides that
       are FULL before the next weight set begins, but the reset forgets the
       skipped slot, and every side whose weight set the reset cleared or cut
       off is skipped.
     - minor
     - Section 9 says so.
     - bench: test=lost_block, part 2 (one skip after the reset)
   * - D6
     - After a lost weight set, a weight source that sends each set only after
       its channel block stalls both streams: the side waits for another
       carrier-slot's set to become READY, and the next channel block waits
       for a FREE side. The base revision behaves the same.
     - major
     - Integration rule: after a lost block on either stream or a core reset,
       the weight stream presents its next full set without waiting for the
       channel stream (Interface Specification, section 9).
     - bench: test=lost_block, part 6, sends the next set at once; the stall
       was seen with a set sent after its channel block
