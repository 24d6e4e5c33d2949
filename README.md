# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.
Revision B1 is a metal-only respin of it made with spare cells.

![Routed layout of run P16](runs/p16_routed.png)

**Status: not signed off.** Run P16 rebuilt the base from the frozen RTL on
the outline fixed at RTL freeze, with the flow of commit `1d340c0` (record
`runs/p16_rebuild.rst`). Its full sign-off run (`signoff run
signoff/smg.toml -D variant=p16`, build/signoff/p16) passed 24 checks, drc,
lvs, routing, antenna, ir, equiv, rtl and every goal (the die area among
them) included, and hold at every corner in both modes. It is open on setup
(-1.86 ns at ss on 21 endpoints), the core_clk port-register window (0.71 ns
against 0.5), clock-pin slew (209 ps on 48 pins against 150), and slew and
capacitance (898 and 84 pins at ss, with the SRAM dout1 pins at every
corner). A second run with `--record` (build/signoff/p16_record) renewed
`runs/signoff.csv` from P16's figures and ended SIGNOFF OPEN: 26 checks
passed, and slack, clocks and electrical are open on the pending list.

The routed ECO (`make eco`) on P16's sign-off parasitics brought setup to
+0.074 ns, hold to +0.052 ns and the slew, capacitance and fanout violators
from 981 to 2 before routing (run P16e), and moved 9 of the 25 late port
registers to nearby leaves; its detailed routing of the 517 changed nets on
box guides fell from 11,515 to 4,126 violations in 17 passes, rose to 6,636
in the 18th and was stopped, so P16e has no final layout and none of its
figures is sign-off's. On P15 the incremental global route
that the ECO used on P13e gave guides on which the detailed router crashed
(three attempts), which is why the ECO now routes on box guides.

Run P13e, the routed ECO on the earlier layout P13, stays the best timing:
setup +0.10 ns and hold +0.02 ns in both modes at every corner, with DRC,
LVS, routing, antennas and IR drop clean, but with the port-register window,
the SRAM pin slew, 218 slew misses and the rtl check open (record
`runs/p13_first_full_pass.rst`). Revision B1 is complete on P13e (record
`runs/b1_p13e.rst`), and on P15 and P16 passes frozen, equiv and rtl, with
three antenna nets open on P16.

**RTL freeze** is declared at commit `64bcc7b`'s RTL: no RTL change has been
made since. Revision B1's RTL and bench changes are patches in `eco/` that make
applies to a copy. The rtl check's earlier miss lay between the RTL and
synthesis, and is fixed in the synthesis step (`flow/scripts/synth_named.tcl`).

## Targets and results

The figures come from the sign-off runs of P16 (base on the fixed outline)
and P13e (the earlier reference), unless a figure names another run.

| Target | Specification | P16 | P13e |
|---|---|---|---|
| Full update | at most 5,150 cycles (2 lanes) | 4,562 cycles (bench test=workload) | same RTL |
| Single-beam update | at most 660 cycles | 611 cycles (bench test=workload) | same RTL |
| Cells | planned 100,000, ceiling 200,000 | 101,106 after synthesis | 100,516 |
| Die | at most 6,480,000 um2, width over height 1.35 to 1.45 | 3,007.785 x 2,154.175 um, 6,479,295 um2, 1.396 | the same outline |
| Setup, ss, OCV 5% | slack >= 0 | -1.86 ns at ss (21 endpoints); +0.074 ns in the ECO before routing (P16e) | +0.10 ns |
| Hold, ss, tt and ff | slack >= 0 | +0.368 / +0.145 / +0.085 ns | +0.02 ns |
| Port registers' clock arrival | within 0.5 ns of the clock's mean | 0.71 ns at ss (25 of 624) | 0.97 ns at ss |
| Clock-pin slew | 150 ps at tt | 209 ps on 48 pins | 197 ps |
| axi_clk mean against core_clk's | within 100 ps at ss and ff | +89.9 ps at ss, -66.5 ps at ff (own clock report) | +213 ps at ss |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | met at every corner | 0.047 ns at tt |
| Other slew and capacitance | Liberty limits | 898 slew, 84 capacitance at ss; 30 slew at tt; SRAM dout1 capacitance at every corner; 2 left by the ECO before routing (P16e) | 218 slew, 6 capacitance at ss |
| rtl check | RTL equal to the final netlist | passed | 1,620 registers, 24 mask inputs |
| Static IR drop | 3% per rail, fed at the met5 strap ends | 0.99% | passed |
| DRC, LVS, antennas | clean | clean | clean |
| Spare cells | at least 2%, no flop over 120 um from a cluster | 2.10%, 128.0 um (one flop; own layout report) | 2.19%, 118.1 um |
| Power | reported | 175.3 mW | 171.9 mW |

## What is closed and what is open

Closed:
- Specification, interface datasheet with revision B1 (section 10),
  integration notes and review table (`doc/`), with the bit-exact Python
  reference model and its 44 tests (`model/`, `tests/`).
- Full RTL (`rtl/`, frozen) and a self-checking testbench (`tb/`): all runs
  pass on the RTL and the netlists, coverage 99.0% of lines and 98.3% of
  branches, mutants 93.3% (control 95%) on P16's sign-off run.
- The lane no-wrap proof (`formal/`): all three tasks pass (`make formal`,
  81 minutes on 3 cores), in `make signoff` instead of CI. It has not run on
  the commits of run P16; the RTL it proves is unchanged since RTL freeze.
- The rtl check's cause, fixed in synthesis (`flow/scripts/synth_named.tcl`):
  passes on P15 and P16.
- The SRAM pin slew derivation (Specification, section 3.4) and pin drivers
  sized to meet it: met at every corner on P15 and P16.
- The clock tree built around one target for both clocks (Specification,
  sections 10 and 10.1, review rows C1 to C10), and the ECO's clock-pin step
  (section 10.2, review rows C11 to C18).
- The die area: P16 lies on the fixed outline, and the goals check passes.
- Antennas: P16 passes sign-off's antenna check.
- Revision B1 (`eco/`, `make b1`): on P13e it passes frozen, equiv, routing
  and antenna, with every layer below mcon unchanged (`runs/b1_p13e.rst`).
  On P15 it now passes frozen, equiv and rtl and the layer comparison, after
  two fixes: a port counts as a pin when a neighbour net is cut back, and the
  arbitration term goes on the grant gate's inverted `beam_pending` input
  where the state machine builds its own grant (`runs/p16_rebuild.rst`,
  section 4).
- Hand-off views per revision (`make handoff`), written for P16 (base only).
- Own checks on P16: scan shift through all 8 chains, floorplan and scan
  check, clock report and hand-off pass (`runs/p16_rebuild.rst`, section
  5.3).
- CI (`.ci/run`): lock, design, bench, coverage and mutants, the flow through
  global placement, the floorplan and scan check and `signoff run --early`.
  CI passed on commit `19aa0fe` in 16.8 minutes on 8 cores (`taskset`), on
  `4e1019c` in 22.0 minutes and on `4b13d5f` in 23.9 minutes on 3 cores, and
  on `b36a3fc` in 15.4 minutes on 6 cores; the aim is 20, the limit 180.

Open (each in `signoff/pending` or below, with its figure):
- Setup on P16: -1.86 ns at ss (21 endpoints, the register file's table read
  into the sequencer). The ECO reaches +0.074 ns before routing, but its
  routing is not done (below).
- The routed ECO's routing: on P15 the incremental global route's guides
  crashed the detailed router three times, and on box guides the detailed
  router on P16e fell from 11,515 to 4,126 violations in 17 passes, rose
  again and was stopped. A probe on the crashed database placed the crash in
  the route's guides for the 497 existing nets that the ECO changed: with
  box guides for those and the route's guides for the 96 new nets, the
  router passed its guide step and counted 7,406 violations after its first
  pass (`runs/p16_rebuild.rst`, section 3.3).
- Electrical on P16: 898 slew and 84 capacitance misses at ss, 30 slew at
  tt, from antenna diodes and detours after the last repair; the ECO leaves
  2 (SRAM dout1 capacitance, which it does not buffer).
- Clocks: the core_clk port-register window, 0.71 ns on P16 against 0.5 ns,
  after four designs (1.02, 0.97, 1.26 and 0.71 ns) and a fifth, the ECO's
  clock-pin step, whose figure waits for its routing; 16 `u_status`
  counters have no leaf near the mean within 200 um. Clock-pin slew 209 ps
  at tt on 48 pins, the register-file gate leaves routed without the tree's
  double-spacing rule since P16 (taken off because it stopped global
  routing's repair with GRT-0183).
- One flop 128.0 um from a spare cluster on P16 (limit 120 um).
- SRAM pin drivers: 126 of 344 beyond 15 um (up to 31.8 um), while the pins
  meet their slew.
- Pin order: the pin placer positions each port inside its side's region,
  so P16's ports differ from the committed pin order of P13e (289 of 303);
  fixing the positions in the flow is open.
- Revision B1 on P16 (`make b1 B1_BASE=p16`): frozen, equiv, rtl,
  routing and the layer comparison pass, and the B1 bench passes on the B1
  RTL and on B1's final netlist (gatesim 24 of 24); three of B1's new
  connections break the antenna rule (ratios 409 to 825 against 400), since
  a metal-only change can add no diode and its routing does not yet climb to
  the top layer beside the spare inputs. On P15 one met1 spacing miss
  between a spare's tie net and a clock leaf is open. The arbitration change
  still awaits the joint-detector team's approval.
- The integration notes give P13e's figures, with paragraphs on P15 and P16
  (mean latencies at ss, tt and ff, and the pin positions).
- Release 1.0 is not made: no single `make signoff` from a clean checkout has
  built both revisions and judged them.
- Surviving mutants (three on P16's run, one in control logic), each
  argued equivalent in the bench record; the multiplier's carry-save form is
  compared by simulation only; the four-state run applies both resets
  together from power-up only.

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
| `make xprop` | the four-state reset simulation |
| `make kit` | the run-time SRAM views that the flow reads |
| `make place`, `make place-global` | synthesis, floorplan and placement (or global placement alone) under `build/flow` |
| `make cts`, `make route`, `make finish` | the clock tree, routing, and fill with GDS |
| `make signoff` | the flow to GDS (unless the variant has its final database), `signoff run` and every own script |
| `make eco ECO_BASE=V FLOW_VARIANT=E` | the timing and electrical ECO on variant V's routed database with the parasitics of V's sign-off run (`ECO_SPEF_DIR`), written as variant E to GDS |
| `make b1-sources`, `make b1-synth` | B1's RTL and bench (patched copies under `build/b1/src`) and its synthesis |
| `make b1 B1_BASE=V` | revision B1 on variant V's routed database with spare cells, as variant `V_b1` |
| `make b1-layers` | the layer comparison of the base and B1 GDS (fails if a layer below mcon differs) |
| `make handoff HANDOFF_BASE=V` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC for V and `V_b1` under `build/handoff` |
| `make pin-order` | the committed pin order (`doc/pin_order.csv`) against the database |
| `make check-floorplan`, `make early` | the floorplan and scan check and `signoff run --early` on the placed database (`PLACED_STAGE`) |
| `make clock-report`, `make layout-report`, `make scan-sim` | the own clock, layout and scan shift checks |
| `make picture` | the layout picture of a stage for `runs/` |

Run P16 is rebuilt by `make finish FLOW_VARIANT=p16` (or `make signoff
FLOW_VARIANT=p16`, which goes on to sign-off, B1 and the own checks), and its
ECO by `make eco ECO_BASE=p16 FLOW_VARIANT=p16e
ECO_SPEF_DIR=$PWD/build/signoff/p16/parasitics`. Run P15 was built the same
way with the flow of commit `4874145`. Run P13e is rebuilt from a checkout of commit `6f1d0dc` by `make signoff
FLOW_VARIANT=p13 SIGNOFF_OUT=build/signoff/p13`, then `make eco ECO_BASE=p13 FLOW_VARIANT=p13e
ECO_SPEF_DIR=$PWD/build/signoff/p13/parasitics ECO_PORT_SKEW=1`.
`scripts/ir_sources.py` writes the IR feed points of `signoff/smg.toml` from a
final database.

`build/` holds every product of the flow and of the checks and is never
committed.
