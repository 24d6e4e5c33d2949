# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.

![Placed layout, run P4](runs/p4_placed.png)

**Status: not signed off.** Layout figures below come from run P4 (see
`runs/runs.rst`), which placed the RTL of commit `449a995` with the flow
scripts of commit `b0c3446`. Bench figures come from the bench run on the
current commit, whose two later timing fixes have not been placed yet. The design has been placed; clock tree, routing and a full
sign-off run have not been made yet, and the RTL is not frozen.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full update | at most 1,100 + 8,100 / lanes = 5,150 cycles | 4,559 cycles | bench test=workload |
| Single-beam update | at most 180 + 960 / lanes = 660 cycles | 610 cycles | bench test=workload |
| Gram lanes | 2 to 4 | 2 | bench, CAPABILITY register |
| Cells | about 40,000 (estimate), ceiling 80,000 | 92,617 after synthesis (within the check's 1.5 x 80,000) | P4 synthesis |
| Gram lanes | 2 to 4, nearest 40,000 cells | 2 | specification, unit table |
| Starting utilization | 46% | 46.1% (51% after placement) | P4 |
| Setup, ss 1.60 V 100 C, OCV 5%, 0.35 ns uncertainty | slack >= 0 | WNS -1.67 ns, TNS -78.91 ns (placed, ideal clocks) | P4 |
| Setup, ff -40 C 1.95 V | slack >= 0 | WNS +2.80 ns (placed, ideal clocks) | P4 |
| Hold, ss and ff | slack >= 0 | +0.51 ns and +0.13 ns (placed, ideal clocks) | P4 |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | 0.05 to 0.11 ns on all 172 pins | P3 |
| Die | rectangle about 1.4:1, 200 x 200 um keep-out | 3,061.71 x 2,192.70 um, keep-out clear | P4 |
| Static IR drop | 3% per rail | not measured | |
| Spare cells | at least 2% of cell area, no flop over 120 um from a cluster | 2.49%, farthest flop 113.6 um (placed) | P4 |
| DRC, LVS, antennas | clean | not routed | |

## What is closed and what is open

Closed:
- Specification, interface datasheet, integration notes and review table
  (`doc/`), with the bit-exact Python reference model (`model/`).
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`): all 12 runs pass
  on the RTL, with coverage over 90% of lines and branches.
- Proof that a Gram lane's 36-bit accumulator never wraps (`formal/`), and a
  four-state reset run (`scripts/xprop_sim.sh`).
- Constraints for modes `func` and `shift` (`constraints/`) and the flow
  through detailed placement on the designed floorplan (`flow/`).

Open items are listed in `signoff/pending` with their figures. The main ones:
- Placed setup timing (see the table), against the target of -0.59 ns at
  placement. Two fixes made after run P4 (the convolver's registered terms and
  the multiplier without operand negation) remove its two worst groups but have
  not been placed; the Gram lane's copy read into its operand registers
  (-1.10 ns in P4) is not fixed.
- SRAM pin drivers: 24 of 344 lie beyond 15 um of their pin in P4 (up to
  26.4 um), listed in `signoff/pending`.
- The SRAM address and mask pin slew limit, missed in two attempts (runs P1 and
  P3).
- Clock tree (hooks written, a trial missed the clock-pin slew and skew),
  routing, GDS, hand-off views, a full sign-off run and RTL freeze.
- Four mutants survive in the overall draw (26 of 30 caught, the bar is 26)
  and two in control logic (18 of 20): a channel-ingest beat counter, a
  response-memory mask pin driver, the saturation of a status counter, a Gram
  copy-slot flag and two weight-ingest set terms.
- The four-state run applies both resets together from power-up only, and the
  lane proof covers one lane and not the rounding after the accumulator.
- The weight stream stalls while a single-beam block waits for its grant, and
  a stale READY weight set left by a lost channel block can skip a later slot
  (interface specification, section 8).
- The throughput estimate was for 3 lanes; 2 lanes were chosen because the
  design is about twice the 40,000-cell estimate (specification, unit table).

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with Z3, Python 3 with pytest, and the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros` under `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (CI runs `.ci/run`, which calls it) |
| `make bench` | `signoff run --only lock,design,bench,coverage` |
| `make mutants` | the mutant check |
| `make model-test` | the reference model's tests |
| `make formal` | the lane no-wrap proof |
| `make xprop` | the four-state reset simulation |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | the layout picture of a stage for `runs/` |

`build/` holds every product of the flow and of the checks and is never
committed.
