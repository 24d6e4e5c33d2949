==========================
Pamba-SMG Specification
==========================

Pamba-SMG is the beamformed system-matrix generator of the TD-SCDMA NodeB uplink
chip. For each carrier-slot it folds the channel estimates of 8 antennas with
the beam weights of up to 16 codes, spreads each code's effective channel into a
31-chip combined response, and sends the band of the Gram matrix of the
joint-detection system matrix to the joint detector. One instance serves 18
carrier-sectors (3 sectors x 6 carriers) with 4 uplink slots each, so 72
carrier-slots in every 5 ms subframe, at spreading factor 16 and with 16-tap
channel windows. It is one flat level (``smg``, top module ``smg_top``) on
sky130hd with eight SRAM macros, closed at 85 MHz. What is seen at the ports and
registers is given in the Pamba-SMG Interface Specification.


1 Design
========

1.1 Data flow
-------------

Data flows from west to east. Channel estimates enter on the west edge and are
written to four channel banks. The beam combiner reads two antennas per cycle
from the banks and two weights from the weight memories on the south side, and
forms each code's 16-tap effective channel. The code convolver spreads it into a
31-chip combined response, which is written to the response memory. The Gram
array reads the responses, forms the lag-0 and lag-1 blocks, rounds them and
writes them to the band staging memory. The band streamer sends them out on the
east edge. The update sequencer starts a full update when a carrier-slot's
channel block and weight set are both complete, or a single-beam update when a
single-beam weight block is waiting.

1.2 Units
---------

The units are listed below with their first size estimates, the sizes
measured by plain Yosys synthesis (synthesis and ABC mapping to the typical
Liberty, every flop counted as a cell) and the sizes of the flow's own
synthesis of run P13 (Booth multipliers, area script, hierarchy kept), all with
``GRAM_LANES`` = 2. The planned size of the block was corrected at RTL freeze
to 100,000 cells, the flow's count of run P13 (100,516), and its ceiling is
200,000. Units below the flow's hierarchy threshold are counted in the top
level there.

.. list-table::
   :header-rows: 1
   :widths: 15 19 30 12 12 12

   * - Unit
     - Module
     - Function
     - First estimate
     - Plain Yosys
     - Flow, run P13
   * - Channel ingest
     - ``smg_chest_ingest``
     - side and bank select, write addressing
     - 1,000
     - 195
     - top level
   * - Weight ingest
     - ``smg_weight_ingest``
     - weight sets, beam buffer, single-beam copy
     - 500
     - 1,224
     - top level
   * - Beam combiner
     - ``smg_combiner``
     - two complex MACs per cycle, conjugate weights
     - 4,000
     - 13,944
     - 15,725
   * - Code convolver
     - ``smg_convolver``
     - chip sequence, 31 complex accumulators
     - 4,000
     - 4,862
     - 8,860
   * - Gram array
     - ``smg_gram``, ``smg_gram_lane``
     - ``GRAM_LANES`` complex MAC lanes, two copy slots, rounding
     - 13,000 (3 lanes)
     - 26,467 (2 lanes)
     - 36,986
   * - Band streamer
     - ``smg_band_out``
     - staging reads, 64-bit output
     - 1,000
     - 1,418
     - 2,033
   * - Update sequencer
     - ``smg_sequencer``
     - full and single-beam updates, arbitration, entry capture
     - 1,000
     - 6,256
     - 1,100
   * - Register file
     - ``smg_regs``, ``smg_entry_group``
     - AXI4-Lite slave, configuration tables (about 9,200 bits), the entry
       table in nine groups of eight entries behind one read port
     - 16,000
     - 17,991
     - 32,029
   * - Status
     - ``smg_status``
     - core-domain counters and sticky flags
     - in the register file
     - 528
     - 553
   * - Engine
     - ``smg_engine``
     - groups the combiner, convolver, Gram array and streamer
     - none of its own
     -
     -
   * - Wrappers
     - ``smg_sram_512x32``, ``smg_sram_256x32``, ``smg_pin_driver``,
       ``smg_clock_gate``, ``smg_reset_sync``
     - macros and their pin drivers, ``sdlclkp`` gates, synchronizers
     - small
     -
     - 1,356

In plain Yosys the whole block comes to about 72,000 cells at 2 lanes and
about 82,500 at 3 lanes, against the first estimate of 40,000, and the flow's
synthesis of run P13 gives 100,516 with its Booth multipliers and Kogge-Stone
carry chains. The estimate missed the 16 x 16 complex
multipliers, which take about 6,000 cells each (four at 2 lanes, two in the
combiner and one in each Gram lane), and the Gram array's two 31-word copies.
In that trial the sequencer was larger than planned because capturing an
entry took its own 72:1 multiplexer over 145 bits. The entry table now has one
read port, shared with AXI reads, which took 19,376 cells out (section 4.1).

``GRAM_LANES`` (2 to 4) is the sizing parameter of ``smg_top`` and ``smg_gram``.
Three lanes were planned. Two were chosen after the first synthesis, because 2
is the count that brings the total nearest to 40,000 cells and both cycle goals
are met with it (section 4.5). The count is readable in CAPABILITY.


2 Arithmetic
============

2.1 Words and rounding
----------------------

Every complex word holds a 16-bit two's-complement I part in bits [31:16] and Q
part in bits [15:0]. I and Q are computed as separate integers. Two helper
functions are used, where the shift is arithmetic (floor):

* rnd(x, s) = (x + 2^(s-1)) >> s for s >= 1, and rnd(x, 0) = x.
* sat16(x) = min(max(x, -32768), 32767).

The model and the RTL agree bit for bit on the steps below. The project's
reference model (``model/smg_model.py``) implements them and raises an error
wherever a sum leaves its accumulator width.

2.2 Beam combiner
-----------------

For code k, window tap t (0 to 15), with h = h[a][16 win_k + t] and w = w[k][a]:

* acc_re = sum over a of (w_re h_re + w_im h_im)
* acc_im = sum over a of (w_re h_im - w_im h_re)
* g_k[t] = sat16(rnd(acc, 15)) per part

2.3 Chip sequence and convolver
-------------------------------

Chip q (0 to 15) of code k has the sign bit b = parity(n_k AND q) XOR scr[q]
(Walsh-Hadamard order, scr from SCRAMBLE of the carrier-sector) and the rotation
r = (q + 2b) mod 4. The chip value is j^r, so r = 0, 1, 2, 3 gives +1, +j, -1,
-j and the convolver only adds, subtracts and swaps parts. Chip n (0 to 30) of
the combined response is

* acc = sum over t with 0 <= n - t <= 15 of g_k[t] c_k[n - t]
* b_k[n] = sat16(rnd(acc, 2)) per part

An inactive code (mask bit 0) has b_k = 0 and is not computed.

2.4 Gram entries
----------------

Each product p(x, y) = conj(x) y is rounded by one bit per part ahead of the
accumulator: p_re = x_re y_re + x_im y_im, p_im = x_re y_im - x_im y_re, and
the accumulated term is rnd(p, 1). The entries are

* lag 0, i <= k: T0[i][k] = sum over n = 0..30 of rnd(p(b_i[n], b_k[n]), 1)
* lag 1, all i, k: T1[i][k] = sum over n = 0..14 of rnd(p(b_i[n + 16], b_k[n]), 1)
* output entry = sat16(rnd(T, BAND_SHIFT)) per part

An entry that involves an inactive code is 0. A saturation event is raised for
an entry when either part clips. Only the upper triangle of the Hermitian lag-0
block (i <= k) is computed and sent. Note that the rounding floors halves, so a
lower-triangle entry computed the same way would differ from the conjugate by up
to 31 in its imaginary part before the shift. The band index of each
entry is given in the Pamba-SMG Interface Specification, section 3.4.

2.5 Accumulator widths
----------------------

The widths follow from full-scale inputs (every part -32768), as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Sum
     - Largest magnitude
     - Needs
     - Width
   * - combiner
     - 8 antennas x 2 x 2^30 = 2^34
     - 36 bits
     - 36
   * - convolver
     - 16 taps x 2^15 = 2^19
     - 21 bits
     - 21
   * - Gram, lag 0
     - 31 x 2^30 = 33,285,996,544, below 2^35 = 34,359,738,368
     - 36 bits
     - 36
   * - Gram, lag 1
     - 15 x 2^30
     - 35 bits
     - 36

A product p_re reaches 2^31, and rnd(p, 1) reaches 2^30 in either part
(p_im is at most 2,147,450,880). Without the one-bit rounding, 31 lag-0 terms
would reach 31 x 2^31 = 6.66e10, which wraps a 36-bit accumulator (limit
3.44e10). The rounding keeps each lane's accumulate to one 36-bit complex add
with its clear mux in one cycle.


3 Memories
==========

3.1 Macros
----------

All memories are ``sky130_sram_*_1rw1r`` macros behind one wrapper each. Their
Liberty is typical only, so every figure that rests on it is an estimate and the
instances carry a 10% derate. The instances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 22 10 10

   * - Instances
     - Macro
     - Size (um)
     - Contents
     - Port 0 (RW)
     - Port 1 (R)
   * - ``u_chan_bank0`` to ``3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54
     - bank 2 side + parity: 4 antennas x 128 taps
     - ingest writes
     - combiner reads
   * - ``u_weight_mem0``, ``1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5
     - even and odd antennas, 4 sets x 16 codes x 4 antennas
     - ingest writes
     - combiner reads
   * - ``u_resp_mem``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54
     - 16 codes x 31 chips
     - convolver writes, Gram reads when free
     - Gram reads
   * - ``u_stage_mem``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54
     - 392 rounded entries
     - Gram writes
     - streamer reads

3.2 Memory maps
---------------

The address of each word is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Memory
     - Address
   * - channel bank (side s, parity p)
     - 128 (a >> 1) + t for antenna a with a & 1 = p
   * - weight memory p
     - 64 set + 4 k + (a >> 1) for antenna a with a & 1 = p
   * - response memory
     - 32 k + n, n = 0 to 30 (word 31 unused)
   * - staging memory
     - band index, 0 to 391

3.3 Wrapper timing
------------------

The wrapper registers enable, write enable, address and data on the rising edge,
so a request in cycle N reaches the macro's inputs at edge N + 1. The macro
latches them at that edge, its read data appears after the falling edge, and the
wrapper captures it at the next rising edge. A read requested in cycle N
therefore gives data in cycle N + 3, held until the next read result, and a
write requested in cycle N lands in the array in cycle N + 2. Each address and
mask pin carries a 0.04 ns slew limit in the macro's Liberty, so each is driven
by its own pair of inverters after the wrapper flop (``smg_pin_driver``), a
``clkinv_4`` followed by a ``clkinv_8`` in the RTL. The flow sizes them up to
an ``inv_16`` and a ``clkinv_16`` after a four-drive flop (section 3.4). The design review estimated about
0.033 ns for a ``clkinv_8`` at ss_100C_1v60 into the 6.9 fF pin and a few um of
wire, but that figure is the cell table's 20 to 80% time. Measured over the
macro's 10 to 90% it is 0.047 ns, over the limit (section 3.4). The first stage
is a ``clkinv_4``, because a ``clkinv_2`` driving the 20 fF ``clkinv_8`` input
gives about a 0.12 ns edge at that corner, which left these pins at up to
0.123 ns in the first layout run. A port 1 read and a port 0 write of the same
word in one cycle are never issued.

3.4 Address and mask pin slew
-----------------------------

The macro's Liberty measures slew between 10% and 90% of the supply, and the
sky130hd tables between 20% and 80%. The timer converts a driver's table slew
by 0.8 / 0.6 at the macro pin, so the 0.04 ns limit is 0.030 ns in the cells'
own terms. The pin load is the 6.89 fF pin capacitance plus the wire to a driver
just outside the 5 um halo, taken as 6 um of met1 at 0.172 fF/um (the
platform's setRC, 7.92 fF in all). The figures below were computed by
``scripts/pin_slew_table.py`` from the ss_100C_1v60 and tt_025C_1v80 tables,
interpolated as the timer does, for the sdfxtp_1 wrapper flop clocked by a
0.15 ns edge, 10 um from the first stage and 3 um between stages. The table
gives the slew at the pin in ns (10 to 90%) for each strong last stage, fed by
an ideal 0.01 ns edge, by the present ``clkinv_4``, and by the best chain of up
to two stages of any size found between the flop and it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Last stage
     - ss, ideal edge
     - ss, after ``clkinv_4``
     - ss, best chain
     - tt, ideal edge
     - tt, after ``clkinv_4``
     - tt, best chain
   * - ``clkinv_8``
     - 0.039
     - 0.047
     - 0.039
     - 0.024
     - 0.031
     - 0.024
   * - ``clkinv_16``
     - 0.033
     - 0.057
     - 0.036
     - 0.021
     - 0.036
     - 0.024
   * - ``inv_8``
     - 0.048
     - 0.053
     - 0.048
     - 0.030
     - 0.035
     - 0.030
   * - ``inv_12``
     - 0.044
     - 0.055
     - 0.044
     - 0.027
     - 0.036
     - 0.028
   * - ``inv_16``
     - 0.042
     - 0.059
     - 0.042
     - 0.027
     - 0.038
     - 0.027
   * - ``bufinv_8``
     - 0.069
     - 0.069
     - 0.069
     - 0.042
     - 0.042
     - 0.042
   * - ``bufinv_16``
     - 0.066
     - 0.066
     - 0.066
     - 0.042
     - 0.042
     - 0.042
   * - ``buf_8``
     - 0.062
     - 0.062
     - 0.062
     - 0.038
     - 0.038
     - 0.038
   * - ``buf_12``
     - 0.059
     - 0.059
     - 0.059
     - 0.036
     - 0.036
     - 0.036
   * - ``buf_16``
     - 0.063
     - 0.063
     - 0.063
     - 0.041
     - 0.041
     - 0.041
   * - ``clkbuf_8``
     - 0.077
     - 0.077
     - 0.077
     - 0.046
     - 0.046
     - 0.046
   * - ``clkbuf_16``
     - 0.070
     - 0.070
     - 0.070
     - 0.042
     - 0.042
     - 0.042
   * - ``bufbuf_8``
     - 0.070
     - 0.070
     - 0.070
     - 0.042
     - 0.042
     - 0.042
   * - ``bufbuf_16``
     - 0.068
     - 0.067
     - 0.067
     - 0.044
     - 0.044
     - 0.044

Only ``clkinv_16`` and ``clkinv_8`` stay under 0.04 ns at ss_100C_1v60, and
only when their input edge is short: 0.083 ns or less for ``clkinv_16`` and
0.049 ns or less for ``clkinv_8`` at 6 um. At 12 um a ``clkinv_8`` misses even
with an ideal edge (0.042 ns). Every buffer misses at ss_100C_1v60, because its
own output stage is no stronger than a ``clkinv_8`` and the tables' fastest
edge is already too slow. At tt_025C_1v80 the present pair meets the limit with
0.031 ns.

The RTL fixes the driver as the wrapper flop followed by two inverters, so only
their sizes can change. The next table compares the present cells with the best
sizes found among the sdfxtp and inverter cells, at 6 and 12 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flop, first, second
     - ss, 6 um
     - ss, 12 um
     - tt, 6 um
     - tt, 12 um
   * - ``sdfxtp_1``, ``clkinv_4``, ``clkinv_8``
     - 0.047
     - 0.049
     - 0.031
     - 0.032
   * - ``sdfxtp_4``, ``inv_16``, ``clkinv_16``
     - 0.037
     - 0.038
     - 0.025
     - 0.025

The estimate agrees with the routed layout of run P13e, which was extracted
with the maximum calibre rules at ss_100C_1v60. Its 140 address pins read 0.044
to 0.059 ns there (median 0.047 ns) and 0.029 to 0.038 ns at tt_025C_1v80
(median 0.032 ns), against 0.047 ns and 0.031 ns above. Their pin nets carry
0.7 to 7.2 fF of wire (median 1.2 fF, about 7 um). The 32 mask pins are slower,
0.069 to 0.073 ns and 0.045 to 0.047 ns, because one ``wmask0`` flop drives the
four ``clkinv_4`` inputs of its macro and gives them a 0.75 ns edge at
ss_100C_1v60. With that sharing no sizing of the flop and the two inverters was
found under 0.044 ns at ss_100C_1v60.

Every address and mask pin is therefore driven by ``sdfxtp_4``, ``inv_16`` and
``clkinv_16``, which the floorplan step sizes before any repair and holds, and
the pin driver placement aims to keep within 12 um of the pin (on run P16,
126 of 344 drivers lay beyond 15 um). Synthesis keeps one
``wmask0`` flop for each mask pin, so the mask pins take the same chain as the
address pins and no pin is left to a limit that no cell meets.


4 Updates and cycle budget
==========================

4.1 Sequencing
--------------

One update runs at a time. When the engine is idle, the sequencer grants a
waiting single-beam block first. Otherwise it examines the oldest complete
channel block and captures, at one core edge, the carrier-slot's 128-bit entry,
its enable bit, the scrambling word and BAND_SHIFT through a registered select
of the table multiplexer. The table has one 72-way read port, shared with AXI
reads of ENTRY words. Its select is an ``axi_clk`` register that follows the
examined carrier-slot, except that an AXI entry read takes it for the AXI cycle
before its data edge. The capture waits until the select holds the examined
carrier-slot, one or two core cycles, or up to two more behind an AXI entry
read. It starts the full update when the slot is enabled and
the weight set of the same carrier-slot is READY, and otherwise skips the block
or waits, by the rules of the Pamba-SMG Interface Specification, section 5.1.
The weight ingest keeps a 72-bit map of carrier-slots whose full set broke, so
that such a side is skipped at once, and a second map of carrier-slots whose
channel block was lost before their set, which the channel ingest reports with
its carrier-slot. Each of the four sets has a flag for a set known to be stale.
Any other skip for lost weights is signalled to the weight ingest, which keeps
the skipped carrier-slot in a third 72-bit map while the READY and FILLING sets
may all be stale, recognizes its late set there and frees the stale READY sets,
and returns a hold that defers a further such skip until the weight stream has
presented its next full set after a loss or a core reset.
After each start or skip it waits three cycles before it examines the tables
again, so that the side and set commands have taken effect and the engine has
dropped ``upd_idle``.

A single-beam block is checked at its last beat and again at its grant. A full
update whose examination began before that last beat can still start ahead of
the grant, so the second check is needed. The grant term of single-beam updates
is written as one AND of named signals, so that revision B1 can add one term by
metal (section 11). The outcomes seen at the ports are given in the Pamba-SMG
Interface Specification, sections 4 and 5.

4.2 Combine and convolve
------------------------

The combiner folds 8 antennas with two complex MACs per cycle, so a code takes
16 taps x 8 antennas / 2 = 64 cycles and the combine phase of a full update
1,024 cycles. A tap reaches the convolver at most 13 cycles after its first
channel read (read, capture, three multiplier stages, four accumulate cycles,
rounding). The plan's 12 cycles assumed a two-stage multiplier, and the
convolver's tap buffer depends on the tap rate, not on this latency. The convolver adds each tap into 16 of its 31 accumulators and
writes the 31 chips while the next code is combined.

4.3 Gram code jobs
------------------

The Gram array works in code jobs. Code k's job forms the lag-0 entries (i, k)
and the lag-1 entries (i, k) and (k, i) for each partner code i already present,
which is i <= k in a full update and all 16 codes in a single-beam update. A
partner i < k costs 31 + 2 x 15 = 61 complex MACs and the partner i = k costs
31 + 15 = 46. The counts per update are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Update
     - Complex MACs
     - Gram cycles at 2 lanes
   * - Full
     - 136 x 31 + 256 x 15 = 8,056
     - 4,028
   * - Single-beam
     - 16 x 31 + 31 x 15 = 961
     - 481

A job is split into one task per partner, and each task goes to the first free
lane. Task (k, i) streams partner i's response once from the response memory.
Word n feeds the lag-0 MAC of T0[i][k] with copy word n and one lag-1 MAC, words
0 to 14 with copy word n + 16 for T1[k][i] and words 16 to 30 with copy word
n - 16 for T1[i][k]. The diagonal task (i = k) skips the lag-1 MACs of words 16
to 30. A lane therefore takes about one word every two cycles, and two lanes
need about one memory word per cycle.

Code k's response is held in one of two register copies of 31 words (copy
slots), each with one read port per lane. From code 3 on the jobs run behind the
convolver, so in a full update each job loads its copy from the response memory.
The second slot lets the lanes move into job k + 1 while the tasks of job k
finish. A slot is freed when the task generator has moved past its job and no
lane holds a task of it.

A single-beam update of code c has one job. It takes its copy from the
convolver's rounded write stream and issues no load reads. Its partner reads
start before the copy is complete, and its MACs wait for it. The last partner is
split into three tasks (its lag-0 entry, T1[c][15] and T1[15][c]), so that the
lanes share the tail of the job. The new response of code c is written back to
the response memory for later single-beam updates.

Each lane has operand registers, three product stages, one 36-bit accumulate
with its clear, a lag-0 and a lag-1 accumulator and two holding registers. The
first product stage forms the 16 byte products of the four real products (8 x 8
bits, lower bytes unsigned). The second adds them by weight into a low, a middle
and a high partial sum per part, and the third forms the product. The
imaginary part subtracts its a_im x b_re byte products in the second stage, so
no operand is negated ahead of the multiplier. The one-bit
rounding of section 2.4 enters the low sum as a carry-in, so it needs no adder
of its own. Two product stages were not enough at ss_100C_1v60 (run P2).
A shared writer takes one holding register per cycle in turn, computes
sat16(rnd(T, BAND_SHIFT)) in three stages (bias add, arithmetic shift, clip) and
writes the entry to the staging memory, with a saturation event for an entry
with a clipped part. Entries that involve an inactive code are written as zeros
by tasks without MACs.

4.4 Port schedule and band order
--------------------------------

The response memory's ports are assigned every cycle by the fixed priorities
listed below. No port is requested twice in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - First
     - Second
     - Third
   * - port 0 (RW)
     - convolver write of one chip
     - copy load, word w + 1
     - partner read of one lane
   * - port 1 (R)
     - copy load, word w
     - partner read of one lane
     -

The schedule rests on these rules:

* The convolver writes at most one chip per cycle, in the order n = 0 to 30 at
  address 32 k + n. Its write always wins port 0, so it is never stalled.
* A code counts as written in the cycle after its chip 30 is requested, and only
  written codes are read. Codes are written in order, so a port 1 read never
  meets a port 0 write of the same word. In a single-beam update the beam code is
  rewritten while the lanes read the other 15 codes, and the beam code's own
  task waits until it is written.
* A copy load, in a full update only, reads the 31 words of one code, two per
  cycle when port 0 is free. It starts when the code is written and a copy slot
  is free.
* A lane has at most six partner words outstanding. Requesting lanes are served
  in an order that rotates by one lane every cycle, the first requester on port 1
  and the second on port 0.
* Read data is captured in the wrapper (cycle N + 3) and again in the Gram array
  (cycle N + 4) before it enters a lane buffer or a copy slot.

The staging memory's ports are used as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - port 0 (RW)
     - Gram write of one rounded entry at its band index, otherwise the odd entry
       2m + 1 of the pair being read
   * - port 1 (R)
     - even entry 2m of the pair being read

A pair is read with both ports in one cycle, and only in a cycle without a Gram
write, so a read never meets a write. A write requested in cycle N is seen by
every pair read requested from cycle N + 1 on.

Bands are sent in the order in which their updates started. The streamer holds
at most two updates, one sending and one computing, and ``upd_idle`` is low
while two are queued or while the Gram array is busy. The pair order within an
update is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Update
     - Pair order
     - A pair is read once
   * - Full
     - pairs 0 to 195 in increasing order
     - lag 0: the job of its higher code (that of entry 2m + 1) has written all
       its entries. Lag 1, row r and columns 2j and 2j + 1: jobs up to
       max(r, 2j + 1) have.
   * - Single-beam, code c
     - for each partner i = 0 to 15 in turn, the lag-0 pair of
       (min(i, c), max(i, c)), the lag-1 pair of (i, c) for i other than c, and
       for odd i the lag-1 pair of (c, i - 1) and (c, i). A pair already sent is
       skipped.
     - partners 0 to i have written their entries

In a full update the 68 lag-0 pairs stream during the Gram phase and the 128
lag-1 pairs after job 15. In a single-beam update a lag-0 pair in row c is sent
at its odd entry or at i = c. For c = 0 the pair of (0, 0) and (0, 1) is sent
once, at i = 0, after partner 1 has also written. The last beat carries the
lag-1 pair of (c, 14) and (c, 15).

The staging memory is shared by successive updates under two rules:

* A full update issues no Gram task, and so writes no staging entry, until every
  pair of every earlier update has been read. Pairs read but not yet accepted at
  the port keep the values they were read with.
* A single-beam update writes at once, also while the full update before it
  still sends. A pair of the full update that is read after the single-beam
  update has rewritten one of its entries carries the new value.

4.5 Cycle budget
----------------

An update's time runs from its start to the acceptance of its last band beat,
with ``band_ready`` high. The limits are those of the requirements,
1,100 + 8,100 / ``GRAM_LANES`` cycles for a full update and
180 + 960 / ``GRAM_LANES`` for a single-beam update, where 8,100 and 960 are the
MAC counts of section 4.3, rounded. The plan estimated about 3,430 and 430
cycles at 3 lanes. The cycles measured on the engine alone, from its start, are
listed below for each lane count.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Lanes
     - Full, measured
     - Full, limit
     - Single-beam, measured
     - Single-beam, limit
   * - 2
     - 4,538
     - 5,150
     - 606
     - 660
   * - 3
     - 3,316
     - 3,800
     - 447
     - 500
   * - 4
     - 2,875
     - 3,125
     - 383
     - 420

The testbench's workload run (``+test=workload +seed=1``) measures the block
at 2 lanes as the Pamba-SMG Interface Specification, section 5.4, defines. Its longest full update takes 4,562
cycles against the limit of 5,150. Its longest single-beam update, the worst
over the codes that the run sends, takes 612 cycles against 660. The
single-beam time depends on the code. The testbench's codes test
(``+test=beams,codes +seed=3``) measures each code of a 16-code carrier-slot
in the same way, and its worst is 617 cycles (code 0), inside the limit of
660. The port register of the weight stream added one cycle to each.

A subframe of 5 ms holds 425,000 core cycles. The 72 full updates of the
workload run take 72 x 4,562 = 328,464 of them, and 72 x 5,150 = 370,800 at
the limit. The remaining 96,536 cycles hold 157 single-beam updates of 612
cycles, or 156 of 617.


5 Clocks and timing
===================

5.1 Clocks
----------

Both clocks come from one source outside the block. ``axi_clk`` is divided from
it and arrives in phase with every second ``core_clk`` rising edge, so every
transfer between the domains is synchronous and timed by STA. The clocks are
listed below (SDC names equal the port names).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - func
     - shift
   * - ``core_clk``
     - 11.764 ns (85 MHz)
     - 50 ns (20 MHz)
   * - ``axi_clk``
     - 23.528 ns (42.5 MHz), exactly twice the core period, rising edges
       aligned with ``core_clk``
     - 50 ns, same waveform as ``core_clk``

The AXI period must be exactly twice the core period. At 23.529 ns OpenSTA finds
no common period and leaves a 0.001 ns setup window on every ``core_clk`` to
``axi_clk`` path. With 23.528 ns these paths get an 11.764 ns relationship.
Uncertainty is 0.35 ns for setup and 0.05 ns for hold in both modes. Setup is
closed at ss_100C_1v60 with 5% OCV, and hold at ss and ff.

5.2 Port budgets
----------------

The outside delays are listed below. Each stream's delay applies to both
directions of its handshake, so ``chest_ready`` also leaves 4.1 ns to the
estimator.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Clock
     - Input and output delay
   * - ``chest_*``
     - ``core_clk``
     - 4.1 ns
   * - ``bw_*``
     - ``core_clk``
     - 5.3 ns
   * - ``band_*``
     - ``core_clk``
     - 4.7 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 11.8 ns on the 23.528 ns period
   * - ``scan_*``
     - both, shift mode
     - 10 ns

5.3 Internal budgets
--------------------

About 10.9 ns of logic and wire remain per core cycle after uncertainty and OCV.
The paths that set the pipeline are listed below. Synthesis maps multipliers to
Booth form and the carry chains of adders to Kogge-Stone form, because the stock array
multipliers left the Gram product registers 9.24 ns past the core period after
placement in the first layout run.

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - Path
     - Budget
     - Design
   * - SRAM ``dout`` to capture flop
     - half period, section 5.4
     - capture flop at the pin, no logic
   * - flop to SRAM address and data
     - full period
     - registered in the wrapper, placed at the macro edge
   * - Gram accumulate loop
     - full period
     - Kogge-Stone carry chain, product pipelined ahead
   * - 16 x 16 complex multiply
     - three stages
     - 8 x 8 byte products, then partial sums by weight, then the final sum,
       with Kogge-Stone carry chains
   * - AXI tables to sequencer capture
     - 11.764 ns (``axi_clk`` edge to next ``core_clk`` edge)
     - whole entry captured at one core edge through the read port's
       ``axi_clk`` select register
   * - response memory port 0 to Gram array
     - half period to capture, then a full period
     - captured on the macro's south side, one more cycle to the array
   * - port to first flop
     - period less the port budget
     - skid buffer at every stream port

5.4 SRAM read budget
--------------------

Read data leaves the macro after the falling clock edge, so the capture flop has
half a period. The budget is derived below at ss_100C_1v60.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - half period
     - 5.882
   * - setup uncertainty
     - -0.35
   * - ``dout`` delay after the falling edge (0.529 typical, 10% derate)
     - -0.58
   * - capture flop setup (``dfxtp_1``)
     - -0.30
   * - OCV on about 2 ns of clock latency (5%)
     - -0.10
   * - left for wire and clock skew
     - 4.55

The time is ample. The binding limit is the ``dout`` pin's 27.6 fF
``max_capacitance``. After the flop's 1.7 fF pin, about 26 fF remain, which is
about 130 um of met3 at 0.2 fF/um with coupling. Each read bit is therefore
captured by a flop within about 50 um of its pin, which leaves half of that
length for detours. The ``dout`` delay is an estimate from the typical-only
Liberty.


6 Resets
========

6.1 Structure
-------------

Each domain has its own active-low reset (``core_rst_n``, ``axi_rst_n``) and a
two-flop synchronizer wrapper (``smg_reset_sync``) in its own domain. Assertion
is asynchronous and release is synchronous. ``test_mode`` bypasses the
synchronizers, so in scan test the reset comes straight from the port. The
flops are cleared in three ways:

* The handshake flops at the ports (``chest_ready``, ``bw_ready``,
  ``band_valid`` and the AXI ready and valid flops) are cleared asynchronously
  by the synchronized reset, so a port accepts nothing from the moment its
  domain enters reset.
* Every flop that the other domain reads (configuration tables, CONTROL and the
  enables in the AXI domain, counters and flags in the core domain) is cleared
  synchronously by its own domain's synchronized reset. It changes only on a
  clock edge that STA times.
* Other flops are cleared synchronously or not at all, as their unit needs.

The configuration tables live in the AXI domain. The sequencer captures a
carrier-slot's whole entry at one core edge, and a registered copy of the AXI
reset state stops it from starting an update. Counters and sticky flags live in
the core domain, where their events happen, and the AXI side reads them as
levels.

6.2 Minimum lengths
-------------------

The minimum lengths are listed below. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - one edge for the synchronous clears, three edges for the memory wrappers'
       pipeline to drain, and four ``axi_clk`` edges at which the register file
       reads the cleared counters
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - one edge for the table clears, and eight ``core_clk`` edges for the
       sequencer's registered copy of the AXI reset state and any capture in
       flight

The port behaviour during and after a reset is given in the Pamba-SMG Interface
Specification, section 7.

6.3 Each reset alone and together
---------------------------------

The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Keeps
   * - core alone
     - running update and band stream, channel sides and weight sets (all
       FREE), beam buffer, record of the last full update, counters and flags,
       STATUS state bits
     - configuration tables, CONTROL, enables, scrambling words
   * - AXI alone
     - CONTROL (BAND_SHIFT 20), SLOT_ENABLE, SCRAMBLE, entries, holding buffer,
       AXI transactions in progress
     - running update (it finishes with its captured copy), sides, sets, beam
       buffer, counters and flags
   * - both
     - everything above
     - nothing

While the AXI domain is in reset, no update starts. After an AXI reset alone all
slots are disabled until software enables them, so complete blocks that arrive
before then are skipped and counted. The memories are not cleared by either
reset, because a full update writes all 392 staging entries and every response
it reads before it sends a pair.


7 Modes and scan
================

7.1 Modes
---------

The block has two modes. Mode ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0.
Mode ``shift`` has both at 1, with both clocks at 20 MHz. In shift mode
``scan_en`` holds the clock gates open through their test enable, and
``test_mode`` bypasses the reset synchronizers. The clock gates are
``sky130_fd_sc_hd__sdlclkp_4`` cells behind ``smg_clock_gate``.

7.2 Scan chains
---------------

All flops are scan flops in 8 chains. Each chain stays within one clock domain,
so no lockup latch is needed. The chains are split between the domains in
proportion to their flop counts at the first synthesis, choosing the split that
makes the longest chain shortest. With the AXI domain at about 56% of the flops,
four chains go to each domain (five AXI chains would leave the core chains
longer). With about 9,700 AXI flops (9,216 entry bits, enables, scrambling
words and the holding buffer), the longest chain is about 2,400 flops, so one
load takes about 120 us at 20 MHz. The figure from the first synthesis is
recorded with that run. No chain ends on a synchronizer's first stage, so that
no port is driven by a flop that can go metastable.


8 Floorplan
===========

8.1 Outline
-----------

The core is sized from the synthesized area at 46% utilization (cells and macros
over the core) with an aspect ratio of about 1.4. The eight macros take
6 x 284,538 + 2 x 190,713 = 2,088,656 um^2. In the first layout run (P1, 3
lanes, stock synthesis) the standard cells took about 984,000 um^2, so the core
is

* area = (2,088,656 + 984,000) / 0.461 = 6.67 mm^2
* width = sqrt(1.4 x area) = about 3,055 um, height = about 2,182 um.

Run P1 placed a core of 3,056 x 2,181 um, at 46.1% utilization and an aspect
ratio of 1.401. The
outline follows the synthesized area, so it moves with ``GRAM_LANES`` and the
synthesis settings, and it will be fixed at RTL freeze. A 200 x 200 um keep-out
at the northeast corner (x 2,856 to 3,056 um, y 1,981 to 2,181 um in run P1)
holds the chip's process monitor and its analog feed. It contains no cell, wire,
pin or strap of the block.

8.2 Pins
--------

The pin groups are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Edge
     - Ports
     - Pins
     - Reason
   * - west
     - ``chest_*``
     - 43
     - channel estimator, ingest
   * - east
     - ``band_*``, south of the keep-out
     - 83
     - joint detector, streamer
   * - south
     - ``bw_*`` (48), ``s_axi_*`` (106), ``core_clk``, ``axi_clk``,
       ``core_rst_n``, ``axi_rst_n``, ``test_mode``
     - 159
     - weights and registers, with clock, reset and test pins between the weight and
       AXI groups
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, west of the keep-out
     - 17
     - scan access

8.3 Macros
----------

In the macros' LEF, port 0 has its data pins (``din0``, ``dout0``, ``wmask0``)
on the south edge and its address and controls on the lower west edge. Port 1
has ``dout1`` on the north edge and its address and controls on the upper east
edge. The supply ring's met4 strips run north to south along the west and east
edges under a met4 obstruction, so a macro reaches the horizontal met5 straps
only when it is not rotated. Every macro is therefore placed in R0, MX, MY or
R180, with its writer on the port 0 side and its reader on the port 1 side. The
floorplan script places the macros by query, as listed below (coordinates from
the core's southwest corner).

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Macros
     - Place
     - Orientation
     - Reason
   * - 4 channel banks
     - column at the west edge, x = 60 um, bank 0 at the south
     - R0, MX alternating from the south
     - write ports of a pair share one channel, read ports of neighbours the
       next
   * - 2 weight memories
     - south row at y = 250 um, under the combiner, with a strip under
       them for the ``bw_*`` wires and the write buses
     - R0
     - port 0 faces the south pins, port 1 faces the combiner
   * - response memory
     - centre, above the convolver
     - R0
     - convolver writes from the south, Gram array reads from the north
   * - band staging
     - east, below the keep-out
     - MX
     - Gram array writes from the north, streamer reads from the south

8.4 Bank column channels
------------------------

The bank column holds 4 x 416.54 = 1,666 um of macros and five channels. A
channel needs about 10 um for the pins of each macro edge to escape, one met3
track (0.68 um pitch) for each net that runs along it, and rows for its capture
flops. Addresses and controls enter at the macros' west and east edges and do
not run along the channels. The channels are listed below from the south, with
the planned heights and those of run P1.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 24 14 14

   * - Channel
     - Ports
     - Nets along
     - Flops
     - Planned (um)
     - Run P1 (um)
   * - south end
     - bank 0 write
     - 36
     - none
     - 40
     - 41.0
   * - banks 0 and 1
     - two reads
     - 64
     - 64 capture flops (four rows)
     - 85
     - 83.9
   * - banks 1 and 2
     - two writes
     - 72
     - none
     - 85
     - 83.9
   * - banks 2 and 3
     - two reads
     - 64
     - 64 capture flops (four rows)
     - 85
     - 86.7
   * - north end
     - bank 3 write
     - 36
     - none
     - 40
     - 219.8

A write port runs 36 nets (32 data, 4 mask) along its channel from the west
channel. A pair of read ports runs the 64 captured bits east to the combiner.
The end channels then need 36 x 0.68 + 10 = 35 um, the write channels
72 x 0.68 + 20 = 69 um, and the read channels 64 x 0.68 + 20 = 64 um plus four
flop rows of 2.72 um, 75 um. The column needs at least
1,666 + 2 x 40 + 3 x 85 = 2,001 um. The core of run P1 is 2,181 um tall, and
the height left over goes to the north end channel. If the synthesized area
gives an outline shorter than 2,001 um, the banks go in two columns of two, with
the read ports facing one middle channel.

8.5 Logic regions and routing
-----------------------------

The logic regions follow the data flow. The ingest sits in the 60 um west
channel, the combiner north of the weight memories, the convolver south of the
response memory and the Gram array north of it. The streamer sits south of the
band staging memory, beside the band pins on the east edge. The Gram array's
writes reach the staging memory through the channel between its north edge and
the keep-out. The sequencer and register file sit in the southeast near the AXI
pins. Signals use met1 to met4, and soft blockages keep the channels at the
macro mouths clear enough to route.


9 Power grid
============

Standard-cell rails on met1 join vertical met4 straps over the logic regions.
Horizontal met5 straps follow the chip's pitch, taken as 180 um, with one VPWR
and one VGND strap 3.1 um wide per pitch. They cross every macro and join its
vertical met4 supply strips by via4. No strap enters the keep-out.

Met5 is the top metal, so the chip feeds the straps only along met5 from the
block's edges. The IR sources are therefore the west and east ends of each met5
strap, and the straps in the keep-out's band (y above 1,981 um in run P1) end at the
keep-out and are fed from the west alone. Static drop is held to 3% per rail
(54 mV of 1.8 V) at the typical corner, with each SRAM taken as 3 mW. The
resulting capacity is estimated below from met5 alone (0.0285 ohm per square)
for the outline of run P1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Strap
     - Resistance
     - Worst drop for current I spread evenly
     - Current for 54 mV
   * - full width, fed at both ends (3,056 um)
     - 28 ohm
     - I R / 8
     - 15.4 mA
   * - keep-out band, fed from the west (2,856 um)
     - 26 ohm
     - I R / 2
     - 4.1 mA

With 11 full-width straps per net, the straps carry about 170 mA per rail
(about 300 mW at 1.8 V), against 24 mW for the eight SRAMs and the standard
cells' share, which the sign-off analysis takes from the workload run. The band
straps carry the least, and the analysis checks them first. These figures are
estimates because the SRAM Liberty is typical only. The sign-off analysis uses the same sources.


10 Clock tree
=============

Both clocks enter on the south edge. Each port drives a ``clkbuf_16`` beside its
pin and then a ``clkinv_16`` trunk to the centre of its registers (section
10.1). The ``core_clk`` trunk splits four times, each time at the median of the
registers across the longer side of their box, into 16 taps of about 660
registers each. ``axi_clk`` has one tap for the register file's clock gates and
one for the registers it clocks directly. The tree builder then clusters the
sinks below each tap and behind each gate. A clock net whose pins exceed
200 ps at ss_100C_1v60 gets a stronger driver or a second one in parallel, so
that the clock pins stay within 150 ps at tt_025C_1v80.

The tree is then balanced at ss_100C_1v60, in three steps, each measured
again after every change.

1. Delay cells between the earlier clock's port and its input buffer bring
   the two mean latencies within 100 ps.
2. Every tap and gate of both clocks is brought to the latest of them, with
   delay cells ahead of its input.
3. Every buffer that drives registers is brought to one target shared by both
   clocks, the 90th percentile of their arrivals. An early one gets delay cells
   ahead of it, and a late one is fed from the input of the buffer above it,
   which removes a stage. Each round ends within 120 ps of the target.

The balance works at ss_100C_1v60 alone, and the two trees scale apart
towards ff_n40C_1v95. The mean latency of ``axi_clk`` (a root delay cell,
97 clock gates and ``clkbuf_16`` stages) grows by 2.66 times from ff to ss,
and that of ``core_clk`` (an inverter trunk that carries more wire) by 2.53
times. A later
round of the routed ECO (section 10.3) therefore replaces ``axi_clk``'s
root delay cell, a ``clkdlybuf4s50_2``, by a ``clkdlybuf4s50_1`` where the
means lie over 100 ps apart at a corner (``ECO_AXI_ROOT``), and keeps the
exchange only when it narrows the widest gap over the corners. Into its
8.8 fF load the weaker cell rises 46 ps sooner at ss and 4.8 ps later at ff
by the Liberty tables of those corners, but its slower edge (119 to 154 ps
at ss at the input buffer, over the trunk stages' 150 ps of section 10.1)
slows the next stage, so the mean moves by less. On run P16p the gap went
from +114.3 to +88.2 ps at ss and from -57.3 to -45.0 ps at ff.

A slew repair after the balance splits drivers in place, without adding a
stage, and the leaves are balanced again to the same target. The port budgets of
section 5.2 count from each clock's mean arrival at its registers, so every
register on a port path must arrive within 0.5 ns of that mean at every corner.
A single target for every leaf meets this for every register, not only the
port registers, and also keeps the two clocks' means together. Run P13 showed
the need for the order. Its slew repair ran after its balance and left the
taps of the east half 1.2 ns ahead of the west half.

The 16 SRAM clock pins (``clk0`` and ``clk1`` of eight macros) join the tree
after the balance, each through its own ``clkbuf_8`` from the input net of a
nearby leaf buffer, one pin a net, aimed 0.4 ns ahead of the mean arrival at
its wrapper's registers at ss_100C_1v60, about 0.15 ns at ff_n40C_1v95. The
address and mask pins are driven through held inverters that hold repair
cannot delay, and an early macro clock gives them hold margin. The read data
leave after the falling edge and the inputs have most of a cycle, so neither
path needs the 0.4 ns (section 5.4). The local slew repair and the leaf
balance then run again, since the new loads slow the leaves beside them.

10.1 Trunk stages
-----------------

The trunk's stage cell and spacing are set by the 150 ps clock slew limit at
ss_100C_1v60. A stage is one cell driving its wire, with the next stage's input
pin at the far end (plain stage) or two of them at a branch point (branch
stage). The cell's delay and output slew are read from the NLDM tables at the
whole wire and pin load, with the input slew of the identical stage before it,
repeated until it settles. The wire adds its Elmore delay, and its slew adds to
the cell's as the root of the sum of squares, taking 2.2 times the Elmore delay
for the wire. Two wire models are used. The placement estimate gives met3
0.157 ohm/um and 0.215 fF/um. The max extraction rules of the PDK give 0.232
ohm/um and 0.252 fF/um for a minimum-width met3 wire between neighbours at
minimum spacing, over met2 and under met4. Met4 allows an equal or longer
stage for every cell, so met3 sets the limits.

The longest stage within 150 ps, on a 50 um grid from 100 to 1,000 um, is
listed below with its delay per mm. The table is printed by
``scripts/clock_stage_table.py --rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 23 23

   * - Cell
     - Input pin (fF)
     - Plain, estimate
     - Plain, max RC
     - Branch, max RC
   * - ``clkinv_8``
     - 21.6
     - 200 um, 830 ps/mm
     - 200 um, 911 ps/mm
     - 100 um, 1,739 ps/mm
   * - ``clkinv_16``
     - 40.8
     - 350 um, 514 ps/mm
     - 300 um, 606 ps/mm
     - 150 um, 1,221 ps/mm
   * - ``inv_12``
     - 27.0
     - 200 um, 651 ps/mm
     - 200 um, 708 ps/mm
     - 100 um, 1,431 ps/mm
   * - ``inv_16``
     - 34.9
     - 250 um, 543 ps/mm
     - 250 um, 592 ps/mm
     - 100 um, 1,424 ps/mm
   * - ``bufinv_16``
     - 7.1
     - 300 um, 1,303 ps/mm
     - 250 um, 1,558 ps/mm
     - 250 um, 1,597 ps/mm
   * - ``clkbuf_8``
     - 4.2
     - 150 um, 1,986 ps/mm
     - 150 um, 2,084 ps/mm
     - 150 um, 2,155 ps/mm
   * - ``clkbuf_16``
     - 7.9
     - 300 um, 1,082 ps/mm
     - 250 um, 1,292 ps/mm
     - 200 um, 1,578 ps/mm
   * - ``buf_12``
     - 9.4
     - 250 um, 1,064 ps/mm
     - 250 um, 1,123 ps/mm
     - 200 um, 1,378 ps/mm
   * - ``buf_16``
     - 13.9
     - 300 um, 935 ps/mm
     - 250 um, 1,117 ps/mm
     - 200 um, 1,404 ps/mm
   * - ``bufbuf_16``
     - 2.4
     - 350 um, 1,543 ps/mm
     - 250 um, 2,093 ps/mm
     - 250 um, 2,107 ps/mm

Delay per mm falls with stage length across the whole range for every cell,
so the longest stage within the limit is also the fastest one. ``clkinv_16`` is
the fastest trunk cell under both models. Its plain stage is held to 300 um and
its branch stage to 150 um, which keeps the far-end slew within 140 ps and
143 ps under the max rules, and below 90 ps at tt_025C_1v80. At 350 um the
plain stage reaches 154 ps under the max rules. The extraction rules of the
flow's final report give 0.296 fF/um for the same wire, and under them the
plain stage reaches 154 ps at 300 um. Where sign-off extracts with those rules,
the plain stage is held to 250 um (138 ps) and the branch stage stays at 150 um
(150 ps). The tables are read at the whole load without resistive shielding,
so the cell figures are upper bounds.

The ``core_clk`` pin lies on the south edge at about (1,897, 0) um, and the
root at the registers' centre near (1,509, 1,043) um, so the trunk runs
1,431 um. Four median splits of an evenly filled die add 752, 539, 376 and
269 um to the farthest tap. With the clkbuf_16 at the pin, 300 um plain and
150 um branch stages give 18 cells and 2.99 ns at ss_100C_1v60 to the tap's
input under the max rules (2.82 ns under the placement estimate). The
registers are not spread evenly, and the legs of the tree in run P13e were
1,111, 807, 533 and 532 um to its farthest tap, which gives 22 cells and
3.67 ns. The tap's clkbuf_16 and the tree below it come on top of these
figures.


10.2 Clock pins after routing
-----------------------------

The balance above works on placement estimates, and routing lengthens some
leaves after it. On run P15's routed layout, 16 of the 624 ``core_clk`` port
registers arrived up to 0.71 ns after their clock's mean at ss_100C_1v60, and
18 leaves of the register file's clock gates had clock-pin slews of 0.20 to
0.25 ns there (157.6 ps at tt_025C_1v80 on four pins). The routed ECO
therefore ends the tree's work on the extracted parasitics of sign-off, in three
steps, before its timing repair.

0. Where a delay cell of the tree (``clock_delay*``, placed by the balance
   of section 10) has a port register more than 0.40 ns after its clock's
   mean in its branch, those of its loads whose own branches hold such a
   register move to its input net, when every register below them then lies
   within 0.40 ns of the mean, its arrival taken as today's less the cell's
   delay. The other loads keep the cell's delay, and the cell is taken out
   when every load moves. The largest branch is judged
   first, and a branch inside one already moved is left. On run P16 the
   whole ``clock_delay167`` was taken out (runs P16h and P16i), a
   ``clkbuf_16`` of 0.435 ns above 660 ``core_clk`` registers that arrived
   0.11 to 0.71 ns after the mean, among them the 16 ``u_status`` counters
   for which step 1 found no leaf. The cell's three loads are
   ``core_clk_tap9`` (78 registers, 45 of them ``u_status`` counters),
   ``clock_split422`` (277, with 67 counters and 14 of the sequencer's entry
   registers) and ``clock_split370`` (305, with 114 entry registers and no
   port register), so the entry registers, the capture end of the worst
   setup path (section 5.3), lost the cell's delay with the counters. Moving
   only the loads with late port registers keeps it for ``clock_split370``.
   The input net then drives the moved loads as well, so they gain somewhat
   less than the cell's delay; the timing repair that follows sees every
   register's new arrival.
1. A port register more than 0.40 ns from its clock's mean moves its clock
   pin to a leaf net within 200 um of it, fed by a buffer or inverter (not a
   delay cell), on the same branch of its clock (behind the same clock gate, or
   behind none), whose registers' mean arrival lies within 0.30 ns of the
   clock's mean and whose pins are below 0.15 ns of slew. The register's
   arrival is taken as the leaf's mean plus 0.5 ps for each um to the leaf's
   nearest register, and the leaf that brings it nearest the mean wins, with a
   further 1 ps for each 2 um of distance. A leaf takes at most two new pins
   and 120 um of new wire, about a quarter of a typical leaf's load, since
   the new wire is not extracted when the ECO times it.
2. A leaf whose pins exceed 0.20 ns of slew at ss_100C_1v60 gets a
   ``clkbuf_16`` or ``clkinv_16`` driver. Where it has one, a second driver of
   the same cell on the same input, placed beside the first, takes the half of
   its registers on the far side of the wider axis of their box. A leaf whose
   input comes from a cell weaker than ``clkbuf_8`` is not split, since both
   halves would then arrive later.

A move or a removed delay cell changes no function: the registers stay on
the same clock and behind the same gate, the removed cell is a non-inverting
buffer, and the scan chains are unchanged. The registers that move are
timed by the ECO's repair on the new arrival, and the nets whose pins change
are routed again. Earlier ECOs fed groups of late port registers from new
drivers, whose nets had no extracted wire when they were timed, and missed
by 0.97 ns (run P13e) and 1.26 ns (run P13f); a move to an extracted leaf
has no new net whose delay must be guessed.

10.3 Timing repair after routing
--------------------------------

The flow's last repair works on global-route estimates, and detailed routing
and its antenna rounds then lengthen some nets and add diode loads. The
routed ECO repairs what is left in rounds. Each round reads a routed
database and its extraction with the sign-off rules (maximum RC at
ss_100C_1v60, minimum at ff_n40C_1v95), repairs slew, capacitance, setup and
hold, legalizes only the new and resized cells, and routes the nets whose
pins changed or moved again. The first round works on the flow's layout and
also runs the clock-pin steps of section 10.2. A later round works on the
previous round's layout, so that nets which the previous round changed and
routing detoured are seen with their wire. ``make signoff`` runs up to five rounds
and stops early when a round starts with no violation.

A repair sizes a new net by its estimate, so a net that routing takes the
long way is over its limits until the next round sees it. Two rules shorten
that loop. A changed two-pin net whose global route is more than twice its
pins' half perimeter, and 100 um longer, is routed inside its pins' box
instead, unless that box reaches over an SRAM, round which the net must go.
An SRAM read-data pin over its 27.6 fF limit gets a ``buf_4`` just outside
the macro that takes every load of the pin's net. The nets named in the
previous round's detailed-routing violations are routed again whole, since
the router's own repair works in tiles and can't take a long net round a
macro. Antennas are repaired in the last round only.

The global routes of a round negotiate congestion for 30 iterations, as the
flow's own global route does; with 5, a congested route sent a net across an
SRAM through gcells of no capacity. Before detailed routing, no changed net
may keep a guide on a layer that one macro obstruction covers across the
guide's width (the SRAMs obstruct met1 and met2 over their whole outline,
met3 and met4 in parts): the round stops on such a net. A later round also
starts with an edit on the routed input: each pin that ``check_antennas``
reports over its ratio gets a ``diode_2`` of its own beside its gate, and
its net is routed again whole, since the stock repair's second pass on run
P16k left two nets over the ratio with no diode on them. A move of each
held SRAM input driver whose pin reads over 0.039 ns at the round's
extraction (97.5% of the macro's 0.04 ns, which the flow's Liberty copies
leave out) to the front of its pin was tried on run P16l and made the worst
pin worse (0.04003 to 0.04215 ns), since the rows beside the macro are full
and the legalizer took the driver further from its first inverter; it stays
off unless ``ECO_SRAM_PIN_SLEW`` is set. An exchange of places between a
pin's held driver and another held driver of the same master at the same
macro within 60 um, which needs no legalization and moves no other cell,
was tried next (``ECO_SRAM_SWAP_SLEW``, at 0.0398 ns): each candidate is
timed on placement estimates, both pins' slews are predicted as their
extracted value plus the estimate's change, and the exchange that takes the
pin lowest is made when both predictions lie under the limit. On runs P16n
and P16o it mended the pin it took, but the partner pin ended over the
limit (3.6 ps over its prediction on P16o), since the estimates miss the
routed wire of the new site; it stays off unless the variable is set.

What serves is to place the pair where the derivation of section 3.4 needs
it. For each pin over ``ECO_SRAM_PLACE_SLEW`` (0.0395 ns by default) at the
round's extraction, the ``clkinv_16`` takes the legal site whose centre lies
nearest the point 0.5 um outside the halo in front of its pin, within 8 um,
and the ``inv_16`` the legal site whose centre lies nearest the
``clkinv_16``'s, within 16 um. A site is legal when it lies in a row and
overlaps no held cell, tap, diode, macro, wrapper flop of a pair or tie cell
with its padding, and its cost adds a quarter of the width of the free
cells that it displaces. The pair moves only when the sum of the two centre
distances falls by 1 um or more. Both cells are then held while the
displaced cells are legalized, before the round's repairs, so that the
repairs time those cells where they end, and the pair keeps its sites
through the round's own legalization. Run P16p was made before these last
rules (commit ``bac35de``), with a cost on the cell's span, the displaced
cells legalized after the repairs and no wrapper flop held. It took
``u_stage_mem`` ``addr1[3]`` from 0.04125 to 0.03634 ns and ``u_chan_bank3``
``addr0[0]`` from 0.04034 to 0.03726 ns, and moved two band FIFO flops by 44
and 37 um.

A later round ends early only when timing and the limits are met, no clock
changes, no SRAM pin over ``ECO_SRAM_PLACE_SLEW`` has a pair that the step
can shorten, and there is no routing violation or antenna violation left.

11 Spare cells and the B1 respin
================================

11.1 Spare cells
----------------

Spare cells take at least 2% of the standard-cell area. They are placed in
clusters after global placement on a grid of at most 160 um, so that no point is
more than 160 / sqrt(2) = 113 um from a cluster and no flop lies over 120 um
from one. Each cluster holds two scan flops with reset (``sdfrtp_1``), on the
local clock leaf, the domain's reset and a scan chain, and one each of NAND2,
NOR2, AOI21, OAI21, MUX2 and XOR2 with two inverters, inputs tied. A cluster
takes about 108 um^2. About 190 of the 280 grid points of the core of run P1 lie
outside the macros, so the clusters take about 20,500 um^2. That is 2.1% of the
cell area of run P1 (about 984,000 um^2), close to the 2% floor.

A clock gate cannot be added by metal alone, so the spare flops of the clusters
near the sequencer and the Gram rounding hang on ungated ``core_clk`` leaves.
The spare-cell check confirms it.

11.2 B1 respin
--------------

Revision B1 is planned now and made with spares only. Layers through licon stay
unchanged and no cell is added, moved or resized. B1 contains two changes:

* Arbitration. A single-beam update is held while the band of a full update of
  the same carrier-slot is still being sent, instead of interleaving with it. The
  grant term gains ``& ~band_busy_same_slot``. The plan compared
  ``band_busy_slot`` with the waiting block's carrier-slot, but that
  multiplexer has no load in the base and is removed by the floorplan step. The
  youngest band in the band unit always belongs to the last update started, so
  the term is the registered BAND_BUSY level (``running[2]`` of the status
  block, which stands for the plan's one flop), ANDed with the inverse of
  ``upd_beam`` and a 7-bit compare of ``upd_slot`` with the waiting block's
  carrier-slot. The grant can then come
  one cycle after the band has left. This change awaits the joint-detector
  team's approval.
* Saturation flag. STATUS bit 2 (GRAM_SAT) becomes a sticky core-domain flag.
  It is set by the rounding's saturation events, cleared by the STATUS
  write-one-to-clear term for one core cycle with set winning, and read through
  one read-mux bit. The base already holds that flag in the status block, with
  its clear term and read-mux input, set by nothing, so B1 connects the Gram
  unit's ``sat_event`` to it.

B1 is a script on the routed base database, proved equivalent to the patched
RTL, with its own sign-off configuration (``smg-b1``) and a frozen table. A
layer comparison shows that it differs from the base only from mcon up.

Every spare cell is of drive 1, so the script keeps B1's nets short rather
than strong. It plans the change's gates first and then chooses their spares
together: each gate takes the free spare whose wire to the nearest pin of each
input net and to each of its loads is least, with a penalty for crowded
clusters, and the choice is repeated with the loads known until nothing
changes. A net is then estimated at 0.25 fF/um and 2.5 fF a load pin (0.19
fF/um of extracted wire on P16n's B1, and the rest for antenna loads). Where
that exceeds 70% of its driver's capacitance limit at ss_100C_1v60, a pair of
spare inverters beside the driver takes the loads, and the second drives the
long wire. On P16n's B1 the first choice, made gate by gate at the mean of its
inputs, had spread seven xor2 gates over clusters 100 to 330 um apart and
left one net at 82.67 fF and 2.58 ns against 45.79 fF and 1.486 ns. The new
wiring is routed in a scratch session in which every other net's shapes
near the change, patches included, are obstructions, and the layers above
met4 are blocked.


12 Verification
===============

12.1 Testbench runs
-------------------

The top-level testbench (``smg_tb``) is self-checking. It rebuilds every band
from the beats, compares each entry with the reference model, and reads the
counters and flags over AXI4-Lite after each step. Its runs are listed below by
their arguments, with the findings of the Pamba-SMG Design Review that each
covers.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Run
     - Checks
     - Findings
   * - ``+test=workload +seed=1``
     - isolated and back-to-back full updates with 16 and fewer codes, random
       windows, code numbers and scrambling words, back-to-back single-beam
       updates including code 15, the three FIGURE lines and the cycle goals
     - R4
   * - ``+test=stalls +seed=2``
     - full-scale estimates and weights, random ``band_ready`` stalls, a
       single-beam rewrite while the full update's band still streams, a
       4,500-cycle stall across the next update's start, saturation and
       SAT_ENTRIES
     - R3, R4, R12, S4
   * - ``+test=beams,codes +seed=3``, test beams
     - single-beam updates of codes 0, 5 and 15, a 5-code slot after a 16-code
       slot, a single-beam update after changed registers, refusals for another
       carrier-slot and for an inactive code, a single-beam block racing the
       next carrier-slot's start, and two single-beam updates that must read
       the ACTIVE side, one while the next carrier-slot's FULL side waits for
       its set and one after a disabled carrier-slot's side is skipped
     - R5, R12, S2, S3
   * - the same run, test codes
     - a single-beam update of each of the 16 codes of a 16-code carrier-slot,
       each measured alone against the single-beam goal, with the worst code
       reported
     - R4
   * - ``+test=weights,lost_block,lost_order,lost_both +seed=4``, test weights
     - five weight sets sent during a slow first channel block, the first
       four accepted at once, two carrier-sectors of one slot back to back
       with the next set sent during combining, a READY set left by a lost
       channel block freed when a later set becomes ACTIVE, a single-beam
       block accepted while no set is FREE
     - R5, S1
   * - the same run, test lost_block
     - READY sets left by lost channel blocks with the channel stream a block
       ahead: a core reset inside a channel block, a recovery core reset while
       a side is FULL, a channel block cut by a length error, two and three
       lost channel blocks in a row (the last with no set FREE), a second
       FULL side skipped rather than held for a set that the source does not
       owe, and lost weight sets with no channel block lost. Each part expects the skipped slot that the
       Interface Specification, section 5.1, gives and checks the later
       bands against the model, the counters and a stall watchdog on every
       first beat
     - D1, D3, D5
   * - the same run, test lost_order
     - two weight sets broken by length errors ahead of three whole sets and
       a later set of the first broken carrier-slot, with the weight source
       free and with it held until that slot's second channel block is
       accepted, two broken sets after a core reset with the next set held
       back, and a disabled carrier-slot skipped while two FULL sides wait.
       Each part checks the skipped carrier-slots, SLOT_SKIPPED, WEIGHT_LOST,
       the later bands against the model and a stall watchdog on both streams
     - R5
   * - the same run, test lost_both
     - both blocks of each carrier-slot in 0, 4, ..., 68 lost with the channel
       block first (length errors), and of each in 3, 7, ..., 71 with the
       weight set first and a one-beat channel block, in batches of six, then
       each sent again whole with its set held until its FULL side has been
       examined. No side is skipped and every band is checked against the
       model. The other 36 carrier-slots are not covered, since the run's
       400,000-cycle limit leaves no room for them
     - R5
   * - ``+test=config,lost_marks +seed=5``
     - reset values, every register class, unmapped addresses, address bits
       [1:0], the holding buffer and partial strobes, both AW and W orders, an
       entry replaced before, near and after the capture, and a scrambling
       word committed one core cycle before the last beat of a weight set that
       ends after its channel block, at six AXI-cycle offsets. Then 20 full
       updates, each with ENTRY reads of other carrier-slots and of its own
       whose data edges fall 0 to 24 core cycles after its last channel beat.
       Test lost_marks: a channel block cut after its set is READY, then the
       sets of that carrier-slot and the next one broken ahead of five whole
       sets (no later set is taken for a late set), and three broken sets
       followed by a later set of the first broken carrier-slot that opens
       while its earlier channel block arrives (the earlier block is skipped,
       the later set serves the later block). One-beat channel blocks
       (``chest_first`` with ``chest_last``): one lost after its set, which is
       the newer of two READY sets, with the next sets lagging their blocks
       (one side skipped, its late set frees the stale set), followed by
       three broken sets of which the first must mark that carrier-slot, and
       one lost before the set of each of the 72 carrier-slots, the set then
       cut (no mark, every carrier-slot updated when sent again). Each part
       checks the skipped and updated carrier-slots, the bands against the
       model, every counter and flag and a stall watchdog
     - R5, R7, S5, L6
   * - ``+test=status +seed=6``
     - STATUS clears during events at every offset, every counter and flag,
       STATUS bits 16 to 18, saturation of CHEST_LOST, SAT_ENTRIES counted
       beyond 0x4000, two blocks lost at one beat
     - R8, S6
   * - ``+test=core_reset,lost_reset +seed=7``
     - a core reset at beat 600, during an update and during a band, an access
       from the first allowed edge, the configuration kept. Test lost_reset:
       READY sets cleared by a core reset while both streams then run at full
       rate, with the weight source free and with it held until channel
       blocks are accepted (the cleared sides are skipped, a later set of
       their carrier-slot is an ordinary set), and three READY sets cleared
       with the source sending later sets only after channel blocks (no side
       waits for a set that the source does not owe). Same checks as
       lost_marks
     - R5, R6
   * - ``+test=axi_reset +seed=8``, ``+seed=9``
     - an AXI reset across the configuration capture in both core phases, an
       update running through it, a reset in each core cycle of a status read
     - R7
   * - ``+test=resets +seed=9``, ``+seed=10``, ``+seed=11``
     - minimum-length resets alone and together, with either release order at
       random moments, each followed by an access and a checked update
     - R6, R7

Revision B1 (section 11.2) has a bench of its own, the patched copy of this
one. It runs the same arguments, and five of them run a B1 test after the base
tests, with both resets between tests. Its B1 tests are listed below, with the
Pamba-SMG Interface Specification, section 10, as their reference.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Checks
   * - ``+test=stalls,b1_hold +seed=2``
     - a single-beam request for the carrier-slot whose full band is being
       sent is held across the whole band and granted only after its last pair
   * - ``+test=beams,b1_other_slot,codes +seed=3``
     - a request for another carrier-slot is not held
   * - ``+test=status,b1_gram_sat +seed=6``
     - a Gram entry driven into saturation sets GRAM_SAT, which stays set until
       it is cleared
   * - ``+test=core_reset,b1_hold_reset,lost_reset +seed=7``
     - a core reset and an AXI reset in the middle of a hold
   * - ``+test=resets,b1_sat_clear +seed=10``
     - the STATUS write-one-to-clear at every cycle offset against a
       saturation event, the set winning in the same cycle

``+hold=0`` makes the B1 runs expect the base arbitration, for B1 built
without the arbitration change.

12.2 Other checks
-----------------

The project's own checks are listed below with their limits.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - Check
     - Shows
     - Limits
   * - lane no-wrap proof (``formal/gram_lane_nowrap.sby``), three tasks: the
       product and the sum on smtbmc with z3, the term count on abc pdr
     - a Gram lane's products stay within their bound, each accumulator takes
       at most 31 terms after its clear, and neither accumulator wraps
     - one lane only. The rounding after the accumulator is not covered.
   * - four-state reset simulation (``scripts/xprop_sim.sh``), 55 checks
     - no control output is unknown after reset, on the RTL or a netlist
     - both resets are applied together, from power-up only
   * - model tests (``tests/test_model.py``), 44 tests
     - the reference model's arithmetic, widths, band index, single-beam pair
       sets and refusals, against hand-worked and exact results
     - the model only
   * - floorplan and scan check (``scripts/check_floorplan.py``)
     - utilization, aspect ratio, keep-out, pin sides, macro places and
       orientations, SRAM pin drivers within 15 um, scan chains by domain,
       routing layers
     - the placed database, before the clock tree and routing
   * - beat-count mutant proof (``formal/chest_beat_equiv.sby``, ``make
       mutant-proof``), abc pdr on a miter of ``smg_chest_ingest`` against
       the mutant that counts beats outside a block
     - the mutant equals the design at every port after reset, with the bank
       address compared while a bank is written; a looser miter that also
       compares it while no bank is written must fail
     - one mutant of one module

The sign-off command's mutant check leaves two survivors that no bench run
can catch, since neither changes any port of the block. Survivor 3 counts
channel beats outside a block (``smg_chest_ingest``). Every use of the count
is guarded by the block's first beat, which reloads it, or lies on the
address of the channel banks' port 0, which the macros ignore while no byte
is written. The proof above shows it. Survivor 6 holds ``wmask0[0]`` of the
response memory at one. The wrapper loads its mask register with all four
bits of the write enable at the edge that loads the write strobe, so every
write already has that bit set, and the macro ignores the mask on a read.
This is argued from the wrapper's code and has not been proved. Survivor
106 (the scrambling word taken a cycle early) is caught by the ``config``
run, whose trials commit SCRAMBLE one core cycle before the last beat of a
weight set that ends after its channel block. In the draw of the current RTL
(commit ``57c8e68`` on), the record of a one-beat channel block lost before
its set (bit 5 of its slot decode), the stale mark of a lost channel block's
own set, and the record of a core reset while side 0 is in use are caught by
the parts ``one-beat channel block of slot 5 before its cut set`` of
``lost_marks``, and ``channel block lost with READY sets of other slots`` and
``second set of a slot READY, a side of slot 39 cleared`` of ``lost_reset``.
In the draw of commit ``0e8f6a6``, the core-reset logic's mutants
(``!set_lost[i]`` inverted in ``side_cleared``, a slot compare of
``side_has_set`` and one of ``cleared_lost``, each in one loop index) are
caught by the ``lost_reset`` parts ``stale set of a cleared side cleared by
a second reset`` (slot 52), its variant ``slot 0 in the second set`` (slot
2 in set 1 beside a set of slot 0) and ``record of the third cleared set
whose slot then loses its channel block`` (set index 2). The record's end
on a lost channel block is exercised in set indices 0 and 2 only, and the
slot compare of ``side_has_set`` for the one case above. Three control
survivors of the weight ingest remain. Survivor 94 holds ``accept`` at zero
in ``first_broken``, where ``block_broken`` already holds only for an
accepted beat, so it is redundant by reading of the code and has not been
proved. Survivor 96 holds one set index's slot compare in ``block_match`` at
one, and survivor 97 inverts bit 5 of the lost one-beat block's slot decode.
No bench part catches either yet.
