=========================
Own checks on bad inputs
=========================

Each of the project's own scripts was run once on an input that must fail,
and failed. The runs are listed below with the input and what the script
printed. The databases were those of runs P4 and P13 and of a clock-tree
trial on the P4 placement.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Script
     - Bad input
     - Outcome
   * - ``scripts/clock_report.tcl``
     - an SDC that defines no ``axi_clk``
     - "axi_clk is not defined", FAIL, exit 1
   * - ``scripts/clock_report.tcl``
     - a SPEF path that does not exist
     - "missing ...spef", FAIL, exit 1
   * - ``scripts/clock_report.tcl``
     - an SDC with ``set_max_transition -clock_path 0.15``
     - 22,201 clock-tree pins over the limit, FAIL, exit 1
   * - ``scripts/clock_report.tcl``
     - a SPEF that leaves 76 clock pins unannotated
     - "clock tree nets without parasitics", FAIL, exit 1
   * - ``scripts/layout_report.py``
     - the P4 placement with spare cluster ``spare_45_1811`` removed
     - 11 mapped spares missing, 7 flops over 120 um (183.6 um), FAIL, exit 1
   * - ``scripts/layout_report.py``
     - a spare map that does not exist
     - "missing ...csv", FAIL, exit 1
   * - ``scripts/handoff.sh``
     - a GDS that does not exist
     - "missing ...gds", exit 1
   * - ``scripts/handoff.sh``
     - the corner step on an unrouted database
     - "holds no routed net", exit 1
   * - ``scripts/check_floorplan.py``
     - the P6 placement against a configuration sized at 50% utilization
     - "FAIL core sized at 46% utilization", 1 violation, exit 1
   * - ``scripts/ir_sources.py``
     - run P13's synthesized database, which has no supply nets
     - "no net VDD", exit 1
   * - ``scripts/kit_views.py``
     - a kit folder without the SRAM views
     - "missing ...lib", exit 1
   * - ``scripts/scan_shift_sim.sh``
     - a database that does not exist
     - "missing /nonexistent.odb", 0 passed, 1 failed, exit 1
   * - ``scripts/scan_shift_sim.sh``
     - run P13's placed netlist with the SCD input of one chain-3 flop
       (``u_regs/g_group[5].u_group/entries[206]``) tied low
     - "chain 3: FAIL, not traced in the netlist", 7 passed, 1 failed, exit 1
   * - ``scripts/scan_shift_sim.sh``
     - the same netlist with that flop's SCE tied low, so that the chain still
       traces and only the shift can show the fault
     - "chain 3: FAIL, 2465 flops, 45 of 96 bits wrong, first at bit 1",
       7 passed, 1 failed, exit 1
   * - ``scripts/xprop_sim.sh``
     - a copy of the RTL in which ``band_valid`` has no reset
     - "FAIL band_valid unknown" in all five phases, 50 passed, 5 failed,
       exit 1
   * - ``scripts/pin_order.py`` (``make pin-order``)
     - a copy of the committed pin order with one pin moved 2 um
     - the difference printed, FAIL, exit 2
   * - ``scripts/pin_order.py``
     - a variant with no database
     - "missing ...odb", exit 1
   * - ``make handoff``
     - a B1 variant that does not exist
     - both variants' status printed, nothing written, exit 2
   * - ``scripts/handoff.tcl``
     - the corner step given the functional SDC with its driving cells
     - "still set a driving cell", exit 1
   * - ``scripts/check_floorplan.py --global-placement``
     - a fixed tap cell moved into the keep-out
     - FAIL, exit 1
   * - ``scripts/check_floorplan.py``
     - run P13e's placement, whose SRAM pins still have the ``clkinv_4`` and
       ``clkinv_8`` pairs
     - 172 pins without the ``inv_16`` and ``clkinv_16`` pair, FAIL, exit 1
   * - ``scripts/gds_layer_diff.py`` (``make b1-layers``)
     - run P13e's GDS with one ``nand2`` moved by a site
     - nwell, diff, poly, licon1, li1 and others differ, FAIL, exit 1
   * - ``scripts/pin_slew_table.py``, ``scripts/clock_stage_table.py``
     - ``PDK_ROOT`` pointing at a folder without the kit
     - "missing ...lib", exit 1
   * - ``flow/scripts/eco_checks.tcl`` (barred cells, run standalone with
       ``ECO_CHECK_ODB``)
     - the edited database of ECO run P16g, which holds a ``probec_p_8``
     - FLW-0953 naming ``u_regs/g_group[4].u_group/place8943``, exit 2; P15e's
       crashed guides database failed the same way on ``u_regs/place10011``,
       and P16f's edit passed with 0 barred cells
   * - ``flow/scripts/eco.tcl``, extraction stop (FLW-0961)
     - a small block's placed database, which holds no routed net, given as
       a later round's input
     - "holds no routed net" in the extraction log, FLW-0961, exit 2
   * - ``flow/scripts/eco.tcl``, guides stop (FLW-0964)
     - a small block's routed ECO database with the guides of its box-guided
       nets taken off
     - FLW-0964 "holds no global-route guides", exit 2
   * - ``flow/scripts/eco.tcl``, repair command stop (FLW-0965)
     - a copy of the script that looks for another parasitics source in
       ``repair_timing``'s body
     - FLW-0965, exit 2
   * - ``flow/scripts/eco.tcl``, routing report stop (FLW-0967)
     - a later round on a small block given a routing report that does not
       exist
     - FLW-0967 "missing detailed-routing report", exit 2; given a report
       that names two nets, the round routed both again
   * - ``flow/scripts/eco_guides.tcl``, guides over a macro's
       obstruction (FLW-0968), standalone with ``ECO_GUIDES_ODB``
     - run P16k's final database, whose ``net9199`` is routed across
       ``u_chan_bank1``
     - FLW-0968 "1 nets have guides that a macro obstructs:
       u_engine.u_combiner/net9199 (u_chan_bank1/u_macro met4)", exit 1;
       on P16's database it passed (112,446 nets, none), 26 s each
   * - ``flow/scripts/eco_pin_fixes.tcl``, antenna report parser (FLW-0970)
     - a report with a line that is no part of ``check_antennas``'s format
       (``something odd`` under a pin)
     - FLW-0970 "unparsed line"; on P16k's own report (2 nets) it gave a
       diode to each of the two pins
   * - ``flow/scripts/eco.tcl``, SRAM pair slew value (FLW-0976)
     - a later round on P16n with ``ECO_SRAM_PLACE_SLEW=0.04ns``
     - FLW-0976 "must be a slew in ns", exit 2, before the database was read
   * - ``flow/scripts/eco.tcl``, early end of a later round
     - run P16p's routed database as a seventh round's input (variant
       ``p16r``), on which every limit is met
     - "nothing to repair, the previous round's routing is the result"; on
       P16n's database the same code placed two pairs (trial ``p16q``)
   * - ``formal/chest_beat_equiv.sby`` (``make mutant-proof``)
     - its ``loose`` task, which also compares the bank address while no bank
       is written
     - the loose task fails, as the target requires; the ``prove`` task
       passes
   * - ``tests/test_model.py``
     - a GRAM_SAT flag model in which the clear wins over a set in the same
       cycle, and a hold that ignores the update kind
     - 3 and 2 tests failed
   * - B1 bench runs (``eco/b1_bench.patch``)
     - the base RTL, which has neither B1 change
     - the five runs with a B1 test failed (86 wrong values in ``b1_hold``,
       "GRAM_SAT never read 1" in ``b1_sat_clear``)
   * - ``scripts/handoff.sh``, crossing table
     - corner files with one of the four checks missing, and with a line that
       is not a crossing line
     - "tt_025C_1v80 has 3 crossing checks, not 4" and "unparsed crossing
       line at ff_n40C_1v95", exit 1 each
   * - bench test ``lost_block``
     - the RTL before the mend (``bb31eb9``) and the mend's first form
       (``2813c32``)
     - "weight set of slot 5 not accepted: bw_ready low for 15450 cycles"
       on ``bb31eb9``; part 5 stalled on slot 22's weight set on ``2813c32``

On the unchanged inputs the same scripts passed: the scan shift simulation
shifted all 8 chains of run P13's placed netlist (2,465 to 2,692 flops a
chain) in 345 seconds, and the four-state run of the RTL passed 55 of 55
samples. The four-state run's netlist mode has not been run on a bad input.
