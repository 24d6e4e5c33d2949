==============================================
Run B1 on P13e: spare-cell change for B1
==============================================

1 Change and mapping
====================

Revision B1 (Pamba-SMG Specification, section 11.2) was made on run P13e's
routed database with ``make b1 B1_BASE=p13e``. The RTL of B1 is ``rtl/`` with
``eco/b1_arbitration.patch`` and ``eco/b1_gram_sat.patch`` applied to a copy
in ``build/b1/src`` (``make b1-sources``). The bench patch came later and
changes ``tb/`` only. It applies after the two others, but the runs below were
made without it. The copy was synthesized with the flow's own settings
(``make b1-synth``, 100,519 cells against P13e's 100,508).

Both patches were written for what the base database still holds, which
differed from the plan in two places:

* ``band_busy_slot`` has no load in the base RTL, so the floorplan step's
  ``eliminate_dead_logic`` removed its six-way priority multiplexer. Rebuilding
  it would take about 35 spare multiplexers. The youngest band in the band
  unit always belongs to the last update started, so ``upd_slot`` and
  ``upd_beam`` give the carrier-slot and kind of a band still being sent.
  ``band_busy`` itself is formed at the band port, about 1.6 mm from the
  grant, while its registered copy (STATUS bit BAND_BUSY, ``running[2]``)
  already reaches the register file 130 um from it. The patch therefore
  holds the grant on ``running[2] & ~upd_beam & (beam_slot == upd_slot)``.
  The status flop stands for the plan's new flop, and the grant can come at
  most one cycle after the band has left.
* STATUS bit 2 is already a flop in the status block, with the
  write-one-to-clear term and a read-multiplexer input, set by nothing. The
  patch sets it from ``sat_event``, the same form as the other flags, so set
  wins over a clear in the same cycle.

The ECO takes 18 spare gates and no spare flop. The spares used are listed
below (``runs/p13e_b1_spare_map.csv`` holds the whole map after B1; every
other spare is still tied as in ``runs/p13_spare_map.csv``).

.. list-table::
   :header-rows: 1

   * - Change
     - Function
     - Cells
     - Spares (cluster)
   * - arbitration
     - slot bit differences
     - 7 ``xor2_1``
     - 1972_248 (2), 1895_238, 1895_401 (2), 1972_391 (2)
   * - arbitration
     - equal pairs, full update
     - 4 ``nor2_1``
     - 1972_248, 1895_401, 1972_391 (2)
   * - arbitration
     - same slot
     - 2 ``nand2_1``, 1 ``nor2_1``
     - 1972_391 (2), 1895_401
   * - arbitration
     - grant term
     - 1 ``a21oi_1``, 1 ``inv_1``
     - 1972_391
   * - GRAM_SAT
     - next state of ``flags[2]``
     - 1 ``a21oi_1``, 1 ``inv_1``
     - 1972_248

The grant's NAND4 output (``~beam_grant``) feeds the inverter to
``beam_grant`` and two gates of the state machine. Its three loads moved to
``not(grant) or (busy and same slot)``, so the new term reaches all of them.
The flag's next state became ``old D or (reset_n and sat_event)``.

2 Routing
=========

The script reconnects the spares between ``global_route -start_incremental``
and ``-end_incremental``, destroys the wires of the 42 touched nets and runs
``detailed_route`` on the whole design with 4 threads. The database is
written after the edits (``b1_1_edit.odb``), after global routing
(``b1_2_grt.odb``) and after detailed routing (``6_1_fill.odb``), and
``do-6_report do-gds`` then gives ``6_final.odb`` and ``6_final.gds``.

.. code-block:: text

   Spare cells used: 18
   Nets to route again: 42
   [INFO DRT-0199]   Number of violations = 1187.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.
   Took 1547 seconds: detailed_route ...
   [INFO ANT-0002] Found 3 net violations.

Detailed routing ended clean. It drew no wire on li1, and it changed the
wiring of 424 of the 107,042 signal nets: the 42 touched nets and neighbours
that it moved to clear its own violations. The flow's final report (flow SDC,
extracted parasitics, slow and fast corners) is unchanged within a few
picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - P13e
     - B1
   * - setup worst slack (ns)
     - +0.308
     - +0.308
   * - hold worst slack (ns)
     - +0.006
     - +0.006
   * - setup and hold TNS (ns)
     - 0
     - 0

Three nets break the side-area antenna ratio of 400, all at loads far from
the change:

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Layer
     - Ratio
   * - ``last_full_slot[4]``
     - ``u_engine.u_band_out/place9666/A``
     - met2, met3
     - 736, 1063
   * - ``u_engine.upd_beam``
     - ``u_engine.u_gram/_16230_/A``, ``place9641/A``
     - met2
     - 505
   * - ``b1_slot_difference6``
     - ``spare_1972_391_nor0/A``
     - met3
     - 467

The first two are long nets of the base that gain one load near their
driver. Destroying their wires reroutes them whole, and the new layer
assignment leaves long met2 and met3 runs on the gate side. The base had no
violation on them. The first run gave the same three nets. The second run
added ``repair_antennas -jumper_only`` after global routing, since diodes
would add cells. It reported 132 violations on the global routes and left the
same three nets with the same ratios, so the step was taken out of the script
again. A third run asked the router for vias inside the li1 pin shapes
(``-via_in_pin_bottom_layer li1``) and stopped in pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin core_clk_h3_15_0/Y does not have access point

The database and GDS of this record are those of the second run.

3 Checks
========

The sign-off run used ``signoff/smg_b1.toml`` with a private design file,
since ``design_b1.json`` did not exist yet. Its RTL file list is the one that
``design_b1.json`` now gives:

.. code-block:: text

   signoff run <copy of smg_b1.toml> --only frozen,equiv,rtl -j 4 --out build/signoff/b1_p13e
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  frozen       5 of 5 items passed, 203 s
   FAIL  rtl          4 of 6 items passed, 337 s
           fail registers: 1620 of 19388 registers' next states differ from the RTL
           fail macros: 24 of 468 macro inputs differ from the RTL

The frozen check kept placement, base layers, pins, pin order and outline
against P13e's final database, with 0 cells added, removed, resized or moved
and 504 nets rerouted. Equivalence proved the B1 layout equal to the B1
synthesis, with scan held off. The same check on the edit database alone had
passed before routing (41 s). The rtl check fails as the base's does, for the
registers that synthesis renames and merges. Its list of unproved points
(2,915 lines) is identical to that of P13e's sign-off run, so B1 adds none.

The layer comparison (``make b1-layers``, ``scripts/gds_layer_diff.py``) XORs
every layer of the two GDS files in 400 um tiles, 8 minutes on 4 threads. It
fails on li1:

.. code-block:: text

   67/20 li1            below                 70         0.073        0  DIFFERS
   67/44 mcon           mcon up              857        21.381        0  differs
   68/20 met1           mcon up             1540       740.463        0  differs
   gds_layer_diff: FAIL, layers below mcon differ: 67/20 li1

Every other layer below mcon is the same, nwell, diffusion, tap, poly,
licon1, the implants and the li1 pins and labels among them. The li1
differences are slivers 5 to 55 nm wide and 0.04 to 0.17 um long, where the
li1 square of an mcon via overhangs the edge of a pin. They appear where the
router removed or placed such a via, on touched nets and on moved neighbours
far from the change (a column at x = 2533 um, and points at (947, 1500) and
(2704, 1878) um).

The check was seen to fail on a bad input: a copy of P13e's GDS with one
``nand2_1`` moved by one site (0.46 um), made by the script's
``--move-cell`` mode and compared with P13e's own GDS:

.. code-block:: text

   gds_layer_diff: moved one sky130_fd_sc_hd__nand2_1 from r0 1503280,723520 to r0 1503740,723520
   65/20 diff           below                  4         1.518        0  DIFFERS
   66/20 poly           below                  3         1.297        0  DIFFERS
   66/44 licon1         below                 30         0.602        0  DIFFERS
   67/20 li1            below                  7         1.931        0  DIFFERS
   gds_layer_diff: FAIL, layers below mcon differ: 64/5 nwell.label, 64/16 nwell.pin,
   64/20 nwell, 64/59, 65/20 diff, 66/20 poly, 66/44 licon1, 67/5 li1.label, ... 236/0
   (exit 1)

4 Open items
============

B1 is not signed off. The following is open or was not run:

* Antennas. Three nets break the side-area ratio (section 2). The next attempt
  keeps the wires of nets that only gain a load, so that the router extends
  them instead of rerouting them whole. It has not been run.
* li1. The layer comparison fails on 70 li1 slivers of 0.073 um^2 in all,
  from mcon vias at pin edges on rerouted nets. The router's via-in-pin rule
  on li1 cannot be used, since some clock buffer pins then have no access
  point. Holding the wires of all untouched nets (routing the changed nets
  alone and splicing their wiring in) would limit the slivers to the changed
  pins. It has not been tried.
* The sign-off groups other than frozen, equiv and rtl were not run on B1,
  and the bench was not run on the B1 RTL here.
* ``6_1_fill.odb`` of the variant was removed by the third run, which stopped
  before writing a new one. ``6_final.odb`` and the GDS are the second run's.
