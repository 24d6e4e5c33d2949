==================================================
Run P1: first placement with the stock multipliers
==================================================

Run P1 took the first full RTL (three Gram lanes, clkinv_2 and clkinv_8 pin
drivers) through synthesis, floorplan, global and detailed placement with
``make place``. Synthesis used the flow's stock speed script with its full-adder
map. A trial before it, with the area script, an empty adder map and
``-noabc``, gave 176,460 cells, more than 1.5 times the specification's cell
ceiling of 80,000, so it was not placed.

1 Results
=========

The placed design was timed at both corners with ideal clocks and placement
parasitics, from the functional SDC. The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells after synthesis
     - 81,598 (about 19,800 flops)
   * - Core
     - 3,056 x 2,181 um, 46.1% utilization, aspect 1.401
   * - Setup, ss_100C_1v60
     - WNS -9.24 ns, TNS -4,840.67 ns
   * - Hold, both corners
     - +0.10 ns
   * - SRAM address and mask pins
     - 172 of 172 over 0.040 ns, worst 0.123 ns

The worst path ends on a Gram lane's product register. Its last lines read:

.. code-block:: text

   1  0.006  0.172  1.033  19.410 v u_engine.u_gram/g_lane[2].u_lane/u_cmul/_8644_/COUT (sky130_fd_sc_hd__fa_1)
   1  0.005  0.128  0.747  20.156 v u_engine.u_gram/g_lane[2].u_lane/u_cmul/_9320_/SUM (sky130_fd_sc_hd__ha_1)
                                   20.157   data arrival time
                                   10.920   data required time
                                   -9.236   slack (VIOLATED)

and the SRAM pins read:

.. code-block:: text

   u_chan_bank3/u_macro/wmask0[0]          0.04    0.12   -0.08 (VIOLATED)
   u_chan_bank0/wmask0_q[0]$_DFF_P_/Q      1.50    1.76   -0.26 (VIOLATED)

2 Diagnosis
===========

The 16 x 8 partial products of ``smg_cmul_conj`` were mapped as arrays of
``fa_1`` and ``ha_1`` cells with ripple carries, about 0.5 to 1.0 ns a stage at
the slow corner, so one product stage took 20 ns. The RTL pipelining (two
stages a complex product) is sound. The mapping is not.

At the SRAM pins, a ``clkinv_2`` driving the 20 fF input of the ``clkinv_8``
gives an edge of about 0.12 ns at ss_100C_1v60 (its Liberty table), and the
``clkinv_8`` then cannot reach 0.04 ns. Synthesis also merged the four
registered ``wmask0`` bits of each wrapper into one flop, whose output net
was held dont_touch, so nothing could repair its 1.76 ns edge.

3 Fixes taken into run P2
=========================

* Booth multipliers with Kogge-Stone carry chains in synthesis
  (``SYNTH_OPERATIONS_ARGS``).
* ``GRAM_LANES`` set to 2, the count nearest the 40,000-cell estimate (see the
  specification's unit table).
* Pin drivers changed to ``clkinv_4`` then ``clkinv_8``.
* The floorplan's repair of the synthesis buffer tree is skipped
  (``REMOVE_ABC_BUFFERS``), since timing is repaired after placement.

Not checked in this run: the early sign-off, the power grid check and the shift
mode at the real design.
