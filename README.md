# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.
Revision B1 is a metal-only respin of it made with spare cells.

![Routed layout of run P24d, the flow alone on the current RTL, before the routed ECO](runs/p24d_routed.png)

**Status: not signed off.** The current RTL (commit `992986c`) holds the
ingest mends of the Interface Specification, sections 4.2, 5.1, 7, 8 and 9,
the last two of which keep the lost marks across an AXI reset and end a
core reset's record when a second core reset cuts that carrier-slot's
channel block, and a port register on the `bw_*` inputs. No layout of this
RTL has been signed off, and `make signoff` has not been run end to end on
it.

The weight ingest's cells crowd the corner east of `u_weight_mem1`, and on
this RTL the first global route of P23f's flow left 275 edges over there,
266 on met3 and met4 (run P24a). The repairs' incremental routes detoured
through it, and the antenna repair stopped with GRT-0232, as the
clean-checkout run of `683d9ee` had. Three placements against the crowding
did not cure it: a lower placement density (P23g), soft stripes over the
corner (P24b), and a fence under the weight memories (P24c). The global
router's reserve of 0.10 on met3 and met4 did: without it (commit
`2c591e3`, run P24d) the first and final global routes have no overflow,
setup after the repairs reads -0.074 ns and after the final full route
-1.368 ns (hold -0.056 ns, 612 slew or capacitance violators, mostly diode
nets), from -14.059 ns and GRT-0232. Record `runs/p24_ingest_mends.rst`.
P24d's detailed route then ended with no violation after 17 passes, and
its antenna repair left one SRAM input net over the ratio by OpenROAD's
check (`u_chan_bank0` `din0[27]`, side-area ratio 15,893 against 13,233).
Its `smg` sign-off run (variant `base`, the flow alone) reads `SIGNOFF
FAIL smg (not signed off): 24 passed; failed: antenna, record; open:
slack, clocks, electrical`. DRC, LVS, equivalence, the rtl check, bench,
gate-level simulation, crossings, corners, parasitics, routing, the supply
grid, IR drop (1.04% at most) and power pass, and hold passes at every
corner. Setup misses by 2.184 ns at ss on 326 endpoints, removal by 8 ps at
ff on three spare-flop resets, one port register is clocked 0.523 ns after
the `core_clk` mean at ss against 0.5 ns, 989 pins break the slew limit
and 110 the capacitance limit at ss, all in the weight ingest's nets, and
the antenna check fails on the one SRAM input net. Record fails because
`runs/signoff.csv` still holds P19's figures. Each miss is a row of
`signoff/pending`. The routed ECO's first round on P24d was stopped by
the kernel for memory beside the sign-off run and B1, and was run again
alone as one round (variant `base_eco`). Its sign-off run (`SIGNOFF FAIL
smg: 25 passed; failed: clocks, record; open: slack, electrical`, where
clocks fails only on the pending row of the flow result) passes DRC, antenna,
hold, removal and the port-register window and cuts the slew misses at ss
to 49, but its route takes a register-file net round the crowded corner
(`u_regs/_3911_`, 5.5 ns of slew), so setup falls to -4.706 ns at ss (449
endpoints). The pending rows stay those of the flow result. B1 on P24d stopped with one met1
short on a spare tie net that its router left (`spare_2139_391_tie0_lo`,
at 2146.5, 393.1 um), so no `smg-b1` run exists.

The last layout of the RTL before these two mends is run P23f (record
`runs/p23_floorplan_tree.rst`, the RTL and flow of commit `5f6babb`, the
flow alone). Its `smg` sign-off run (variant `base`) reads: DRC, LVS,
antennas, equivalence, the rtl check, bench, gate-level simulation,
crossings, corners, parasitics, power and the supply grid pass; setup
misses by 7.305 ns at ss (268 endpoints), hold by 0.802 ns on one scan
input, and 1,008 pins break the slew limit at ss, on weight-ingest nets
that the router takes round the crowded weight ingest, and the port
registers' clock arrival misses by 1.498 ns against 0.5 ns. Its verdict is
`SIGNOFF FAIL smg (not signed off): 23 passed; failed: grid, ir, clocks,
record; open: slack, electrical`, where grid and IR drop failed only on
P19's pending rows, since removed, and record fails because
`runs/signoff.csv` still holds P19's figures. The routed ECO's first round
on P23f read -2.507 ns setup and +0.052 ns hold on its own extraction; its
later rounds did not end.

The last layout taken through the routed ECO and B1 is run P19, of the RTL of commit
`9e72349`, before the last ingest mends and the port register: the flow and
five rounds of its routed ECO (variant `base_eco`), and revision B1 on that
result (`base_eco_b1`). P19's `smg` sign-off run gives `SIGNOFF FAIL smg (not
signed off): 23 passed; failed: grid, ir, slack, clocks; open: electrical`,
where clocks failed only on a pending row that nothing failed under any more
(port-register window and clock-pin slew met). Setup misses by 0.313 ns at ss
on the `bw_*` input paths into the lost-set decode, 52 supply pins of 13
clock cells that the ECO copied are on no net (which also stops the IR drop
from being computed), and one SRAM input pin reads 0.0677 ns against
0.04 ns. Hold, DRC, LVS, antennas, routing, equivalence, the rtl check,
gate-level simulation and crossings pass. Revision B1 was made on it after a
notch fill of one net that its router left, and its layers below mcon match
the base. Its `smg-b1` sign-off run did not reach a verdict: its grid check
failed on the same 13 cells before the run was stopped. Record
`runs/p19_lost_marks.rst`.

Run P19 is `make finish NUM_CORES=13` in a clean clone of commit `9e72349`,
followed in the same clone by `make eco ECO_BASE=base FLOW_VARIANT=base_eco
ECO_SPEF_DIR=extract ECO_ROUNDS=5 NUM_CORES=12` and `signoff run
signoff/smg.toml -D variant=base_eco -j 8 --record`. The flow reached GDS in
2.8 hours and the ECO took 2.4 more. `make b1 B1_BASE=base_eco` stopped on
two met2 spacing violations between two wires of one net, so the notch fill
of commit `8354bcf` was added and B1's splice was run again on the same
routing (`B1_STAGE=splice` with the `b1` target's ORFS command, then
`do-6_report do-gds`). The own checks ran as `make own-checks
FLOW_VARIANT=base_eco` on the ECO result. The fix of commit `571a362`, which
joins the supply pins of the ECO's dont_touch cells, came after P19's ECO and
was not part of it. `make signoff` in a clean clone takes the current
commit through the flow, the ECO, sign-off, B1 and the own checks.

Revision B1's RTL and bench changes are patches in `eco/` that make applies
to a copy. The RTL patches apply to the mended RTL with line offsets only,
and B1's bench patch is rebuilt on the current bench, on which B1's sources
pass all 12 runs.

## Targets and results

The figures of P19 come from the `smg` sign-off run of its ECO result
(variant `base_eco`), unless a figure names another run. Those of P16p, the
last layout that passed sign-off, were made from the RTL before the mends.

The table lists each target with P19's figure, P16p's, and that of P24d's `smg` sign-off run (variant `base`, the flow alone, record `runs/p24_ingest_mends.rst`). P23f's figures, of the RTL before the last two mends, are in its record.

| Target | Specification | P19 (RTL of `9e72349`, five ECO rounds) | P16p (RTL before the mends, six ECO rounds) | P24d (current RTL, `992986c`, the flow alone, no ECO) |
|---|---|---|---| --- |
| Full update | at most 5,150 cycles (2 lanes) | 4,562 cycles (bench test=workload) | the same | 4,562 cycles (figures of the run) |
| Single-beam update | at most 660 cycles | 612 cycles (test=workload); 617 cycles (code 0), the worst of test=codes, both on the current RTL (611 and 616 on P19's) | 611 cycles (test=workload) | 612 cycles (figures of the run) |
| Cells | planned 100,000, ceiling 200,000 | 104,240 after synthesis | 101,106 | 106,283 after synthesis |
| Die | at most 6,480,000 um2, width over height 1.35 to 1.45 | 3,007.785 x 2,154.175 um, 6,479,295 um2, 1.396 | the same | the same |
| Setup, ss, OCV 5% | slack >= 0 | -0.313 ns, 74 endpoints (`bw_slot[1]` to `u_weight_ingest/set_lost[43]`) | +0.088 ns | -2.184 ns, 326 endpoints (`u_chest_ingest.lost_beat_slot[3]` to `u_weight_ingest/side_lost[36]`) |
| Hold, ss, tt and ff | slack >= 0 | +0.292 / +0.141 / +0.052 ns, both modes | +0.419 / +0.170 / +0.093 ns | +0.353 / +0.097 / +0.034 ns, both modes; removal -0.008 ns at ff on 3 spare-flop resets |
| Port registers' clock arrival | within 0.5 ns of the clock's mean | 0.335 ns (`core_clk`) and 0.414 ns (`axi_clk`, limit 0.706 ns) at ss | met | 0.523 ns at ss (`u_chest_ingest.bank_wdata[31]`), 1 of 266 over; `axi_clk` 0.284 ns (limit 0.706 ns) |
| Clock-pin slew | 150 ps at tt | 133.79 ps | met | 121.04 ps |
| Other slew and capacitance | Liberty limits | met at every corner | met at every corner | 989 slew and 110 capacitance pins over at ss, 9 and 5 at tt, none and 3 at ff |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | 0.0677 ns at ss and 0.0430 ns at tt on `u_weight_mem1` `addr1[0]` | met, worst 0.03981 ns | met at ff (worst 0.02086 ns); at ss and tt not read out, since the run lists the worst two of its slew misses only |
| rtl check | RTL equal to the final netlist | passed | passed (the RTL before the mends) | passed |
| Supply pins on their nets | every pin | 52 pins of 13 ECO clock cells on no net | met | met |
| Static IR drop | 3% per rail, fed at the met5 strap ends | not computed (the 13 cells above) | 0.98% (VDD), 0.99% (VSS) | 1.01% (VDD), 1.04% (VSS) |
| DRC, LVS, antennas | clean | clean | clean | DRC and LVS clean; one SRAM input net over the antenna ratio (`u_chan_bank0` `din0[27]`) |
| axi_clk mean against core_clk's | within 100 ps at ss and ff | not measured by the own clock report at this commit; the ECO's estimate is within 100 ps at every corner | +88.2 / -45.0 ps | not measured by the own clock report |
| Spare cells | at least 2%, no flop over 120 um from a cluster | 2.08%, 120.2 um (own layout report) | 2.10%, 128.0 um (one flop) | 2.08%, 118.8 um (own layout report) |
| Power | reported | 179.14 mW | 175.35 mW | 181.58 mW |

Revision B1 on P19 (`base_eco_b1`, spare map in the build's
`b1_spare_map.csv`) was made by `make b1 B1_BASE=base_eco` and the splice
with the notch fill described above. Its router left no violation and no
antenna violation.

## What is closed and what is open

Closed:
- Specification, interface datasheet with revision B1 (section 10),
  integration notes and review table (`doc/`), with the bit-exact Python
  reference model and its 44 tests (`model/`, `tests/`).
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`): all 12 runs pass
  on the current RTL. On P19's final netlist the sign-off run's bench and
  gate-level checks passed 24 of 24 with the bench and RTL of commit
  `9e72349`. Since RTL freeze (commit `64bcc7b`) the RTL has changed only by
  the ingest mends of lost blocks and the port register of the weight
  stream.
- The ingest mends (Interface Specification, sections 4.2, 5.1, 7, 8 and 9),
  each with bench tests that fail on the RTL before the mend and pass at 2,
  3 and 4 lanes:
  - A READY set left by a lost channel block costs one skipped side and does
    not stop the weight stream (test `lost_block`, seven parts).
  - A weight set broken by a length error marks its carrier-slot, whose side
    is skipped at once. The oldest FULL side is examined first (test
    `lost_order`), and no mark is left behind when both blocks of a
    carrier-slot are lost (test `lost_both`).
  - Sets cleared or cut off by a core reset cost their own sides only, and a
    further skip after a core reset does not wait for a set that the weight
    source does not owe (test `lost_reset`, with the weight source free and
    held back).
  - A channel block lost after its set arrived marks that set stale, so a
    later broken set of its carrier-slot still marks it. A lost mark stays
    until a side of its carrier-slot is decided, so the earlier channel
    block is skipped and the later set serves the later block (test
    `lost_marks`, with one-beat channel blocks lost before and after their
    sets).
  - A core reset clears the lost marks and the kept skips, and records the
    carrier-slots of the sets that it clears, whose next sides are skipped
    even when the weight stream has sent a later set of the carrier-slot
    (Interface Specification, section 7; `lost_reset`, part `second set of
    a slot READY before its first side`).
  - A core reset keeps the carrier-slots of lost channel blocks whose sets
    are still to come, and adds those of the channel sides that it clears
    without a set, so those sets are stale when they arrive and no longer
    fill the set table. Two channel blocks lost just before a reset of two
    FULL sides no longer stop the weight stream (`lost_reset`, parts
    `channel block lost before a reset of two FULL sides` and `two channel
    blocks lost before a reset of two FULL sides`).
  - A lost channel block of a carrier-slot that a core reset recorded ends
    the record, so the carrier-slot's next occurrence is updated
    (`lost_reset`, parts `record of a cleared set whose slot then loses its
    channel block` and `record of the third cleared set whose slot then
    loses its channel block`). A set that is stale on arrival after one
    reset is not recorded by a second (`lost_reset`, parts `stale set of a
    cleared side cleared by a second reset` and its variant `slot 0 in the
    second set`).
  - A READY set older than the lost mark of its carrier-slot serves its own
    side (`lost_marks`, part `second set of a slot broken with its first set
    READY`).
  - A lost channel block costs at most the one side that follows it, also
    when the sets come long after their channel blocks (`lost_marks`, part
    `channel block lost before its set, sets 1,100 cycles behind`, and
    `lost_block`, part `second skip`).
  - An AXI reset keeps the lost marks, so sides whose sets broke before it
    are still skipped and the sets that followed serve their own sides
    (`lost_marks`, part `broken sets of slots 10 and 11 before an AXI
    reset`). A core reset that cuts or clears a channel side of a recorded
    carrier-slot ends that record, so the slot's next side takes its own
    set (`lost_reset`, part `record of a cleared set whose slot's channel
    block a second reset cuts`). Commit `992986c`.
  The parts above fail on the RTL before their mends (commit `1c1d36c`,
  commit `0953ed3` for the two parts of the reset mend after it, and
  commit `d6c292b` for the two parts of `992986c`) and pass at 2, 3 and 4
  lanes and on B1's sources.
- The `bw_*` inputs enter a port register, so no path runs from these ports
  through the weight-set logic (commit `cbd7f5b`). Its effect on setup is
  not yet measured on a routed layout.
- The cycle goals: 4,562 cycles for a full update and 612 for the workload
  run's single-beam updates, 617 for the worst code (test `codes`), against
  5,150 and 660 (Specification, section 4.5).
- The lane no-wrap proof (`formal/`): PASS, all three tasks, on commit
  `4027f5c` (`make formal` beside run P20, 50 minutes on 3 cores). The
  later commits do not change the Gram lane.
- Mutant check: 28 of 30 and 17 of 20 caught (bars 26 and 14) in the draw
  of the RTL and bench of commit `992986c` (CI's run, with the survivors
  below), and the same in the draw of the RTL of `d6c292b` with the bench of
  commit `0e8f6a6` (`signoff run
  --only mutants`, 4 cores, 16 minutes). Survivors 3 and 6, and three
  control survivors in the weight ingest (below). On commit `5e4810c`,
  before the parts of the last reset mend's logic, it caught 25 of 30.
- On P19's ECO result (`smg` sign-off run): hold at every corner in both
  modes, the port-register window and clock-pin slew, DRC, LVS, antennas,
  routing, equivalence, the rtl check, gate-level simulation, crossings and
  the die outline. The sign-off run's bench and mutant checks ran on the
  bench of commit `9e72349`, before the parts that catch survivors 26, 94,
  95, 96 and 104 were added.
- The own checks on P24d (the flow's final layout of the current RTL):
  scan shift through all 8 chains (2,467 to 2,799 flops), the four-state
  run 55 of 55, the layout report (spares 2.08%, farthest flop 118.8 um
  from a cluster) and the floorplan and scan check with the pin-driver row
  pending. The lane proof, the hand-off views and the own clock report were
  not run on it.
- The own checks on P19's final layout: scan shift through all 8 chains
  (2,467 to 2,790 flops), four-state run 55 of 55, and the floorplan and
  scan check with the pin-driver row pending.
- CI (`.ci/run`): lock, design, bench, coverage and mutants, the flow through
  global placement, the floorplan and scan check and `signoff run --early`.
  It passed on commit `63a2f4b` in 13 minutes in a clean clone with an
  empty HOME, beside P24d's routed ECO, on commit `992986c` in 12 minutes,
  beside runs P24a to P24c, and on commit `d2e9777` in 17 minutes in a clean clone with an
  empty HOME, beside P23f's routed ECO, and on commits `baea85b` and
  `6690dcc` (15 minutes, beside the tree and global-route steps of runs
  P23e and P23f). It passed on commit
  `0e8f6a6` in 35 minutes, in a clean clone with an
  empty HOME beside run P22's placement and clock tree, whose load doubled
  the placement lane (30 minutes), and on commit `57c8e68` in 15.7 minutes
  alone. The aim is 20 minutes, the limit 180.

Open (each in `signoff/pending` or below, with its figure):
- The current RTL is not signed off at `smg` or `smg-b1`. Its layout
  (run P24d, the flow alone) fails `smg` sign-off on setup (-2.184 ns at
  ss), removal (-0.008 ns at ff), one port register's clock arrival
  (0.523 ns), slew and capacitance (989 and 110 pins at ss) and one SRAM
  input net's antenna ratio, each in `signoff/pending`. One round of its
  routed ECO (`base_eco`) mends the antenna, removal and port-register
  misses but reads -4.706 ns setup at ss and 49 slew pins, B1 on it
  stopped on one met1 short that B1's router left, and
  its own checks, hand-off views, layer comparison and crossing checks
  (integration notes, section 1.4) have not been run. The rows of `signoff/pending`
  give P23f's figures (the RTL before the last two mends), and the record
  check fails against P19's figures in `runs/signoff.csv`, which were not
  renewed.
- The weight ingest (6,264 cells after synthesis, mostly two-input gates
  of its slot-wide marks and decodes) overflows global routing wherever it
  is placed: east of `u_weight_mem1` at the placement density (P24a: 275
  edges), with soft stripes over that corner (P24b: 404 edges, moved into
  the table array), and fenced under the weight memories at 30 to 35%
  (P24c: no overflow at first, setup -4.387 ns after repair on the longer
  paths, and 549 edges in the final full route after the diodes). A
  placement density of 0.45 (P23g) left 236 edges. Global routing passes
  only since met3 and met4 keep no reserve (P24d), which leaves the
  detailed router less room there; P24d's detailed route is the test of
  that.
- The antenna repair after global routing puts in 9,682 diodes and 533
  jumpers on P24d (2,004 violations at its first pass), each pass with an
  incremental route, and the final full route then reads 612 slew or
  capacitance violators, mostly on diode nets, left to the routed ECO.
- A trial that pads each weight-ingest cell by one site (P24f) was stopped
  before its global route. Its first legalisation failed the padding check
  on one cell after the placement improvement step (DPL-0011), and passed
  without that step.
- P23f's routed ECO had finished one of its five rounds: -2.507 ns setup,
  +0.052 ns hold and 37 electrical violators on the ECO's own extraction
  (record `runs/p23_floorplan_tree.rst`). No sign-off run of an ECO result
  of either RTL exists.
- One leaf of P23f's tree stays 0.172 ns after the balance target, and 14
  upper-tree nets with a single load keep 0.2 to 0.377 ns of slew at ss by
  the placement estimate, since the local repair leaves single loads alone.
- Macro clock pins end up to 0.535 ns after their aim on P21's tree (the
  tree step's own measure at the slow corner; 0.83 ns by a probe with the
  ss Liberty alone). A late macro clock eats the hold margin of its SRAM's
  address pins (P20b: -1.226 ns at `u_chan_bank1` `addr1[7]`). The re-aim
  of trial P21e brought the widest to 0.478 ns. It is in the tree step
  behind `SMG_SRAM_REAIM=1`, off by default until a run has taken it
  through routing.
- P19 (the RTL of `9e72349`) is not signed off either. Its `smg` sign-off fails on setup at ss
  (-0.313 ns on 74 `bw_*` input paths into the lost-set decode), on the
  supply grid (52 pins of 13 clock cells that the ECO copied are on no net,
  so the IR drop was not computed either) and is open on one SRAM pin
  (0.0677 ns against 0.04 ns). The supply fault is mended in the ECO script
  (commit `571a362`) but P19 was not rebuilt with it. The pending row of
  clocks is removed, since nothing failed under it.
- Revision B1 on P19: made, with no routing violation left after the notch
  fill, and the layer comparison passed. Its `smg-b1` sign-off run was
  stopped before its verdict, with its grid check failed on the same 13
  clock cells as the base. The hand-off views of both revisions were
  written, and their crossing checks are in the integration notes, section
  1.4. The other figures of the integration notes (latency, port registers,
  chains, IR drop, views and spares) are still those of the runs that they
  name, mostly P13e.
- SRAM pin drivers: 128 of 344 beyond 15 um (up to 32.9 um) on P24d
  (`floorplan_pin_drivers`, floorplan check on the flow's result).
- The arbitration change of B1 still awaits the joint-detector team's
  approval.
- Surviving mutants of the weight ingest (Specification, section 12.2):
  `accept` held at zero in `first_broken`, redundant by reading and not
  proved; one set index's slot compare in `block_match` held at one, and
  bit 5 of the lost one-beat block's slot decode inverted, which no bench
  part catches yet.
- Surviving mutants (Specification, section 12.2): the channel ingest's beat
  count outside a block, proved equivalent by `make mutant-proof`, and the
  response memory's `wmask0[0]` held at one, argued from the wrapper's code
  and not proved. The multiplier's carry-save form is compared by
  simulation only; the four-state run applies both resets together from
  power-up only.
- The bench's `lost_both` covers 36 of the 72 carrier-slots (0, 4, ..., 68
  and 3, 7, ..., 71), because the run's cycle limit leaves no room for the
  rest. The one-beat part of `lost_marks` that loses a channel block after
  its set covers slot 60 only. A fault confined to another slot's bit of the
  lost-set maps would not be seen by those parts.
- Integration rules that the mends rest on (Interface Specification,
  section 9): a carrier-slot comes again only after at least four others,
  and after a lost block or a core reset the weight stream presents its next
  full set without waiting for the channel stream.
- Limits of the mends, found by reasoning about the RTL and not covered by
  a bench part:
  - A core reset keeps a lost channel block's carrier-slot until its set
    arrives. If a weight source left that set out, against section 9, the
    carrier-slot's next set would be taken as stale. It would still serve
    its own side, but a late set could free it first.
  - The reset-record parts cover a lost channel block ending the record in
    set indices 0 and 2 only, and the `side_has_set` compare for slot 2 in
    set 1 beside a set of slot 0 only. Each part opens with a core reset
    after which one set is held about 500 cycles until its cut channel block
    is accepted, which section 9 does not allow strictly (no side waits then,
    so nothing can stall).
  - The bench's 12 runs took 13.3 s in all on the base and 14.3 s on B1's
    sources at commit `992986c`. On a loaded machine they had come to 33 s
    and 42 s, at or over the 40 s of the sign-off command's bench budget,
    which the sign-off run warns of.
  - In `lost_reset`'s part `two channel blocks lost before a reset of two
    FULL sides`, side 34 may be updated or skipped. It was skipped in every
    run, so the other outcome has not been exercised.
  - A kept skip makes the next skip wait for the next full first beat. A
    weight source that sends nothing more after the skipped side's set was
    really lost holds the next side until it sends again.
  - Test `lost_marks` sends slot 10 again across a core reset, which
    section 9 allows because the reset clears the marks.
  - The AXI-reset part covers marks made before the reset only: no part
    makes or removes a mark during an AXI reset, or applies one with a
    channel block in flight or a side FULL. It runs last in `lost_marks`,
    since the reset clears the configuration of every other slot.
  - The part on a record ended by a second core reset covers a FILLING
    channel block only, not a FULL side cleared by the reset, which is
    skipped at its first examination and hard to reach. In that part the
    second reset also keeps slot 40 for a stale set (section 7), and the
    second set of 40 still serves its own side, as a stale set that stays
    READY does. Each new part runs with one seed.

## Release 1.0

Release 1.0 is commit `1b2b885`. Its run was a clean clone of that commit
(build under /var/cache, empty HOME, only PATH and the kit variables set)
with `make signoff`, which builds the base (variant `base`) to GDS, runs the
sign-off command on `smg`, makes B1 on it and runs the command on `smg-b1`,
compares the layers, runs the own checks, and runs the lane proof beside
the flow. It started at 20:35; the flow reached GDS in about three hours.
The outcome of each part is given below.

| Part | Outcome |
|---|---|
| Lane proof | PASS, all three tasks (61 minutes on 3 cores) |
| Base flow to GDS | done; every figure equal to run P16's (the record check passed 21 of 21) |
| `smg` sign-off | SIGNOFF FAIL: 25 checks passed; routing ERROR, because the router's checker was killed by the kernel for memory while other runs shared the machine; slack open (-1.86 ns), clocks open (0.71 ns, 209 ps), electrical open |
| B1 on the base | made; 3 antenna nets by the router's own count (that commit's B1 has no antenna loads) |
| `smg-b1` sign-off | killed by the kernel for memory before its verdict. Run again on the same databases (`signoff run signoff/smg_b1.toml -D base=base -D variant=base_b1`, build/signoff/base_b1_rerun in the release clone): SIGNOFF FAIL, 25 checks passed (frozen, equiv, rtl, routing, drc, lvs, gatesim among them); antenna failed (the 3 nets), slack, clocks and electrical failed as on the base, and record against the base's figures |
| `smg` routing, run again alone | PASS, 6 of 6 (build/signoff/full_routing in the release clone) |
| Layer comparison | PASS, every layer below mcon the same |
| Own checks | scan shift 8 of 8 chains; four-state run 55 of 55; floorplan and scan check ok, with the pin-driver row pending; layout report FAIL on one flop at 128.0 um from a spare cluster (pending row); hand-off views of both revisions written; clock report PASS at ss and ff in both modes (axi_clk's mean +89.9 ps from core_clk's at ss) |

`make signoff` ended with exit status 2 after 5.2 hours. The release is
therefore not signed off at either level. Both memory kills
came from running the release beside the ECO's sign-off runs on the same
machine, not from the design.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with Z3 and ABC, KLayout's Python module
(`$PYTHON_EXE`), Python 3 with pytest, GNU time, and the sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` under `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (CI runs `.ci/run`, which calls it) |
| `make bench` | `signoff run --only lock,design,bench,coverage` |
| `make mutants` | the mutant check |
| `make model-test` | the reference model's tests |
| `make formal` | the lane no-wrap proof (over an hour) |
| `make mutant-proof` | the equivalence proof of the beat-count mutant (about five minutes) |
| `make xprop` | the four-state reset simulation |
| `make kit` | the run-time SRAM views that the flow reads |
| `make place`, `make place-global` | synthesis, floorplan and placement (or global placement alone) under `build/flow` |
| `make cts`, `make route`, `make finish` | the clock tree, routing, and fill with GDS |
| `make signoff` | the flow to GDS (unless the variant has its final database), the ECO's rounds (up to five) as variant `V_eco`, `signoff run` on it, B1 on it and every own script |
| `make eco ECO_BASE=V FLOW_VARIANT=E ECO_SPEF_DIR=extract ECO_ROUNDS=N` | the timing and electrical ECO in N rounds on variant V's routed database, the first on V's own extraction (or on a sign-off run's parasitics named by `ECO_SPEF_DIR`), written as variant E to GDS; `ECO_ROUND_START`, `ECO_INPUT_ODB` and `ECO_DRC_REPORT` continue another variant's ECO at a later round |
| `make b1-sources`, `make b1-synth` | B1's RTL and bench (patched copies under `build/b1/src`) and its synthesis |
| `make b1 B1_BASE=V` | revision B1 on variant V's routed database with spare cells, as variant `V_b1` |
| `make b1-layers` | the layer comparison of the base and B1 GDS (fails if a layer below mcon differs) |
| `make handoff HANDOFF_BASE=V` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC for V and `V_b1` under `build/handoff` |
| `make pin-order` | the committed pin order (`doc/pin_order.csv`) against the database |
| `make check-floorplan`, `make early` | the floorplan and scan check and `signoff run --early` on the placed database (`PLACED_STAGE`) |
| `make clock-report`, `make layout-report`, `make scan-sim` | the own clock, layout and scan shift checks |
| `make picture` | the layout picture of a stage for `runs/` |

Run P18, the layout of the first ingest mend, is `make signoff
NUM_CORES=10` in a clean clone of commit `a8ec5ab`, with ECO rounds 2 to 5
resumed at commit `3fe962f` (record `runs/p18_lost_sets.rst`). Run P17 is `make signoff NUM_CORES=11` in a clean clone of commit `9909d44`
or later (the flow, the ECO's rounds, sign-off, B1, the layer comparison and
the own checks), and the sign-off of its flow layout `signoff run
signoff/smg.toml -D variant=base`. The scripts of the ECO and of B1 that made
P16p and `p16p_b1` are those of the commits named below, and the RTL before
the mend is that of commit `bb31eb9`.

Run P16 is rebuilt by `make finish FLOW_VARIANT=p16` (or `make signoff
FLOW_VARIANT=p16`, which goes on to sign-off, B1 and the own checks), its
sign-off by `signoff run signoff/smg.toml -D variant=p16 --out
build/signoff/p16`, and the ECO P16h on it by `make eco ECO_BASE=p16
FLOW_VARIANT=p16h ECO_SPEF_DIR=$PWD/build/signoff/p16/parasitics`. A second
round takes the first round's sign-off parasitics: `make eco ECO_BASE=p16h
FLOW_VARIANT=p16i ECO_SPEF_DIR=$PWD/build/signoff/p16h/parasitics`; both
were made with the ECO of commit `fae1716`. Run P16j is `make eco
ECO_BASE=p16 FLOW_VARIANT=p16j ECO_SPEF_DIR=extract ECO_ROUNDS=2` at commit
`8cbcdcc` (stopped in its second round), and P16k the second round again on
P16j's first-round database (`runs/p16_eco.rst`, section 9). Runs P16l, P16m,
P16n and P16p continue it one round each with `ECO_ROUND_START`, `ECO_INPUT_ODB`
(the previous variant's routed database) and `ECO_DRC_REPORT` (its routing
report), at the commits named in the status above (`runs/p16_eco.rst`,
sections 10 and 11). P16p is `make eco ECO_BASE=p16 FLOW_VARIANT=p16p
ECO_ROUND_START=6 ECO_ROUNDS=6 ECO_INPUT_ODB=<P16n's 6_1_fill.odb>
ECO_DRC_REPORT=<P16n's eco_route_drc.rpt> ECO_SPEF_DIR=extract NUM_CORES=8`
at commit `bac35de`, and its B1 `make b1 B1_BASE=p16p` at commit `0b095ad`.
B1 on a variant V is `make b1 B1_BASE=V`. Run P13e is rebuilt from a checkout of
commit `6f1d0dc` (record `runs/p13_first_full_pass.rst`).
`scripts/ir_sources.py` writes the IR feed points of `signoff/smg.toml` from a
final database.

`build/` holds every product of the flow and of the checks and is never
committed.
