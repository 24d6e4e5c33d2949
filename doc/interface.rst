=====================================
Pamba-SMG Interface Specification
=====================================

Pamba-SMG (top module ``smg_top``) builds the band of the Gram matrix of the
joint-detection system matrix for 72 carrier-slots (18 carrier-sectors with 4
uplink slots each). It takes one channel-estimate block and one weight set of a
carrier-slot, computes the combined responses of up to 16 codes and sends the
392 band entries to the joint detector as 196 pairs. A single-beam update
replaces the weights of one code and sends only the pairs that change. The
arithmetic is given in the Pamba-SMG Specification, section 2, and is
implemented bit for bit by the project's reference model. This document gives
everything that is seen at the ports and registers.

A carrier-slot is numbered cs = 4 * cso + ts, where cso (0 to 17) is the
carrier-sector and ts (0 to 3) the uplink slot. Antennas are a = 0 to 7, taps
t = 0 to 127 and codes k = 0 to 15.


1 Ports
=======

All stream ports are sampled and driven on the rising edge of ``core_clk``. The
AXI4-Lite port belongs to ``axi_clk``. Every output except ``scan_out`` comes
from a flop, with at most one buffer after it. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 85 MHz (11.764 ns)
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, 42.5 MHz (23.528 ns), rising edges on every second
       ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, where it bypasses the reset synchronizers. 0 in
       functional use.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Holds the clock gates open.
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs, one per chain
   * - ``chest_data``
     - in
     - 32
     - core
     - Channel-estimate tap, I in [31:16], Q in [15:0]
   * - ``chest_valid``
     - in
     - 1
     - core
     - Beat valid
   * - ``chest_ready``
     - out
     - 1
     - core
     - Beat accepted when high with ``chest_valid``
   * - ``chest_slot``
     - in
     - 7
     - core
     - Carrier-slot of the block, sampled on the first beat
   * - ``chest_first``
     - in
     - 1
     - core
     - First beat of a block
   * - ``chest_last``
     - in
     - 1
     - core
     - Last beat of a block
   * - ``bw_data``
     - in
     - 32
     - core
     - Beam weight, I in [31:16], Q in [15:0]
   * - ``bw_valid``
     - in
     - 1
     - core
     - Beat valid
   * - ``bw_ready``
     - out
     - 1
     - core
     - Beat accepted when high with ``bw_valid``
   * - ``bw_slot``
     - in
     - 7
     - core
     - Carrier-slot of the block, sampled on the first beat
   * - ``bw_code``
     - in
     - 4
     - core
     - Code of a single-beam block, sampled on the first beat
   * - ``bw_single``
     - in
     - 1
     - core
     - 1 for a single-beam block (8 beats), 0 for a full set (128 beats),
       sampled on the first beat
   * - ``bw_first``
     - in
     - 1
     - core
     - First beat of a block
   * - ``bw_last``
     - in
     - 1
     - core
     - Last beat of a block
   * - ``band_data``
     - out
     - 64
     - core
     - Entry 2m in [63:32], entry 2m + 1 in [31:0]
   * - ``band_valid``
     - out
     - 1
     - core
     - Beat valid
   * - ``band_ready``
     - in
     - 1
     - core
     - Beat accepted when high with ``band_valid``
   * - ``band_slot``
     - out
     - 7
     - core
     - Carrier-slot of the update that sends the beat
   * - ``band_kind``
     - out
     - 1
     - core
     - 0 for a full update, 1 for a single-beam update
   * - ``band_pair``
     - out
     - 8
     - core
     - Pair index m, 0 to 195
   * - ``band_last``
     - out
     - 1
     - core
     - Last beat of the update
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi
     - Write address (byte address)
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi
     - Write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - axi
     - Write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - axi
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi
     - Byte strobes. A register is written only when all four are 1.
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi
     - Write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - axi
     - Write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - axi
     - Write response, always OKAY (2'b00)
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi
     - Write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - axi
     - Write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - axi
     - Read address (byte address)
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi
     - Read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - axi
     - Read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - axi
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi
     - Read response, always OKAY (2'b00)
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi
     - Read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - axi
     - Read data ready

The AXI4-Lite port has no protection signals. ``scan_in`` and ``scan_out`` are
connected to the chains when scan is inserted. In the RTL ``scan_out`` is tied
to 0.


2 Handshake rules
=================

A transfer takes place at a rising clock edge at which valid and ready are both
1. The following rules hold for the three streams and for every AXI4-Lite
channel.

* Once valid is asserted, valid, data and sideband signals stay unchanged until
  the transfer. The block keeps this rule on its outputs and requires it on its
  inputs.
* Valid never depends on ready in the same cycle. The block's valid and ready
  outputs are registered.
* Gaps between beats are allowed anywhere in a block.
* ``chest_slot``, ``bw_slot``, ``bw_code`` and ``bw_single`` are sampled on the
  first beat of a block and ignored on the others.

Within a block, ``chest_ready`` and ``bw_ready`` stay high. Between blocks they
are held low only for the reasons given in section 4. Between blocks
``chest_ready`` is high whenever a block can start, so channel blocks can follow
each other without a gap. ``bw_ready`` rises in the cycle after a waiting first
beat is seen and can be taken, so the first beat of a weight block is accepted
no earlier than its second cycle.


3 Stream formats
================

3.1 Words
---------

Every stream word is complex, with a 16-bit two's-complement I part in bits
[31:16] and Q part in bits [15:0]. Weights are sent as they are, and the combiner
applies the conjugate.

3.2 Channel block
-----------------

A channel block carries the 8 x 128 taps of one carrier-slot in 1,024 beats,
antenna-major and tap-minor, so beat b holds antenna a = b / 128 and tap
t = b mod 128. ``chest_first`` is 1 on beat 0 and only there, and
``chest_last`` is 1 on beat 1,023 and only there.

3.3 Weight blocks
-----------------

A full weight set carries the 16 x 8 weights of one carrier-slot in 128 beats
(``bw_single`` = 0), code-major, so beat b holds code k = b / 8 and antenna
a = b mod 8. A single-beam block carries the 8 weights of one code
(``bw_single`` = 1, code ``bw_code``) in 8 beats, beat a for antenna a. Both
kinds mark their first and last beats as channel blocks do.

3.4 Band beats
--------------

The band holds 392 entries, each a complex word as in section 3.1. The 136
entries of the lag-0 block (Hermitian, upper triangle stored) come first,
followed by the 256 entries of the lag-1 block. The band index of each entry is
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Block
     - Entry
     - Band index
     - Range
   * - lag 0
     - T0[i][k], i <= k
     - k (k + 1) / 2 + i
     - 0 to 135
   * - lag 1
     - T1[i][k], all i, k
     - 136 + 16 i + k
     - 136 to 391

Pair m (0 to 195) holds band indices 2m (``band_data[63:32]``) and 2m + 1
(``band_data[31:0]``). Each beat carries one pair with its index on
``band_pair``, the update's carrier-slot on ``band_slot`` and its kind on
``band_kind``. ``band_last`` is 1 on the last beat of each update. Entries that
involve a code whose mask bit is 0 are 0 and are sent like the others.


4 Channel and weight ingest
===========================

4.1 Channel sides
-----------------

The channel banks form two sides, each of which holds one channel block. A side
moves through these states:

* FREE, until the first beat of a block arrives.
* FILLING, until the last beat.
* FULL(cs), until its full update starts or it is skipped (section 5.1).
* ACTIVE, while it belongs to the last full update started. It stays ACTIVE
  after the update ends, because single-beam updates read it, and becomes FREE
  when the next full update starts.

Between blocks, ``chest_ready`` is low while neither side is FREE. A beat
without ``chest_first`` outside a block is accepted and dropped, and is counted
only after a core reset. A block is broken when ``chest_first`` comes again
before its 1,024th beat, when ``chest_last`` comes on another beat, or when the
1,024th beat has no ``chest_last``. A broken block is dropped, its side becomes
FREE and CHEST_LOST counts one. A ``chest_first`` that breaks a block starts a
new block on the same side. If that beat also carries ``chest_last``, it is a
broken block of its own, and CHEST_LOST counts two. After a core reset,
CHEST_LOST counts one if any beat was dropped before the first ``chest_first``.

4.2 Weight sets
---------------

The weight memories hold four weight sets. A set moves through these states:

* FREE.
* FILLING(cs), from the first beat of a full set. The set is reserved from this
  beat on.
* READY(cs), after the last beat. The late set of a skipped side becomes FREE
  at its last beat instead (section 5.1).
* ACTIVE, when its full update starts. It becomes FREE when the next full update
  starts.

A READY set also becomes FREE, without being counted, when a set that was opened
after it becomes ACTIVE, when the carrier-slot it belongs to is skipped as
disabled, and when the late set of a skipped side opens or waits for a FREE set
(section 5.1).

A full set that is broken, or whose first beat is dropped, marks its
carrier-slot as lost, so that the next side of that carrier-slot is skipped
when it is examined, even when a later set of the carrier-slot is READY by then
(section 5.1). The mark is removed when a side of the carrier-slot is decided
and when a channel block of the carrier-slot is lost. A set whose channel block
was lost before it, and the late set of a skipped side, leave no mark.

A READY set of the carrier-slot that was opened before the mark belongs to an
earlier channel block. The next side of the carrier-slot takes that set as
usual, and the mark stays for the side after it. A channel block of the
carrier-slot that is lost meanwhile marks that set stale and leaves the mark.

A set is known to be stale when a channel block of its carrier-slot is lost
before its last beat, or while it is READY and its carrier-slot holds no mark,
and when a core reset has kept its carrier-slot for it (section 7).
Where several READY sets of that carrier-slot exist, the oldest one is taken.
A stale set stays READY and is freed as any READY set is.

Between blocks, ``bw_ready`` is low while the next beat would start a full set
and no set is FREE, so a set that an update may still read is never written. A
single-beam block does not need a FREE set. When its first beat is presented
while ``bw_ready`` is low only for lack of a FREE set and the beam buffer is
empty, it is accepted within four ``core_clk`` cycles. Length errors are
handled as for channel blocks (section 4.1). The set of a broken block becomes
FREE and WEIGHT_LOST counts one. A first beat that breaks the block in flight
and cannot start a block of its own is dropped with the rest of its block. This
happens to a full-set first beat inside a single-beam block while no set is
FREE, and WEIGHT_LOST counts two. A beat that breaks the block in flight and is
itself a broken block counts two in WEIGHT_LOST. A beat without ``bw_first``
outside a block is accepted and dropped, and is counted only after a core
reset.

4.3 Single-beam blocks
----------------------

A single-beam block is received into an 8-word beam buffer. From its last beat
until the buffer is emptied, ``bw_ready`` is low for every beat, of either kind
of block. An accepted block empties the buffer only after its grant, so it can
stall the weight stream for as long as a running full update, up to a whole
one. At the last beat the block is
checked. It is accepted when ``bw_slot`` equals the carrier-slot of the last full
update that has started and code ``bw_code`` is active in that update's captured
mask. Otherwise it is discarded, the buffer is emptied and BEAM_REFUSED counts
one. A broken single-beam block is discarded and WEIGHT_LOST counts one. An
accepted block waits in the buffer for its grant (section 5.2).


5 Updates
=========

One update runs at a time. Its time runs from its start to the acceptance of
its last band beat.

5.1 Full update
---------------

When the previous update has finished computing, the AXI domain is not in reset
and no single-beam block waits, the sequencer examines the oldest FULL side,
whose last beat was accepted first. At
one ``core_clk`` edge it reads the slot's enable bit and captures the 128-bit
entry ENTRY[cs], SCRAMBLE[cs >> 2] and CONTROL.BAND_SHIFT. Blocks of different
carrier-slots are never paired. The outcome is decided in the order below.

* If the carrier-slot is marked lost and no READY set of it was opened before
  the mark (section 4.2), or a core reset cleared its set (section 7), the
  side's weights are lost. The side becomes FREE and SLOT_SKIPPED counts one.
  A READY set of the carrier-slot stays READY for the carrier-slot's next
  channel block.
* If a READY set of the same carrier-slot exists and the slot is disabled, the
  side becomes FREE, every READY set of the same carrier-slot becomes FREE and
  SLOT_SKIPPED counts one. The enable is judged only once the weight set is
  READY, so a slot may be enabled while its weights are still arriving.
* If a READY set of the same carrier-slot exists and the slot is enabled, the
  side and the oldest such set become ACTIVE and the full update starts. The previous ACTIVE side and set
  become FREE, and so does every READY set opened before the new ACTIVE set.
* If another carrier-slot's set is READY and no set is FILLING, the side's
  weights are taken as lost. The side becomes FREE and SLOT_SKIPPED counts one.
* Otherwise the side waits and is examined again.

After a start or a skip the next examination comes at least three cycles
later. A side whose carrier-slot is marked lost is skipped for good.

The last skip rule keeps both streams moving after a weight set is lost without
a mark or a record of a core reset (section 7). A READY set left by a lost channel
block also satisfies it, so a side whose own set has not yet begun to arrive can
be skipped although its weights are still to come. Such a skip can be undone by
late weights only while every READY or FILLING set may be stale. Sets known to
be stale (sections 4.2 and 7) may be, and so may three further sets until the
first full update after a core reset. A carrier-slot comes again only after
four others, so a fourth such set shows that the weight stream has passed the
skipped carrier-slot. When more sets are READY or
FILLING, or a carrier-slot is marked lost, the skip stands. Otherwise the block keeps the carrier-slot until its late set opens, a
full update starts, a slot is skipped as disabled, or more sets are READY or
FILLING than may be stale. A full set of a kept carrier-slot that opens
meanwhile, or that opened in the cycle of the skip, is a late set. Every READY
set then becomes FREE at its first beat, and the late set itself becomes FREE
at its last beat instead of READY. When no set is FREE and the late set's first
beat is presented, every READY set becomes FREE so that it can be accepted.
None of these is counted.

After a lost channel block, a core reset or a skip that is kept, and until the
weight stream presents the first beat of its next full set, a side that the
last skip rule would skip while a carrier-slot is kept waits. While that first
beat is the late set of a kept carrier-slot, the side waits until the late set
has opened. A lost channel block therefore costs at most the one wrongly
skipped side that follows it, and every later carrier-slot whose blocks arrive
whole gets its full update.

A full update computes every entry from the channel block, the weight set and
the captured configuration, as the reference model's full update does, and
sends all 196 pairs exactly once in any order with ``band_kind`` = 0. It writes
no staging entry until every pair of every earlier update has been sent, so its
beats never carry values of another update's configuration.

5.2 Single-beam update
----------------------

When the engine is idle and the AXI domain is not in reset, an accepted
single-beam block is granted before any full update that is examined after its
last beat. A full update whose examination began before that beat can still
start first. At the grant the block is checked again by the rule of section
4.3. If the check fails, the block is
discarded and BEAM_REFUSED counts one. Otherwise its 8 weights replace those of
code ``bw_code`` in the ACTIVE set and the update runs. It uses the configuration
captured by the last full update (mask, code numbers, windows, scrambling word
and band shift), not the registers as they stand at the grant.

A single-beam update of code c recomputes the response of code c and every entry
in row or column c of both blocks: the 16 lag-0 entries with band index of
(min(i, c), max(i, c)) and the 31 lag-1 entries (i, c) and (c, i). It sends each
pair that holds one of these 47 entries exactly once, in any order, with
``band_kind`` = 1. The other entry of such a pair is read back from the staging
memory. The pair count depends on c, from 31 (c = 15) to 39 (c = 1). Later
single-beam updates of the same carrier-slot use the weights as replaced.

In the base revision, a single-beam update can be granted while the band of the
full update of its carrier-slot is still being sent. In revision B1 its grant
waits until that band has been sent (section 10.2).

5.3 Band order and values
-------------------------

Beats of different updates never interleave. An update's beats follow the last
beat of the update started before it. Each beat carries the staging values of
its two entries at the moment the pair is read for sending. This gives the
following outcomes:

* A full update's beats carry its own values, except as below.
* When a single-beam update of the same carrier-slot writes its entries while
  the full update's band is still being sent (base revision, or B1 without its
  arbitration change, section 10.4), a full-update beat
  of a pair in the single-beam pair set carries, for each entry, either the full
  update's value or the single-beam update's value. The single-beam beats follow
  with the new values.
* The same holds between two single-beam updates of one carrier-slot.
* In every case, the last beat with a given ``band_slot`` and ``band_pair``
  carries the values of the reference model after all updates so far.

5.4 Cycle goals
---------------

With ``band_ready`` held high and nothing else running, the goals below hold
for ``GRAM_LANES`` lanes (read from CAPABILITY, 2 in this design). The testbench measures full
updates from the acceptance of the last beat of the later of the channel block
and the weight set, so the sequencer starts within a few cycles of that beat.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Update
     - Measured from, to
     - Goal (cycles of ``core_clk``)
   * - Full
     - last beat of the later block, last band beat
     - 1,100 + 8,100 / ``GRAM_LANES`` (5,150 at 2 lanes)
   * - Single-beam
     - last beat of the single-beam block, last band beat
     - 180 + 960 / ``GRAM_LANES`` (660 at 2 lanes)


6 Registers
===========

6.1 Access
----------

The registers are 32-bit words at 12-bit byte addresses. Address bits [1:0] are
ignored. At most one write and one read are in progress, and a new address is
accepted only after the previous response of its kind has been taken. Every
response is OKAY. The timing of a transaction is listed below in ``axi_clk``
edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Timing
   * - AW accepted
     - ``s_axi_awready`` is high while no write is in progress
   * - W accepted
     - only after AW has been decoded, at the second edge after AW at the
       earliest. W presented earlier waits.
   * - write takes effect
     - at the edge that accepts W (the write edge). ``s_axi_bvalid`` rises at
       that edge.
   * - AR accepted
     - ``s_axi_arready`` rises one cycle after ``s_axi_arvalid`` is seen
   * - read data
     - ``s_axi_rdata`` and ``s_axi_rvalid`` rise two edges after AR is accepted

AR and W are never accepted at the same edge, and no W is accepted at the edge
after an AR. A read therefore returns every write whose W was accepted before
its AR edge and none accepted later, and a read and a write can never take
effect at one edge. When a read and a write wait together, the order in which
they are accepted is free.

A write with ``s_axi_wstrb`` other than 4'hF is ignored on every register,
STATUS included, and answered OKAY. Addresses outside the map below read 0 and
ignore writes. Bits not listed read 0 and ignore writes.

Counters, flags and STATUS bits 16 to 18 live in the core domain and are read as
levels. A read returns the value that they hold just before the edge that loads
``s_axi_rdata``, two edges after its AR edge.

6.2 Map
-------

The register map is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - CAPABILITY
     - RO
     - [2:0] GRAM_LANES, [15:8] 18 carrier-sectors, [23:16] 16 codes,
       [31:24] 8 antennas
   * - 0x004
     - CONTROL
     - RW
     - [4:0] BAND_SHIFT, reset 20
   * - 0x008
     - STATUS
     - RO, W1C
     - flags and state, section 6.3
   * - 0x010
     - CHEST_LOST
     - RO
     - [15:0] channel blocks lost
   * - 0x014
     - WEIGHT_LOST
     - RO
     - [15:0] weight blocks lost
   * - 0x018
     - BEAM_REFUSED
     - RO
     - [15:0] single-beam blocks refused
   * - 0x01C
     - SLOT_SKIPPED
     - RO
     - [15:0] carrier-slots skipped (section 5.1)
   * - 0x020
     - SAT_ENTRIES
     - RO
     - [15:0] band entries saturated
   * - 0x024
     - FULL_DONE
     - RO
     - [15:0] full updates completed
   * - 0x028
     - BEAM_DONE
     - RO
     - [15:0] single-beam updates completed
   * - 0x040, 0x044, 0x048
     - SLOT_ENABLE0 to 2
     - RW
     - bit cs mod 32 of word cs / 32 enables carrier-slot cs, word 2 has bits
       [7:0] only, reset 0
   * - 0x080 + 4 cso
     - SCRAMBLE[cso], cso 0 to 17
     - RW
     - [15:0] scrambling bits, bit q = 1 for -1 on chip q, reset 0
   * - 0x400 + 16 cs + 4 j
     - ENTRY[cs] word j, cs 0 to 71, j 0 to 3
     - RW
     - bits [32j + 31 : 32j] of the 128-bit entry, reset 0

The counters saturate at 0xFFFF and are cleared only by a core reset.
SAT_ENTRIES counts every saturated entry written by either update kind.
FULL_DONE counts every band beat accepted with ``band_last`` = 1 and
``band_kind`` = 0, and BEAM_DONE every one with ``band_kind`` = 1.

A counter and its flag include an event of a port beat (a beat that breaks or
drops a block, the first beat dropped after a core reset, the last beat of a
refused single-beam block) from the first ``core_clk`` edge after the edge that
accepts that beat on the channel stream, and from the second on the weight
stream, whose beats pass the port register first. FULL_DONE and BEAM_DONE include a band beat with
``band_last`` from the edge that accepts it.

6.3 STATUS
----------

The STATUS fields are listed below. Each flag is set by every event of its
counter, including events while the counter is saturated.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - CHEST_LOST_FLAG
     - W1C
     - a channel block was lost
   * - 1
     - WEIGHT_LOST_FLAG
     - W1C
     - a weight block was lost
   * - 2
     - GRAM_SAT
     - W1C
     - reads 0 in the base revision, and a write of 1 has no effect. In B1,
       an entry was saturated (section 10.3).
   * - 3
     - BEAM_REFUSED_FLAG
     - W1C
     - a single-beam block was refused
   * - 4
     - SLOT_SKIPPED_FLAG
     - W1C
     - a carrier-slot was skipped
   * - 16
     - UPDATE_RUNNING
     - RO
     - an update is computing
   * - 17
     - BEAM_RUNNING
     - RO
     - the update computing is a single-beam update
   * - 18
     - BAND_BUSY
     - RO
     - an update has started and its last pair has not yet been accepted

In B1 GRAM_SAT follows the same rules as the other flags, its event being the
saturation event that SAT_ENTRIES counts. An accepted write to STATUS with all
four strobes and bit x set clears flag x in exactly one core cycle, the
first ``core_clk`` cycle after the write edge. With the write edge at core edge
E, the flag is cleared at edge E + 1 unless its event occurs in the cycle from E
to E + 1, in which case the flag stays set. An event in any later cycle sets the
flag again. No event is lost, because the clear acts for one core cycle only.

6.4 Configuration entry
-----------------------

Each carrier-slot has a 128-bit entry E with the fields listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bits of E
     - Field
     - Meaning
   * - [15:0]
     - mask
     - bit k = 1 when code k is active
   * - [16 + 4k + 3 : 16 + 4k]
     - n_k, k 0 to 15
     - channelization code number of code k
   * - [80 + 3k + 2 : 80 + 3k]
     - win_k, k 0 to 15
     - midamble window of code k (taps 16 win_k to 16 win_k + 15)

Word j of the entry holds E[32j + 31 : 32j], so win_5 spans words 2 and 3.
Writes to words 0, 1 and 2 of any entry go to one shared 96-bit holding
buffer. A write to word 3 of ENTRY[cs] commits {word 3, buffer word 2, buffer
word 1, buffer word 0} to ENTRY[cs] at that write edge. The buffer keeps its
words after a commit. An entry therefore changes only as a whole. Reads return
the committed entry, never the buffer. The holding buffer is cleared by an AXI
reset.


7 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer of its own domain. ``core_rst_n`` must be held
low for at least 8 ``core_clk`` cycles and ``axi_rst_n`` for at least 4
``axi_clk`` cycles, with both clocks running. The Pamba-SMG Specification,
section 6.2, gives what these lengths cover.

While a reset is asserted, the ports of its domain accept nothing.
``chest_ready``, ``bw_ready`` and ``band_valid`` are low during a core reset,
and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
and ``s_axi_rvalid`` are low during an AXI reset. After release these outputs
are low at the first three rising edges of the domain's clock and can rise just
after the third, so the earliest transfer takes place at the fourth.

A core reset alone aborts the running update and stops the band stream, which
ends without ``band_last``. It makes every side and set FREE, empties the beam
buffer, forgets the last full update (so single-beam blocks are refused until
the next full update starts), and clears the counters and flags. It also
removes the lost marks of section 4.2, the known stale sets and the kept
carrier-slots of section 5.1. The configuration is kept.

A core reset keeps the carrier-slots of lost channel blocks whose sets have not
yet begun to arrive. It adds the carrier-slot of each channel side that it
clears, FILLING or FULL, while no set of that carrier-slot is FILLING, READY or
ACTIVE and the carrier-slot holds no lost mark. The sets of these carrier-slots
still follow on the weight stream (section 9), and each is known to be stale
when it arrives (section 4.2). A set that the reset cuts off ends its
carrier-slot's entry.

A core reset also records the carrier-slot of each READY or FILLING set that it
clears, unless a side of that carrier-slot was FILLING or FULL as well. The
next side of a recorded carrier-slot is skipped and counted in SLOT_SKIPPED,
also when a later set of the carrier-slot is READY by then. A lost channel
block of a recorded carrier-slot ends its record, since it was the block of
that side, and so does a later core reset that cuts or clears a channel side
of that carrier-slot, since that block is lost as well. The first full update after the reset ends every record, and so
does an AXI reset, which also clears the carrier-slots kept for stale sets.

An AXI reset alone clears CONTROL (BAND_SHIFT to 20), SLOT_ENABLE, SCRAMBLE, the
entries and the holding buffer. It keeps the lost marks of section 4.2, which
are made and removed during the reset as at any other time. An AXI transaction in progress is abandoned
without a response. While the AXI domain is in reset, no update starts. A
running update finishes with its captured configuration and its band is sent.
An accepted single-beam block waits and is granted after the release if it still
passes the check. The core counters and flags are kept. After the release all
slots are disabled until software enables them.

With both resets asserted, the block ends in the state of both resets, whatever
the order of release.


8 Concurrent requests
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Revision B1 changes the outcomes of a single-beam block
that waits while a band of its carrier-slot is sent, as section 10.2 lists.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A full weight set arrives while no set is FREE (five sets sent during the
       first channel block)
     - ``bw_ready`` stays low before its first beat until a full update starts
       and frees a set. No set that an update can read is written.
   * - A channel block arrives while neither side is FREE
     - ``chest_ready`` stays low before its first beat until a full update
       starts and frees a side.
   * - A full update is ready while the band of an earlier update is still
       being sent
     - The full update may compute, but writes no staging entry until every
       earlier pair has been sent. Its beats follow the earlier update's last
       beat.
   * - A single-beam update rewrites entries of pairs that the full update of
       the same carrier-slot has not yet sent (base revision)
     - Each of those entries is sent with the old or the new value, and the
       single-beam beats follow with the new values (section 5.3). In B1 the
       grant waits until the full update's last pair has been accepted, so
       this cannot occur (section 10.2).
   * - A staging read meets a write of the same word in the same cycle
     - The read is delayed and returns the new value.
   * - The response memory's ports are requested by the convolver and by the
       Gram array in the same cycle
     - The schedule is fixed cycle by cycle (Pamba-SMG Specification, section
       4.4). It is not visible at the ports.
   * - ENTRY, SCRAMBLE, SLOT_ENABLE or CONTROL is written around the start of a
       full update
     - The update uses the values before or after the write, each entry whole,
       never a mix. Values committed before the edge at which the last beat
       of the later block is accepted are used. A value committed at that same
       edge may or may not be used. Values committed after
       the update's first band beat are not used by it or by its single-beam
       updates.
   * - Two masters write entry words interleaved
     - Not supported. Word 3 commits whatever the holding buffer holds.
   * - An AXI read and write are requested together
     - They cannot take effect at one edge, since AR and W are never accepted
       at the same edge and no W is accepted at the edge after an AR. The read
       returns every write whose W was accepted before its AR edge (section
       6.1).
   * - The write address and write data are presented in either order
     - The master may present them in any order. W is accepted only after AW,
       and the write takes effect at the edge that accepts W.
   * - A STATUS clear meets an event of the same flag in the same core cycle
     - The event wins and the flag stays set (section 6.3). In B1 this holds
       for GRAM_SAT and a saturation event as well (section 10.3).
   * - A counter event meets a counter at 0xFFFF
     - The counter stays at 0xFFFF and its flag is set.
   * - An accepted single-beam block and a FULL side with a READY set wait when
       the engine becomes idle
     - The single-beam update is granted first.
   * - A single-beam block for carrier-slot cs meets the start of a full update
       of another carrier-slot
     - If that full update starts before the grant, the block is refused at the
       grant and counted. It is never applied to another carrier-slot.
   * - A single-beam block names a code whose mask bit is 0
     - Refused at its last beat and counted.
   * - A core reset during a block on either stream
     - The block is lost. Its beats up to the next first beat are dropped, and
       the block is counted once (section 4.1).
   * - A core reset during an update or its band
     - The update is abandoned. No further beat of it is sent and it is not
       counted as done.
   * - An AXI reset during a full update
     - The update finishes with its captured configuration. No new update starts
       until the AXI domain leaves reset.
   * - An AXI reset during a read of a core counter
     - The read is abandoned without a response.
   * - A weight set is broken or dropped at its first beat and its channel
       block is complete
     - Blocks of different carrier-slots are never paired. The side is skipped
       when it is examined, even when a later set of the carrier-slot is READY
       by then, and SLOT_SKIPPED counts one (section 5.1). A later set of the
       carrier-slot is used by the later channel block of that carrier-slot.
       A READY set of the carrier-slot that was opened before the broken set
       is used by its own, earlier channel block. Every other carrier-slot is
       updated.
   * - A weight set is cut off or cleared by a core reset and its channel
       block is complete
     - The side is skipped when it is examined and SLOT_SKIPPED counts one
       (section 7), also when a later set of the carrier-slot is READY by
       then. That set serves the carrier-slot's later channel block. Every
       other carrier-slot is updated.
   * - Both blocks of a carrier-slot are lost
     - No side of the carrier-slot is examined and nothing is skipped. This
       holds across a core reset as well, also when the reset cleared the set.
   * - A core reset clears channel sides whose sets have not yet arrived, or
       follows lost channel blocks whose sets have not
     - Those sets are stale when they arrive and get no update. They stay
       READY until a full update starts or a late set opens (section 5.1).
       At most the one side that follows them is skipped wrongly, and neither
       stream stalls.
   * - A channel block is lost and its weight set is complete
     - The set stays READY until a set opened after it becomes ACTIVE, or until
       the late set of a skipped side opens, and is then freed without being
       counted. Meanwhile the next side whose own set has not begun to arrive
       can be skipped and counted in SLOT_SKIPPED although its weights are
       still to come. Its late set frees every READY set when it opens, or
       when its first beat waits while no set is FREE (section 5.1). At most
       that one side is skipped. Neither stream stalls for lack of a FREE side
       or set.
   * - The late set of a skipped side is presented in the cycle of the skip
     - The side may be skipped or may start with that set. Either way the
       READY sets that it shows to be stale become FREE.
   * - A single-beam block waits for its grant while a full update runs
     - ``bw_ready`` stays low for every beat until the block is granted and
       copied, or refused. The weight stream can stall for up to a whole full
       update.


9 Integration rules
===================

The block relies on the following rules at its ports.

* ``chest_slot`` and ``bw_slot`` carry a carrier-slot from 0 to 71.
* Both streams present carrier-slots in the same order, and each carrier-slot
  that is sent on one stream is sent whole on the other.
* A single-beam block is sent only for the carrier-slot of the last full update,
  and before the weight stream runs more than three full sets ahead of the
  channel stream, since it queues behind them.
* Software writes the words of an entry in the order 0, 1, 2, 3, from one master
  at a time.
* The configuration of a carrier-slot (its entry, its carrier-sector's
  scrambling word, its enable bit and BAND_SHIFT) is written before the last
  beat of its later block.
* The joint detector discards a band update that is cut short by a core reset.
  A new update starts with the next beat.
* A carrier-slot is sent again on either stream only after at least four other
  carrier-slots, since the block tells a late weight set from a lost one by its
  carrier-slot.
* After a lost block on either stream or a core reset, the weight stream
  presents its next full set without waiting for a band or for the channel
  stream, since a side whose set was lost waits for another carrier-slot's set
  to become READY.
* When CHEST_LOST or WEIGHT_LOST advances, the lost blocks' carrier-slots get
  no update. After a lost channel block, the next carrier-slot can be skipped
  wrongly (section 8). The streams go on without a core reset. A core reset
  applied then loses the blocks in flight and forgets the kept carrier-slots,
  and every side whose weight set the reset cleared or cut off is skipped.


10 Revision B1
==============

Revision B1 is a metal-only respin of the base with two changes: a single-beam
update is held while a band of a full update of its carrier-slot is still being
sent, and STATUS bit 2 (GRAM_SAT) becomes a sticky saturation flag (Pamba-SMG
Specification, section 11.2). The ports, the register map, the handshakes and
the reset lengths are those of the base, and every section above applies to
both revisions except where this section says otherwise. The arbitration change
awaits the joint detector team's approval and can be left out on its own
(section 10.4).

10.1 Differences
----------------

The differences seen at the ports and registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base
     - B1
   * - Single-beam grant
     - when the engine is idle and the AXI domain is not in reset
     - as the base, and also not while a full update of the block's
       carrier-slot has pairs still to be sent
   * - Full-update beats
     - may carry values of a later single-beam update of the same
       carrier-slot (section 5.3)
     - always carry the full update's own values
   * - STATUS bit 2
     - reads 0, writes have no effect
     - GRAM_SAT, a sticky flag set by every saturation event
   * - Everything else
     - as specified above
     - unchanged

10.2 Single-beam hold
---------------------

An accepted single-beam block of carrier-slot cs waits for its grant while a
full update of cs has pairs that have not yet been accepted at the port. This
holds whether that band is on the port or queued behind the last pairs of
another carrier-slot's band. The grant follows the acceptance of the last pair
of the band within a few ``core_clk`` cycles. The testbench allows 64 and
measures 8 from that pair to the first accepted beat of the next weight block.
Bands of single-beam updates do not hold a grant, so two single-beam updates of
one carrier-slot still follow the base rules of section 5.3.

While the block is held, the engine stays idle, ``bw_ready`` stays low for every
beat (section 4.3), and no full update starts, because the held block is still
granted before any full update examined after its last beat (section 5.2). The
hold therefore lasts as long as the joint detector keeps the last pair waiting
with ``band_ready`` low. The single-beam cycle goal of section 5.4 is measured
with nothing else running and is unchanged. The time of a held block includes
the rest of the band.

The outcomes where a waiting single-beam block meets other requests are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Case
     - Base
     - B1
   * - Block of cs while the full update of cs sends its band
     - granted when the engine is idle. Full-update beats in the single-beam
       pair set may carry the new values.
     - held until the last pair of that band is accepted. Every full-update
       beat carries the full update's own value.
   * - Block of cs while the last pairs of another carrier-slot's band wait at
       the port and the full update of cs, already computed, waits behind them
     - granted when the engine is idle
     - held until the last pair of the band of cs is accepted
   * - Block of cs while an earlier single-beam update of cs sends its band
     - granted when the engine is idle. Earlier beats may carry the new values.
     - as the base, not held
   * - Block for a carrier-slot other than that of the last full update
     - refused at its last beat and counted in BEAM_REFUSED. The next block is
       accepted at once.
     - as the base, never held
   * - Channel block and weight set of another carrier-slot complete during
       the hold
     - not applicable, since the block is granted first
     - the full update waits. The single-beam update starts at the end of the
       hold and the full update after it.
   * - A full update of another carrier-slot whose examination began before
       the block's last beat starts first
     - the block is refused at its grant and counted
     - as the base
   * - Core reset during the hold
     - not applicable
     - the held block is dropped without being counted, the band ends without
       ``band_last`` and the counters are cleared (section 7). Single-beam
       blocks are refused until the next full update starts.
   * - AXI reset during the hold
     - not applicable
     - the band keeps being sent. The block is granted once its last pair has
       been accepted and the AXI domain has left reset, whichever comes later,
       if it still passes the check of section 4.3.

10.3 GRAM_SAT
-------------

In B1, STATUS bit 2 is a sticky flag in the core domain. It is set by every
saturation event, an entry with a clipped part written by either update kind,
which is the event that SAT_ENTRIES counts. It is read as a level like the
other flags, so a read returns the value that it holds just before the edge
that loads ``s_axi_rdata``. An accepted write to STATUS with all four strobes
and bit 2 set clears it in the first core cycle after the write edge, and in no
other cycle.

With the write edge at core edge E, the outcomes are listed below. T is the
core edge at which the event sets the flag, so an event in the cycle from E to
E + 1 has T = E + 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - GRAM_SAT
   * - Event, no clear
     - 1 from edge T on, until a clear
   * - Clear, no event
     - 0 from edge E + 1 on
   * - Event with T <= E, then the clear
     - 0 from edge E + 1 on
   * - Event with T = E + 1 (set and clear in the same cycle)
     - stays 1, the set wins
   * - Event with T > E + 1
     - 1 again from edge T on
   * - STATUS write with bit 2 at 0, or with fewer than four strobes
     - unchanged
   * - Core reset
     - 0
   * - AXI reset
     - unchanged
   * - Base revision
     - always 0, and writes have no effect

No event is lost, because the clear acts in one core cycle only. The testbench
finds T from STATUS reads and then places the write edge at every offset from
T - 4 to T + 3.

10.4 B1 without the arbitration change
--------------------------------------

B1 can be built without the single-beam hold. The arbitration change and its
ECO are then both left out. The parts of this section that apply are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - B1
     - B1 without the hold
   * - Single-beam hold (section 10.2)
     - applies
     - does not apply. Sections 5.2, 5.3 and 8 hold as in the base.
   * - GRAM_SAT (section 10.3)
     - applies
     - applies
   * - Testbench runs of the hold
     - as listed
     - with ``+hold=0``, which expects the base outcomes
