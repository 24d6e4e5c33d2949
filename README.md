# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.
Revision B1 is a metal-only respin of it made with spare cells.

![Routed layout of run P18](runs/p18_routed.png)

**Status: not signed off.** The current RTL (commit `a8ec5ab` on, with the
weight-set and FULL-side mends of the Interface Specification, sections
4.2, 5.1, 8 and 9) was laid out as run P18, and its `smg` sign-off is open
on clocks and electrical only (`SIGNOFF OPEN smg: 26 passed; open: clocks,
electrical`, run with `--record` in a clone at `31b1364`): setup +0.050 ns at ss, hold met, DRC, LVS,
antennas, routing, IR drop, equivalence and the bench passed; the
port-register window misses by 0.653 ns (15 registers), 8 clock pins reach
350.67 ps of slew at tt, and one SRAM pin reads 0.0406 ns against 0.04 ns.
Both misses stand in `signoff/pending` (record `runs/p18_lost_sets.rst`).
The own clock report puts `axi_clk`'s mean 136.1 ps after `core_clk`'s at
ss (limit 100 ps, pending row `clock_axi_mean`). Revision B1 on P18 was not
made: in two runs the B1 router left the same met1 spacing violation where
the new branch of `u_weight_ingest/beam_slot[4]` meets a held base wire.

Run P18 is `make signoff NUM_CORES=10` in a clean clone of commit `a8ec5ab`
(build under /var/cache). The flow reached GDS in 2.4 hours. The ECO's
second round stopped on a clock leaf that its clock-pin step had emptied
(DRT-0222), so the step was fixed (commits `ccee1f6` to `3fe962f`) and
rounds 2 to 5 were resumed from round 1's database with `make eco
ECO_ROUND_START=2 ECO_INPUT_ODB=<round 1's eco_round1.odb>
ECO_SPEF_DIR=extract ECO_ROUNDS=5 NUM_CORES=12`, followed by `make signoff
NUM_CORES=12` in the same clone at commit `3fe962f` (sign-off, B1, `smg-b1`,
layer comparison and own checks on variant `base_eco`). The RTL, flow and
ECO scripts of that clone equal those of this commit; the later commits add
bench tests (`lost_order`, `lost_both`, `codes`), documents and records.

Runs P16p and `p16p_b1` (SIGNOFF PASS at `smg` and `smg-b1`) were made from
the RTL before the mends, so they no longer match `rtl/`. Their figures stay
in the table below as the previous layouts' and can be rebuilt from the
commits named under Use.

Revision B1's RTL and bench changes are patches in `eco/` that make applies
to a copy. The RTL patches apply to the mended RTL with line offsets only,
and B1's bench patch is rebuilt on the current bench, on which B1's sources
pass all 12 runs.

## Targets and results

The figures of P18 come from the `smg` sign-off run of its ECO result
(variant `base_eco`) and those of P16p, made from the RTL before the mends,
from its full sign-off run, unless a figure names another run.

| Target | Specification | P18 (current RTL, five ECO rounds) | P16p (RTL before the mends, six ECO rounds) |
|---|---|---|---|
| Full update | at most 5,150 cycles (2 lanes) | 4,562 cycles (bench test=workload) | the same |
| Single-beam update | at most 660 cycles | 611 cycles, the worst over the codes that bench test=workload sends; 616 cycles (code 0), the worst of bench test=codes | 611 cycles (test=workload) |
| Cells | planned 100,000, ceiling 200,000 | 103,013 after synthesis | 101,106 |
| Die | at most 6,480,000 um2, width over height 1.35 to 1.45 | 3,007.785 x 2,154.175 um, 6,479,295 um2, 1.396 | the same |
| Setup, ss, OCV 5% | slack >= 0 | +0.050 ns | +0.088 ns (`u_regs/table_slot[3]` to `u_sequencer/entry_q[88]`) |
| Hold, ss, tt and ff | slack >= 0 | +0.216 / +0.017 / +0.055 ns, both modes | +0.419 / +0.170 / +0.093 ns, both modes |
| Port registers' clock arrival | within 0.5 ns of the clock's mean | 1.153 ns at ss, 15 of 784 registers over (`u_status/counters[81]`) | met |
| Clock-pin slew | 150 ps at tt | 350.67 ps on 8 pins | met |
| Other slew and capacitance | Liberty limits | met at every corner | met at every corner |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | 0.0406 ns on `u_chan_bank2` `addr1[1]` at ss | met, worst 0.03981 ns |
| rtl check | RTL equal to the final netlist | passed | passed (the RTL before the mends) |
| Static IR drop | 3% per rail, fed at the met5 strap ends | 1.02% | 0.98% (VDD), 0.99% (VSS) |
| DRC, LVS, antennas | clean | clean | clean |
| axi_clk mean against core_clk's | within 100 ps at ss and ff | +136.1 / -31.5 ps (own clock report, hand-off SPEF) | +88.2 / -45.0 ps |
| Spare cells | at least 2%, no flop over 120 um from a cluster | 2.06%, 111.1 um (own layout report) | 2.10%, 128.0 um (one flop) |
| Power | reported | 179.40 mW | 175.35 mW |

Revision B1 on P16p, of the RTL before the mend (`p16p_b1`, `make b1 B1_BASE=p16p` at commit
`0b095ad`, 45 spare cells used, map in `runs/p16p_b1_spare_map.csv`, the
base's map in `runs/p16_spare_map.csv`): the layer comparison passes (`make
b1-layers B1_BASE=p16p`: every layer below mcon the same), and its `smg-b1`
sign-off run (`signoff run signoff/smg_b1.toml -D base=p16p -D
variant=p16p_b1 -j 8 --record`, build/signoff/p16p_b1) passed all 30
checks, among them frozen, equiv, rtl, bench, gatesim, slack (setup
+0.083 ns at ss, hold +0.093 ns at ff), clocks, electrical, DRC, LVS,
antenna and routing. B1 on P16n had missed electrical on long nets that
one-drive spares drove (2.58 ns and 82.67 fF at ss); the spares are now
chosen together by the wire to their inputs and loads, with spare inverter
pairs on four long nets (Specification, section 11.2; record
`runs/p16_eco.rst`, section 11.3).

## What is closed and what is open

Closed:
- Specification, interface datasheet with revision B1 (section 10),
  integration notes and review table (`doc/`), with the bit-exact Python
  reference model and its 44 tests (`model/`, `tests/`).
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`): all 12 runs pass
  on the RTL, on P18's final netlist (sign-off's bench and gate-level
  checks, 24 of 24) and on B1's sources. Since RTL freeze (commit `64bcc7b`)
  the RTL has changed only by the ingest mends of lost blocks.
- The ingest mends (Interface Specification, sections 4.2, 5.1, 8 and 9): a
  READY set left by a lost channel block costs one skipped side and no
  longer stops the weight stream (bench test `lost_block`, seven parts); a
  weight set broken by a length error marks its carrier-slot, whose side is
  skipped at once, so a later set of that carrier-slot is not taken for a
  late set and a second lost set does not wait (test `lost_order`); the
  oldest FULL side is examined first (test `lost_order`); a mark is not left
  behind when both blocks of a carrier-slot are lost (test `lost_both`).
  Each test fails on the RTL before its mend and passes at 2, 3 and 4 lanes.
- The cycle goals: 4,562 cycles for a full update and 611 for the workload
  run's single-beam updates, 616 for the worst code (test `codes`), against
  5,150 and 660 (Specification, section 4.5).
- The lane no-wrap proof (`formal/`): PASS beside P18's flow.
- Setup and hold on P18 (+0.050 ns at ss, hold met at every corner), DRC,
  LVS, antennas, routing, equivalence, the rtl check, IR drop (1.02%) and
  the die outline, by `signoff run signoff/smg.toml -D variant=base_eco`.
- The own checks on P18's final layout: scan shift through all 8 chains
  (2,467 to 2,757 flops), four-state run 55 of 55, layout report PASS
  (spares 2.06% of the standard-cell area, farthest flop 111.1 um from a
  cluster), floorplan and scan check with the pin-driver row pending.
- CI (`.ci/run`): lock, design, bench, coverage and mutants, the flow through
  global placement, the floorplan and scan check and `signoff run --early`.
  It passed on commit `2d1e443` in 18.7 minutes (clean clone, empty HOME,
  beside P18's hand-off), mutants 2 of 2 items with survivors 2, 5 and 99;
  the later commits change documents and run records only. The aim is 20
  minutes, the limit 180.

Open (each in `signoff/pending` or below, with its figure):
- The block is not signed off. P18's `smg` sign-off fails on clocks (the
  port-register window, 1.153 ns at ss on 15 `u_status` registers, and
  350.67 ps of clock-pin slew on 8 pins at tt) and electrical (one SRAM pin
  at 0.0406 ns), both from the flow's clock tree and pin drivers, which the
  ECO's steps did not finish (record `runs/p18_lost_sets.rst`).
- Revision B1 on P18 was not made: the B1 router left one met1 spacing
  violation between `u_weight_ingest/beam_slot[4]` and a held net after 64
  passes (FLW-0969), so the `smg-b1` sign-off, the layer comparison and B1's
  hand-off views were not run on the current RTL. B1 on P16p, of the RTL
  before the mends, passed `smg-b1`.
- The clock-crossing budget (integration notes, section 1.4), measured on
  P18's final base only: `axi_clk` may lag `core_clk` at the pins by at
  most 0.035 ns at ss and lead it by at most 0.067 ns at ff, too tight for
  a divided `axi_clk` unless the chip balances it against `core_clk`.
- `axi_clk`'s mean latency 136.1 ps after `core_clk`'s at ss on P18 (own
  clock report, limit 100 ps, `clock_axi_mean`).
- The bench's `lost_both` covers 36 of the 72 carrier-slots (0, 4, ..., 68
  and 3, 7, ..., 71), because the run's cycle limit leaves no room for the
  rest; a fault confined to another slot's bit of the lost-set maps would
  not be seen. One mutant of those maps survives CI's draw (commit
  `2d1e443`, survivor 99: a one-beat channel block lost before the weight
  set of slot 27 or 59 does not set the slot's `side_lost` bit), because no
  part loses a one-beat channel block first; it needs a third part of
  `lost_both`.
- SRAM pin drivers: 123 of 344 beyond 15 um (up to 33.7 um) on P18
  (`floorplan_pin_drivers`).
- The arbitration change of B1 still awaits the joint-detector team's
  approval.
- Surviving mutants (Specification, section 12.2): the channel ingest's beat
  count outside a block, proved equivalent by `make mutant-proof`, and the
  response memory's `wmask0[0]` held at one, argued from the wrapper's code
  and not proved. The multiplier's carry-save form is compared by
  simulation only; the four-state run applies both resets together from
  power-up only.
- Two integration rules that the mends rest on (Interface Specification,
  section 9): a carrier-slot comes again only after at least four others,
  and after a lost block or a core reset the weight stream presents its next
  full set without waiting for the channel stream.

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

Run P18 is `make signoff NUM_CORES=10` in a clean clone of commit `a8ec5ab`,
continued at commit `3fe962f` as the status above gives. Run P17 is `make signoff NUM_CORES=11` in a clean clone of commit `9909d44`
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
