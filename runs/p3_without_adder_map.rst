==========================================
Run P3: placement without the adder map
==========================================

Run P3 placed commit ab698dc: two Gram lanes, Booth multipliers with
Kogge-Stone carries and no full-adder cell map, with the two-stage multiplier.
It was timed on the detailed placement at ss_100C_1v60 with ideal clocks and
placement parasitics, from the functional SDC. The picture ``p3_placed.png``
was made from its ``3_place.odb`` by ``make picture``.

1 Results
=========

The figures are listed below, against run P2.

.. list-table::
   :header-rows: 1

   * - Item
     - P2
     - P3
   * - Cells after synthesis
     - 82,110
     - 90,357
   * - Die
     - 3,040.75 x 2,177.72 um
     - 3,052.75 x 2,186.30 um
   * - Utilization (floorplan, placed)
     - 46.1%, 50%
     - 46.0%, 50%
   * - Setup WNS, TNS
     - -9.26 ns, -2,972.70 ns
     - -2.00 ns, -130.44 ns
   * - Hold
     - +0.12 ns
     - +0.12 ns
   * - SRAM address and mask pin slew
     - 172 over 0.04 ns
     - 172 over 0.04 ns, 0.05 to 0.11 ns

The worst endpoint of each register group:

.. code-block:: text

   *u_cmul/p_re*           -2.00  u_engine.u_combiner/g_mac[0].u_cmul/p_re[30]
   *u_cmul/ii_high*        -1.26  u_engine.u_combiner/g_mac[0].u_cmul/ii_high[22]
   *u_lane/s1_a_im_neg*    -1.47  u_engine.u_gram/g_lane[1].u_lane/s1_a_im_neg[15]
   *u_convolver/*          -1.37  u_engine.u_convolver/partial_im[0][123]
   *u_sequencer/*          -0.54  u_sequencer/entry_q[111]
   *u_lane/acc_re*         -0.36  u_engine.u_gram/g_lane[1].u_lane/acc_re[1][32]
   *u_combiner/acc_re*     -0.34  u_engine.u_combiner/acc_re[35]
   *u_status/*             +1.39  u_status/counters[101]

The early sign-off (``signoff run --early``) passed lock, sdc, constrained,
exceptions and the tap rule on this database. The floorplan check passed every
item but one: 30 of the 344 SRAM pin drivers lay up to 17.4 um from their pin.

2 Diagnosis and fixes
=====================

Leaving out the adder map took 7 ns off the worst path. What is left is logic
depth, which the RTL must fix:

* The multiplier's stages take 11 to 13 ns. It now has three stages (commit
  449a995).
* The convolver's partial sums took the chip rotation mux and a 21-bit add in
  one cycle (11.8 ns on the worst path). The rotated terms are now registered
  at the step, with no change of latency.
* The Gram lane negated the imaginary part of its operand in the same cycle as
  the 62-way copy read (12.4 ns). The multiplier now subtracts the a_im x b_re
  byte products in its second stage instead, so the operand registers take the
  copy word as it is.
* The pin-driver hook placed the clkinv_8, the clkinv_4 and the flop on one
  line 2.5 um apart, so that neighbouring pins pushed each other out. Each cell
  now takes its own row along south and north edges, and cells sit end to end
  along west and east edges. A trial on this run's global placement left 6 of
  344 drivers at up to 15.0 um.

The SRAM pin slew is the second attempt at the specification's 0.04 ns limit
(the first was run P1 with a clkinv_2). The clkinv_4 input is driven by the
wrapper flop over a held net that repair cannot buffer, so its edge reaches
1.6 to 2.1 ns where the flop lies far away.
