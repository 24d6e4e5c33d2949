=========
Run table
=========

Every run of the implementation flow that decided something is listed below,
with its record. Setup and hold are at ss_100C_1v60 and ff_n40C_1v95 with the
functional SDC, on the stage reached, with ideal clocks before the clock tree.
Area is the standard-cell area over the core, with the macros counted in the
utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - S0
     - area script, no adder map, ``-noabc``, 3 lanes
     - synthesis
     - 176,460
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`p1_stock_multipliers`
   * - P1
     - stock speed script and adder map, 3 lanes
     - detailed placement
     - 81,598
     - -9.24
     - -4,840.67
     - +0.10
     - not routed
     - not routed
     - 46.1%
     - :doc:`p1_stock_multipliers`
   * - P2
     - Booth and Kogge-Stone, 2 lanes, clkinv_4 drivers
     - detailed placement
     - 82,110
     - -9.26
     - -2,972.70
     - +0.12
     - not routed
     - not routed
     - 46.1% (50% placed)
     - :doc:`p2_booth_ripple_adders`
   * - P3
     - no adder map
     - detailed placement
     - 90,357
     - -2.00
     - -130.44
     - +0.12
     - not routed
     - not routed
     - 46.0% (50% placed)
     - :doc:`p3_without_adder_map`
   * - P4
     - three-stage multiplier, spare cells
     - detailed placement
     - 92,617
     - -1.67
     - -78.91
     - +0.13
     - not routed
     - not routed
     - 46.1% (51% placed)
     - :doc:`p4_three_stage_multiplier`
   * - P5
     - copy-read stage, scan isolation of held nets, tree held to 145 ps at ss
     - global routing, stopped (no convergence)
     - 93,563
     - -1.53 (placed), -0.32 (after the tree)
     - -20.98 (placed), -70.6 (after the tree)
     - +0.11
     - over 186,000, not converging
     - not routed
     - 46.1% (51% placed)
     - :doc:`p5_lane_copy_stage`
   * - P6
     - Booth rows in carry-save form, ABC area script, tree held to 280 ps
     - global routing, stopped (no convergence)
     - 118,619
     - -0.18
     - -16.98
     - +0.11
     - over 183,000, not converging
     - not routed
     - 45.6% (50.3% placed)
     - :doc:`p6_booth_rows_area_script`
   * - P7
     - routability loop of the placer, tree held to 200 ps
     - global routing, stopped (no convergence)
     - 118,619
     - -1.43 (placed), +0.003 (after the tree)
     - -152.01 (placed)
     - +0.10
     - over 99,000, not converging
     - not routed
     - 45.6% (51% placed)
     - :doc:`p7_routability_loop`
   * - P8
     - one table read port shared by the sequencer and AXI reads
     - global routing, stopped (no convergence)
     - 99,243
     - -0.62 (placed), -0.18 (after the tree)
     - -6.29 (placed), -66.7 (after the tree)
     - +0.11
     - 98,627 after 15 rounds, not converging
     - not routed
     - 46.0% (50.2% placed)
     - :doc:`p8_shared_read_port`
   * - P9
     - the read port's select as an axi_clk register
     - detailed placement
     - 98,968
     - +0.61
     - 0
     - +0.12
     - not routed
     - not routed
     - 46.0% (50.1% placed)
     - :doc:`p8_shared_read_port`
   * - P10
     - table flops fixed in an array, four rows an entry
     - global placement, stopped (probe overflow)
     - 98,968
     - not timed
     - not timed
     - not timed
     - probe: 50,879 after 10 rounds, clock nets left out
     - not routed
     - 46.0%
     - :doc:`p10_table_array`
   * - P11
     - array with a free row an entry and a 27.6 um pitch
     - global placement, stopped (probe overflow)
     - 98,968
     - not timed
     - not timed
     - not timed
     - probe: 39,324 after 10 rounds, clock nets left out
     - not routed
     - 46.0%
     - :doc:`p10_table_array`
   * - P12
     - table in groups of eight entries, no array
     - global placement, stopped (groups spread)
     - 100,516
     - not timed
     - not timed
     - not timed
     - probe: 996 final, clock nets left out
     - not routed
     - 46.0%
     - :doc:`p10_table_array`
   * - P12a
     - table in groups of eight entries, flops in an array
     - detailed routing (router's DRC and antenna checks clean)
     - 100,516
     - +0.28 (placed), -0.006 (after the tree)
     - 0 (placed)
     - +0.11 (placed), -0.49 after the tree (SRAM address)
     - 0
     - 0 (router)
     - 46.0% (50.0% placed)
     - :doc:`p10_table_array`
   * - P13
     - P12a's RTL and flow again from a clean build, shift-mode reset
       bound of 25 ns
     - GDS and a full sign-off run (drc, lvs, ir passed)
     - 100,516
     - -0.49 (sign-off, ss)
     - -1.70 (sign-off, ss)
     - -0.43 (sign-off, ss, SRAM address)
     - 0
     - 0 (router), sign-off drc passed
     - 46.0% (50.0% placed)
     - :doc:`p13_first_full_pass`
   * - P13e
     - routed ECO on P13: port-register clock groups, SRAM address hold
       chains, repair with sign-off parasitics
     - GDS and a full sign-off run
     - P13's and 202 cells, 136 resized
     - +0.10 (sign-off, ss)
     - 0
     - +0.02 (sign-off, both modes)
     - 0 (793 nets routed again)
     - 0 (router), sign-off drc passed
     - 46.0%
     - :doc:`p13_first_full_pass`
   * - P13c
     - P13's placement through the rebuilt tree step, four trials
     - clock tree
     - P13's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46.0%
     - :doc:`p15_rebuild`
   * - P15
     - the base rebuilt: names kept in synthesis, pin drivers sized, repair
       margins, one-target tree, detoured nets buffered, no stock repair after
       global routing
     - GDS and a sign-off run (drc, lvs, ir passed)
     - 101,114
     - -1.30 (sign-off, ss)
     - -102.9 (sign-off, ss)
     - -0.17 (sign-off, tt, scan inputs)
     - 0
     - 0 (router), 1 antenna net
     - 46% (sized), 50% placed
     - :doc:`p15_rebuild`
   * - P15g
     - P15's tree through the new global-route hook (antennas first)
     - global route, stopped on EST-0104
     - P15's
     - -2.07 (global route, before repair)
     - n/a
     - -0.14 (global route)
     - 0
     - n/a
     - 46%
     - :doc:`p16_rebuild`
   * - P15e, P15x
     - routed ECO on P15 with the clock-pin step (P15x without it), five
       routing designs
     - ECO edits; detailed routing crashed or did not converge
     - P15's + 96
     - +0.058 (ECO, sign-off parasitics, before routing)
     - 0
     - +0.052 (ECO)
     - n/a
     - not finished
     - 46%
     - :doc:`p16_rebuild`
   * - P16
     - the base on the fixed outline, repair after global routing restored,
       clock nets without the tree's non-default rule
     - GDS and a full sign-off run (drc, lvs, ir, routing, antenna, goals
       passed)
     - 101,106
     - -1.86 (sign-off, ss, 21 endpoints)
     - -8.09 (sign-off, ss)
     - +0.085 (sign-off, ff)
     - 0
     - 0 (router and sign-off)
     - 46% outline, 53.1% final
     - :doc:`p16_rebuild`
   * - P16e
     - routed ECO on P16 with the clock-pin step
     - ECO edits; detailed routing of 517 nets not converged at this record
     - P16's + 39
     - +0.074 (ECO, sign-off parasitics, before routing)
     - 0
     - +0.052 (ECO)
     - n/a
     - not finished
     - 46% outline
     - :doc:`p16_rebuild`
   * - P16f
     - routed ECO on P16, incremental global route's guides again
     - ECO routed clean (0 violations after 8 passes); stopped in its
       antenna round (DRT-0352), no database
     - P16's + 39
     - +0.074 (ECO, before routing)
     - 0
     - +0.052 (ECO)
     - congested (GRT-0115)
     - 0 (router, first route)
     - 46% outline
     - :doc:`p16_eco`
   * - P16g
     - P16f with the clock step's delay-cell removal
     - stopped in the detailed router's guide step (a barred probe cell)
     - P16's + 47
     - +0.038 (ECO, before routing)
     - 0
     - +0.052 (ECO)
     - congested (GRT-0115)
     - n/a
     - 46% outline
     - :doc:`p16_eco`
   * - P16h
     - P16g with barred cells barred, clock nets on box guides, database
       after routing, congested guides unmarked
     - GDS and a full sign-off run (drc, lvs, ir, routing, antenna passed;
       port-register window met)
     - P16's + 47
     - -3.73 (sign-off, ss, 21 endpoints)
     - -16.4 (sign-off, ss)
     - met (sign-off)
     - congested (GRT-0115)
     - 0 (router and sign-off)
     - 46% outline
     - :doc:`p16_eco`
   * - P16i
     - second ECO round on P16h with P16h's sign-off parasitics
     - GDS and a full sign-off run (clocks met; antenna, routing, ir passed)
     - P16h's + 26
     - -2.16 (sign-off, ss, 35 endpoints)
     - -15.2 (sign-off, ss)
     - met (sign-off)
     - congested (GRT-0115)
     - 0 (router)
     - 46% outline
     - :doc:`p16_eco`
   * - P16j
     - rebuilt P16, then the ECO in two rounds on its own extraction (first
       round: partial step 0, SRAM output buffers, two-pin detour boxes)
     - first round routed with 5 shorts over ``u_chan_bank1``; second round
       stopped in its antenna pass on the same shorts
     - P16's + 43 (first round)
     - -5.51 (first round's layout on the second round's extraction, ss)
     - -52.6 (same)
     - +0.111 (same)
     - congested (GRT-0115)
     - 5 (router, shorts)
     - 46% outline
     - :doc:`p16_eco`
   * - P16k
     - P16j's second round again, the nets of its first round's routing
       violations routed whole
     - GDS; sign-off of slack, clocks, electrical, antenna and drc (clocks
       and setup and hold met)
     - P16's + 67
     - +0.058 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.101 (sign-off, ff)
     - congested (GRT-0115)
     - 261 (sign-off m2.2, along one net over ``u_chan_bank1``; 1 short
       by the router)
     - 46% outline
     - :doc:`p16_eco`
   * - P16l
     - third ECO round on P16k: 30 global-route iterations, guide check
       over macro obstructions, own antenna diodes, SRAM input driver move
     - third round routed with 0 violations; fourth round stopped before its
       routing (the driver move had made ``addr1[5]`` 0.04215 ns)
     - P16k's + 5 (third round)
     - +0.061 (third round's layout on its own extraction, ss)
     - 0 (same)
     - +0.095 (same)
     - no changed net over a macro
     - 0 (router)
     - 46% outline
     - :doc:`p16_eco`
   * - P16m
     - fourth round on P16l's third-round database, driver move off
     - GDS and a full sign-off run (26 checks passed; electrical open on
       one SRAM pin, 0.04215 ns)
     - P16l's + 4 diodes
     - +0.061 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.093 (sign-off, ff)
     - no changed net over a macro
     - 0 (sign-off)
     - 46% outline
     - :doc:`p16_eco`
   * - P16n
     - fifth round on P16m: exchanges of held SRAM pin drivers
     - GDS and a full sign-off run (electrical failed on two SRAM pins,
       every other check passed); B1 made on it
     - P16m's (4 cells exchanged)
     - +0.061 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.093 (sign-off, ff)
     - no changed net over a macro
     - 0 (sign-off)
     - 46% outline
     - :doc:`p16_eco`
   * - P16o
     - P16n's round again on P16m with the exchange's trials fixed
     - GDS; sign-off of slack and electrical (one SRAM pin over, 0.04323 ns)
     - P16m's (4 cells exchanged)
     - +0.061 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.093 (sign-off, ff)
     - no changed net over a macro
     - 0 (router)
     - 46% outline
     - :doc:`p16_eco`
   * - P16p
     - sixth round on P16n: held SRAM driver pairs placed at their pins,
       ``axi_clk`` root delay cell sized down
     - GDS and a full sign-off run: SIGNOFF PASS, 29 checks passed
     - P16n's (2 pairs placed, 2 flops displaced, 1 cell resized)
     - +0.088 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.093 (sign-off, ff)
     - no changed net over a macro
     - 0 (sign-off)
     - 46% outline
     - :doc:`p16_eco`
   * - P16p_b1
     - revision B1 on P16p by spare cells, spares chosen together, four
       repeater pairs
     - GDS and a full ``smg-b1`` sign-off run: SIGNOFF PASS, 30 checks
       passed
     - P16p's (45 spares rewired)
     - +0.083 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.093 (sign-off, ff)
     - n/a (B1 router)
     - 0 (sign-off)
     - 46% outline
     - :doc:`p16_eco`
   * - P17
     - the mended weight-set rule, ``make signoff`` of a clean clone of
       ``9909d44``
     - GDS and a full sign-off run: SIGNOFF FAIL, 24 checks passed (slack,
       electrical, clocks, antenna and record failed)
     - 101,224
     - -0.283 (sign-off, ss)
     - -0.493 (sign-off, ss)
     - +0.039 (sign-off, ff)
     - 0
     - 0 (sign-off)
     - 46% outline
     - :doc:`p17_lost_block`
   * - P17 ECO
     - the ECO's rounds on P17 in the same ``make signoff``
     - first round routed; the second round's detailed routing stalled at
       71 violations and was killed by the kernel for memory
     - P17's + 37 (round 1)
     - +0.121 (round 1's estimate)
     - 0 (estimate)
     - +0.058 (estimate)
     - no changed net over a macro
     - 0 (round 1, router)
     - 46% outline
     - :doc:`p17_lost_block`
   * - P18
     - the ingest mend of lost weight sets and FULL-side order, ``make
       signoff`` of a clean clone of ``a8ec5ab``
     - GDS (flow's report: -0.91 ns)
     - 103,013
     - -1.65 (global route)
     - -180.26 (global route)
     - n/a
     - 0
     - 0 (router)
     - 46% outline
     - :doc:`p18_lost_sets`
   * - P18 ECO
     - five ECO rounds on P18, rounds 2 to 5 resumed from round 1 after the
       clock-pin step's fix for emptied leaves
     - GDS and a full sign-off run: SIGNOFF FAIL, 26 checks passed (clocks,
       electrical and record failed)
     - P18's + 381 added, 409 resized or moved, 27 removed
     - +0.050 (sign-off, ss)
     - 0 (sign-off, ss)
     - +0.017 (sign-off, tt)
     - no changed net over a macro
     - 0 (sign-off)
     - 46% outline
     - :doc:`p18_lost_sets`
   * - P19
     - the ingest mend of sets lost to a core reset and of lost marks,
       ``make finish`` of a clean clone of ``9e72349``
     - GDS (flow's report: -1.57 ns)
     - 104,240
     - -1.17 (global route)
     - -125.09 (global route)
     - n/a
     - 0
     - 0 (router)
     - 46% outline
     - :doc:`p19_lost_marks`
   * - P19 ECO
     - five ECO rounds on P19 (variant ``base_eco``)
     - GDS and a full sign-off run: SIGNOFF FAIL, 23 checks passed (grid,
       ir, slack and clocks failed, electrical open)
     - P19's + 146 added, 289 resized or moved, 23 removed
     - -0.313 (sign-off, ss)
     - -8.109 (sign-off, ss)
     - +0.052 (sign-off, ff)
     - no changed net over a macro
     - 0 (sign-off)
     - 46% outline
     - :doc:`p19_lost_marks`
   * - P20
     - the ingest mend of pairing and stale sets, with the port slot decoded
       directly, ``make signoff`` of a clean clone of ``4027f5c``
     - detailed routing (stopped)
     - 104,890
     - -0.372 (global route)
     - n/a
     - +0.102 (global route)
     - 0
     - n/a
     - 46% outline
     - :doc:`p20_own_sets`
   * - P20b
     - P20 with the port register of the weight stream, ``make finish`` of a
       clean clone of ``cbd7f5b``
     - GDS (flow's report: -3.68 ns, 1,205 slew violations)
     - 105,164
     - -0.371 (global route)
     - n/a
     - -1.226 (global route, ``u_chan_bank1`` ``addr1[7]``)
     - 0
     - 0 (router)
     - 46% outline
     - :doc:`p20_own_sets`
   * - P21
     - the core-reset mends, ``make finish`` of a clean clone of ``f0f959a``
     - global routing (GRT-0116)
     - 106,249
     - n/a
     - n/a
     - n/a
     - 312
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P21a
     - P21's tree, strip under the weight memories, met3 and met4 at 0.05
     - global routing (GRT-0116)
     - 106,249
     - n/a
     - n/a
     - n/a
     - 374
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P21b
     - P21's tree, met1 at 0.35, met3 and met4 at 0.05
     - global routing (GRT-0116 after timing repair)
     - 106,249
     - -18.795 (before repair), -4.714 (after slew repair)
     - n/a
     - -0.015 (after hold repair)
     - 0 at the first route
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P21c
     - P21's placement, tree step with macro-clock re-aim and single-load
       repeaters
     - clock tree (trial)
     - 106,249
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P21e
     - P21's placement, tree step with the macro-clock re-aim alone
     - clock tree (trial)
     - 106,249
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P21d
     - P21's tree and adjustments, overflow left to the detailed router
     - global routing (stopped in repair)
     - 106,249
     - -28.320 (before repair)
     - n/a
     - -0.271 (before repair)
     - 312
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P22
     - P21's netlist placed again with padding on the weight ingest
     - global routing, first route (tree: registers up to +0.981 ns from
       the mean)
     - 106,249
     - n/a
     - n/a
     - n/a
     - 393
     - n/a
     - 46% outline
     - :doc:`p21_reset_records`
   * - P23d
     - weight memories at y = 160 um (P23a's placement), tree step of
       ``5861b71`` without the branch-head repair
     - global routing, first route
     - 106,249
     - n/a
     - n/a
     - n/a
     - 430
     - n/a
     - 46% outline
     - :doc:`p23_floorplan_tree`
   * - P23b
     - weight memories at y = 160 um, placement density 0.45
     - global routing, first route (tree: registers up to +0.465 ns)
     - 106,249
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 46% outline
     - :doc:`p23_floorplan_tree`
   * - P23c
     - weight memories at y = 250 um, P21's tree step
     - global routing (tree: registers up to +1.299 ns)
     - 106,249
     - -0.845 (after detours)
     - n/a
     - -0.109
     - 0
     - n/a
     - 46% outline
     - :doc:`p23_floorplan_tree`
   * - P23f
     - P23c's placement, tree step of ``5861b71``, final full global route
       of ``5f6babb``
     - GDS, the flow alone (``smg`` sign-off run of variant ``base``)
     - 106,249
     - -7.305
     - -596.9
     - -0.802
     - 0
     - 0
     - 46% outline
     - :doc:`p23_floorplan_tree`
   * - P24a
     - RTL of ``992986c``, P23f's flow
     - global routing, antenna repair (GRT-0232)
     - 106,283
     - -14.059 (after detours)
     - n/a
     - 0.136
     - 275
     - n/a
     - 46% outline
     - :doc:`p24_ingest_mends`
   * - P24b
     - P24a with soft stripes over the weight ingest's corner in global
       placement
     - global routing, first route
     - 106,283
     - n/a
     - n/a
     - n/a
     - 404
     - n/a
     - 46% outline
     - :doc:`p24_ingest_mends`
   * - P24c
     - P24a with the weight ingest fenced under the weight memories
     - global routing, final full route (GRT-0116)
     - 106,283
     - -5.460 (after detours)
     - n/a
     - 0.039
     - 0 (first route), 549 (final)
     - n/a
     - 46% outline
     - :doc:`p24_ingest_mends`
   * - P24d
     - P24a's tree, no reserve on met3 and met4 (``2c591e3``)
     - GDS, the flow alone (``smg`` sign-off run of variant ``base``)
     - 106,283
     - -2.184
     - -193.2
     - 0.034
     - 0
     - 0
     - 46% outline
     - :doc:`p24_ingest_mends`
   * - P24e
     - P24d with met1 at 0.35 and met2 at 0.25
     - detailed route, stopped after its third pass (49,166 violations,
       P24d 34,486)
     - 106,283
     - -0.140 (final global route)
     - n/a
     - 0.100
     - 0
     - n/a
     - 46% outline
     - :doc:`p24_ingest_mends`
