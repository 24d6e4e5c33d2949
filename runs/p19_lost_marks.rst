=============================================
P19: sets lost to a core reset, lost marks
=============================================

Cause and fix
=============

Four inputs that the Interface Specification, section 9, allows still made
the block skip carrier-slots whose blocks arrived whole, pair a channel block
with a set of another occurrence of its carrier-slot, or stop both streams.

* Every skip on the second condition of the third rule of section 5.1 was
  recorded as one that a late set could undo, also when a core reset had
  cleared or cut off the set. A later set of that carrier-slot was then taken
  for the late set and freed every READY set.
* A further such skip after a core reset waited for a full set that the
  weight source need not send.
* A lost channel block whose set had already arrived marked its carrier-slot
  as one whose set was lost first, and that suppressed the lost mark of a
  later broken set of the carrier-slot.
* The lost mark of a carrier-slot was removed when its next set opened, so
  the earlier channel block was paired with the later set.

The skip record is now kept for each carrier-slot only while every READY or
FILLING set may be stale: none outside the two sets after a core reset, and
no lost mark pending. A further skip waits only until the weight stream
presents its next full set, which the source owes after a lost block or a
core reset. A channel block lost after its set arrived marks the oldest such
READY set stale instead of recording its carrier-slot. A lost mark stays
until a side of its carrier-slot is decided, and the sequencer examines the
mark before a READY set. Commit ``8e538e9``; 104,250 cells after synthesis,
1,237 more than P18.

The bench's tests ``lost_reset`` and ``lost_marks`` fail on the RTL before the
mend (commit ``774825a``) and pass after it, at 2, 3 and 4 lanes and on B1's
sources:

.. code-block:: text

   lost reset, sets cleared by a core reset: channel block of slot 44 not accepted,
     chest_ready low for 15450 cycles with its first beat offered
   lost reset, second skip after a core reset: channel block of slot 53 not accepted,
     chest_ready low for 15450 cycles with its first beat offered
   lost reset, sets cleared by a core reset, source held: channel block of slot 43
     not accepted, chest_ready low for 15450 cycles with its first beat offered
   lost marks, sets broken after a lost channel block: skipped 10 11 15 16 17 10, expected 10 11
   lost marks, sets broken after a lost channel block: SLOT_SKIPPED is 6 (0x6), expected 2 (0x2)
   rebuilt band of slot 10 kind 0: entry 20 is 03300000, expected 02910000
   lost marks, next set before the marked side: skipped 11 12 13 14 10, expected 10 11 12
   lost marks, next set before the marked side: updates of 9 10 15, expected 9 13 14 10 15

These are lines of the current bench (commit ``653c42d``) on the RTL of
``774825a`` at 2 lanes (``+test=core_reset,lost_reset +seed=7``, 3 errors,
and ``+test=config,lost_marks +seed=5``, 37 errors). On the mended RTL both
runs pass.

The part ``second skip`` of ``lost_block`` now expects slots 36 and 37 both
skipped, because the second side no longer waits for a set that the source
does not owe. The later parts of ``lost_marks`` and ``beams`` that catch the
mutant check's survivors 26, 94, 95, 96 and 104 were added on the mended RTL
(commit ``653c42d``), and the check then left survivors 2 and 6 only.
