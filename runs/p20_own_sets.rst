==================================================
P20: sides paired with their own sets, weight port
==================================================

Cause and fix
=============

Four inputs that the Interface Specification, section 9, allows still lost
updates of carrier-slots whose blocks arrived whole, or stopped the weight
stream, on the RTL of P19.

* After a core reset the block took at most two READY or FILLING sets as
  possibly stale. A channel block lost just before a reset that also cleared
  two FULL sides left three, so the next side was skipped without being kept,
  its set then took the last FREE set, and with four READY sets that no side
  would use ``bw_ready`` stayed low for good.
* Nothing recorded that a core reset had cleared a READY set, so the next
  side of that carrier-slot started with the carrier-slot's next set, which
  the weight stream had sent after the reset, and freed the sets in between.
* The lost mark of a broken set named only its carrier-slot. A READY set of
  an earlier occurrence of that carrier-slot was then skipped with its side.
* After the skip that follows a lost channel block, a further skip waited
  only until any full first beat was presented. When that beat was the lost
  block's own set, presented before the skip, the next side was skipped as
  well while its set was still to come.

The fixes, in the weight ingest (commit ``4027f5c``):

* A core reset records the carrier-slot of every READY or FILLING set that it
  clears, unless a side of that carrier-slot was cleared too. The next side of
  a recorded carrier-slot is skipped, and the first update after the reset
  ends the records. These flops see no core reset, so an AXI reset clears
  them, as at power-up.
* A READY set opened before a lost mark of its carrier-slot is taken by its
  own side, and the mark stays for the side after it.
* Up to three possibly stale sets after a core reset keep a skip. Since a
  carrier-slot comes again only after four others, a kept carrier-slot's next
  set is still its late one.
* A kept skip makes the next skip wait for the next full first beat, and
  while that beat is a late set, until the late set has opened.

The bench's new parts fail on the RTL before the mend (commit ``1c1d36c``) at
2, 3 and 4 lanes and pass from commit ``4027f5c`` on:

.. code-block:: text

   lost reset, channel block lost before a reset of two FULL sides: weight set of
     slot 34 not accepted, bw_ready low for 15450 cycles with its first beat offered
   lost reset, second set of a slot READY before its first side: skipped 41 42 43 44 40,
     expected 40 41
   lost reset, second set of a slot READY before its first side: first channel block
     of slot 40 updated with the second set of 40, expected a skip
   lost marks, second set of a slot broken with its first set READY: skipped
     10 11 12 14 10, expected 11 12 14 10
   lost marks, channel block lost before its set, sets 1,100 cycles behind: skipped 1 2,
     expected 1

At 3 and 4 lanes the lines are the same but for the first one's limit (11,400
and 9,375 cycles). The part ``second skip`` of ``lost_block`` sent the same
kind of input as the last line and expected two skipped sides. It now expects
slot 36 skipped and slot 37 updated, as the mended RTL gives.

Layout
======

Run P20 is ``make signoff NUM_CORES=10`` in a clean clone of ``4027f5c``. It
was stopped in detailed routing. Synthesis gave 104,890 cells, 650 more than
P19. The lane proof beside it passed all three tasks (50 minutes). Global
routing ended with no overflow, and its timing repair with the following
lines:

.. code-block:: text

   Global route, before_repair: worst setup -2.459 ns, worst hold -0.024 ns
   Global route, after_timing: worst setup -0.372 ns, worst hold 0.102 ns
   final | ... | -0.250 | -71.5 | -12.0 | 234 | u_weight_ingest/skipped\[31\]$_SDFFE_PP0P_/D

Every endpoint that the repair worked on last lay in the weight ingest
(``skipped``, ``set_lost``, ``mark_later``, ``set_state``, ``set_owed``),
behind the ``bw_*`` inputs and their 5.3 ns outside budget. The repair's log
names the endpoints only, and the paths themselves were not reported.
Decoding the port slot directly, as ``4027f5c`` does, had removed the slot
lookup from P19's path, but every map bit still depends on the port controls
(``bw_valid``, ``bw_first``, ``bw_last``) in the same cycle.

Commit ``cbd7f5b`` therefore takes every ``bw_*`` input into a register
first and handles the beat one cycle after acceptance. ``bw_ready`` is formed
from the port beat and the state that handling the registered beat leaves,
which is the state that will handle the port beat, so the port's timing is
that of before. Every existing bench part passed unchanged on it.

P20b
----

Run P20b is ``make finish NUM_CORES=11`` in a clean clone of ``cbd7f5b``.
It reached GDS in 2.3 hours. Synthesis gave 105,164 cells, 274 more than
P20. Global routing ended with no overflow, and detailed routing with no
violation. Global route's repair gave:

.. code-block:: text

   Global route, before_repair: worst setup -2.737 ns, worst hold -1.226 ns
   Global route, after_timing: worst setup -0.371 ns, worst hold -1.226 ns
   Global route, after_detours: worst setup -0.098 ns, worst hold -1.226 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The port register took the ``bw_*`` paths off the list. The endpoints that the
setup repair worked on last were ``bw_ready`` (the port framing), a status
counter, one combiner flop and the sequencer's ``last_full_slot``. The hold
miss is at the address pin ``addr1[7]`` of ``u_chan_bank1``, whose clock
branch the tree left late: its last leaf balance ended 2.887 ns after the
target, and its last slew pass reported 3.065 ns, where P20's ended at
2.424 ns and 1.072 ns.

The flow's final report gives -3.68 ns setup (TNS -14.73 ns) and 1,205 slew
violations. The worst path ends at the sequencer's ``scramble_q`` behind one
``nand2_1`` that drives 15 loads at 6.77 ns slew, an electrical miss of the
kind that P19's ECO repaired (P19's flow report read -1.57 ns). Its
routed layout is ``runs/p20b_routed.png``.

Not run
=======

P20 was stopped in detailed routing. P20b was not taken through the ECO,
the sign-off command, B1, the layer comparison, the own checks or the
hand-off, so no figure of the current RTL's layout is a sign-off figure.
The late clock branch of ``u_chan_bank1`` and its hold miss have not been
diagnosed. They are the first work on P20b, ahead of the ECO
(``make signoff`` in a clean clone of the current commit).
