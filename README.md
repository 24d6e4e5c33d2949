# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.
Revision B1 is a metal-only respin of it made with spare cells.

![Routed layout of run P16k](runs/p16k_routed.png)

**Status: not signed off.** The newest layout is run P16k: the routed ECO
in rounds (Specification, section 10.3) on run P16, the base rebuilt from
the frozen RTL on the fixed outline with the flow of commit `1d340c0`. Its
first round is P16j's (ECO of commit `8cbcdcc`), its second that of commit
`8958afc` (record `runs/p16_eco.rst`, section 9). A sign-off run of its
timing and layout checks (`signoff run signoff/smg.toml -D variant=p16k
--only slack,clocks,electrical,antenna,drc`, build/signoff/p16k) met setup
(+0.058 ns at ss) and hold at every corner in both modes for the first time
since P13e, and passed the clocks check. It is open on one slew miss (an
SRAM address pin at 0.04003 ns against 0.04) and one capacitance miss
(0.12 fF over) at ss, on two antenna nets, and on DRC: one net that the
second round routed on met2 across `u_chan_bank1` gives 261 spacing errors
(SIGNOFF FAIL for the checks run). Its other checks (LVS, equivalence, rtl, IR,
gate-level runs) have not been run on it, nor B1, the own checks or the
hand-off.

Run P16i, the earlier ECO's second round, remains the best layout with a full
sign-off run: DRC, LVS, antenna, clocks and every function check pass, and
it is open on setup (-2.16 ns at ss) and on 13 slew and 3 capacitance misses
at ss and the SRAM dout1 pins (SIGNOFF FAIL, 26 passed).

Release 1.0 (section below) is the clean-checkout `make signoff` of commit
`1b2b885`, which rebuilds the base without the ECO; its verdict is given
there.

**RTL freeze** is declared at commit `64bcc7b`'s RTL: no RTL change has been
made since. Revision B1's RTL and bench changes are patches in `eco/` that make
applies to a copy.

## Targets and results

The figures come from the sign-off runs of P16k (the ECO in rounds, checks
slack, clocks, electrical, antenna and drc only), P16i (the earlier ECO's
second round, a full run) and P16 (their base), unless a figure names
another run.

| Target | Specification | P16k | P16i | P16 |
|---|---|---|---|---|
| Full update | at most 5,150 cycles (2 lanes) | same RTL | 4,562 cycles (bench test=workload) | same RTL |
| Single-beam update | at most 660 cycles | same RTL | 611 cycles (bench test=workload) | same RTL |
| Cells | planned 100,000, ceiling 200,000 | 101,106 after synthesis | the same | the same |
| Die | at most 6,480,000 um2, width over height 1.35 to 1.45 | 3,007.785 x 2,154.175 um, 6,479,295 um2, 1.396 | the same | the same |
| Setup, ss, OCV 5% | slack >= 0 | +0.058 ns (`u_sequencer/entry_q[88]`) | -2.16 ns (35 endpoints) | -1.86 ns (21) |
| Hold, ss, tt and ff | slack >= 0 | +0.443 / +0.190 / +0.101 ns, both modes | met | met |
| Port registers' clock arrival | within 0.5 ns of the clock's mean | met | met | 0.71 ns at ss |
| Clock-pin slew | 150 ps at tt | met | met | 209 ps on 48 pins |
| Other slew and capacitance | Liberty limits | 1 slew (SRAM `addr1[5]`, 0.04003 ns against 0.04) and 1 capacitance (29.43 fF against 29.31) at ss; met at tt and ff | 13 slew, 3 capacitance at ss; SRAM dout1 at tt and ff | 898 and 84 at ss |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | 0.04003 ns on one pin at ss | met | met |
| rtl check | RTL equal to the final netlist | not run | passed | passed |
| Static IR drop | 3% per rail, fed at the met5 strap ends | not run | passed | 0.99% |
| DRC, LVS, antennas | clean | DRC: 261 met2 spacing errors along one net routed across `u_chan_bank1`; antenna: 2 nets over the ratio; LVS not run | clean | clean |
| Spare cells | at least 2%, no flop over 120 um from a cluster | as P16 | as P16 | 2.10%, 128.0 um (one flop; own layout report) |
| Power | reported | not run | 175.3 mW | 175.3 mW |

## What is closed and what is open

Closed:
- Specification, interface datasheet with revision B1 (section 10),
  integration notes and review table (`doc/`), with the bit-exact Python
  reference model and its 44 tests (`model/`, `tests/`).
- Full RTL (`rtl/`, frozen) and a self-checking testbench (`tb/`): all runs
  pass on the RTL and the netlists, coverage 99.0% of lines and 98.3% of
  branches, mutants 93.3% (control 95%).
- The lane no-wrap proof (`formal/`): all three tasks pass, in `make formal`
  and beside the flow in `make signoff` (61 minutes on 3 cores in the release
  run).
- The rtl check's cause, fixed in synthesis (`flow/scripts/synth_named.tcl`).
- The SRAM pin slew derivation (Specification, section 3.4) and pin drivers
  sized to meet it.
- The clock tree's targets: the port-register window is met on P16h and
  P16i by the ECO's step that takes out a tree delay cell above a late
  branch (Specification, section 10.2), after five earlier designs had
  missed it (1.02, 0.97, 1.26, 0.71 and 0.71 ns), and the clock-pin slew on
  P16i by the ECO's leaf splits of two rounds; sign-off's clocks check
  passes on P16i.
- The die area and the antenna rule.
- Setup and hold on P16k (sign-off of its timing checks): setup met (+0.058 ns), after four attempts: the flow alone (P15,
  P16), one ECO round on sign-off parasitics (P16h -3.73 ns), a second round
  (P16i -2.16 ns), and the ECO in rounds on its own extraction, whose first
  round's routed layout still measured -5.51 ns (P16j) before the second
  round took it to +0.058 ns.
- The ECO in rounds (Specification, section 10.3): each round after the
  first repairs the previous round's layout on its own extraction with
  sign-off's rules, whose figures on P16 (setup -1.855 ns) equal sign-off's
  (-1.8554 ns). Step 0 now moves only the delay cell's loads whose branches
  hold late port registers, so the sequencer's entry registers keep their
  delay (design review C20); on the extraction of P16j's first routed round
  every port register lay within 0.31 ns of its clock's mean (sign-off's
  window is 0.5 ns). Review rows C27 to C32
  (C31 open).
- The ECO's routing: the detailed router's stops on P15e and P16g came from
  a barred probe cell that the ECO's repairs had placed (`probec_p_8`, its
  output on met5); the ECO now bars the platform's cells and stops on any it
  finds, and its routing converges on the incremental global route's guides
  (`runs/p16_eco.rst`, sections 2 and 3).
- Revision B1 (`eco/`, `make b1`): on P16 it passes frozen, equiv, rtl,
  routing and antenna and the layer comparison, the antenna rule now met by
  spare inputs joined as gate load to its long new nets
  (`runs/p16_eco.rst`, section 6). On P13e it passed the same checks
  (`runs/b1_p13e.rst`).
- Hand-off views per revision (`make handoff`).
- CI (`.ci/run`): lock, design, bench, coverage and mutants, the flow through
  global placement, the floorplan and scan check and `signoff run --early`.
  CI passed on commit `8ce68f6` in 21.1 minutes and on `8cbcdcc` in 17.7
  minutes (clean clones, empty HOME, each beside an ECO run of 12 threads on
  the 15 cores); later commits change documents and records only. The aim
  is 20 minutes, the limit 180.
- The pin order (`doc/pin_order.csv`), written from run P16's database,
  which `make pin-order` matches.

Open (each in `signoff/pending` or below, with its figure):
- P16k's layout checks: two antenna nets in the combiner (ratios 1,614 and
  2,868 against 400) that the last round's two antenna passes left, and 261
  met2 spacing errors along `u_engine.u_combiner/net9199`, which the second
  round's full global route, ending congested, sent over `u_chan_bank1`
  (design review row C33).
  LVS, equivalence, rtl, IR, power and the gate-level runs were not run on
  P16k.
- Electrical on P16k: one slew miss at ss (`u_stage_mem` `addr1[5]`,
  0.04003 ns against the macro's 0.04) and one capacitance miss
  (`u_regs/_3154_/Y`, 29.43 fF against 29.31). Earlier: P16 898 and 84,
  P16h 61 and 6, P16i 13 and 3 with the SRAM dout1 pins at every corner.
- One flop 128.0 um from a spare cluster (limit 120 um).
- SRAM pin drivers: 126 of 344 beyond 15 um (up to 31.8 um), while the pins
  meet their slew.
- B1 on the ECO's layouts (P16h, P16i, P16k) is not made. On P16 with its antenna loads the B1
  bench passed on the B1 RTL, and its gate-level runs on that netlist were
  stopped unfinished to spare memory, so they are not run. The arbitration
  change still awaits the joint-detector team's approval.
- The own checks (scan shift, layout and spare report, floorplan check,
  clock report) and the hand-off views were not run on P16h, P16i or P16k;
  their last figures are P16's (`runs/p16_rebuild.rst`, section 5.3) and
  the release run's.
- `make signoff` now runs the ECO's two rounds on the flow's layout and
  judges that variant, but no clean-checkout run of it has been made since
  release 1.0, which judged the base without the ECO. P16k itself does not
  rebuild from one commit: its first round is that of commit `8cbcdcc`,
  whose detour rule the current ECO has since narrowed.
- Surviving mutants (three, one in control logic), each argued equivalent
  in the bench record; the multiplier's carry-save form is compared by
  simulation only; the four-state run applies both resets together from
  power-up only.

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
| `make xprop` | the four-state reset simulation |
| `make kit` | the run-time SRAM views that the flow reads |
| `make place`, `make place-global` | synthesis, floorplan and placement (or global placement alone) under `build/flow` |
| `make cts`, `make route`, `make finish` | the clock tree, routing, and fill with GDS |
| `make signoff` | the flow to GDS (unless the variant has its final database), the ECO's rounds (up to four) as variant `V_eco`, `signoff run` on it, B1 on it and every own script |
| `make eco ECO_BASE=V FLOW_VARIANT=E ECO_SPEF_DIR=extract ECO_ROUNDS=N` | the timing and electrical ECO in N rounds on variant V's routed database, the first on V's own extraction (or on a sign-off run's parasitics named by `ECO_SPEF_DIR`), written as variant E to GDS; `ECO_ROUND_START`, `ECO_INPUT_ODB` and `ECO_DRC_REPORT` continue another variant's ECO at a later round |
| `make b1-sources`, `make b1-synth` | B1's RTL and bench (patched copies under `build/b1/src`) and its synthesis |
| `make b1 B1_BASE=V` | revision B1 on variant V's routed database with spare cells, as variant `V_b1` |
| `make b1-layers` | the layer comparison of the base and B1 GDS (fails if a layer below mcon differs) |
| `make handoff HANDOFF_BASE=V` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC for V and `V_b1` under `build/handoff` |
| `make pin-order` | the committed pin order (`doc/pin_order.csv`) against the database |
| `make check-floorplan`, `make early` | the floorplan and scan check and `signoff run --early` on the placed database (`PLACED_STAGE`) |
| `make clock-report`, `make layout-report`, `make scan-sim` | the own clock, layout and scan shift checks |
| `make picture` | the layout picture of a stage for `runs/` |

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
P16j's first-round database (`runs/p16_eco.rst`, section 9). B1 on a
variant V is `make b1 B1_BASE=V`. Run P13e is rebuilt from a checkout of
commit `6f1d0dc` (record `runs/p13_first_full_pass.rst`).
`scripts/ir_sources.py` writes the IR feed points of `signoff/smg.toml` from a
final database.

`build/` holds every product of the flow and of the checks and is never
committed.
