# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.

![Routed layout after the ECO, run P13e](runs/p13e_routed.png)

**Status: not signed off.** The layout figures come from run P13, which took
the RTL of commit `64bcc7b` (unchanged since) through the flow scripts of
commit `7a17a0d` to GDS, and from run P13e, the scripted ECO on P13's routed
database (`make eco`, scripts of commit `62f836e`). Both were judged by full
sign-off runs, every check in both modes at all three corners (records in
`runs/p13_first_full_pass.rst`, verdict lines in `runs/p13_signoff.txt` and
`runs/p13e_signoff.txt`). P13e passed setup and hold everywhere, DRC, LVS,
routing, antennas and IR drop. It misses the SRAM pin slew limit and 218 slew
and 6 capacitance limits at ss, the rtl check, and the core_clk port-register
window and the typical clock-pin slew, which its own clock groups made worse.
The open items stand in `signoff/pending`.

**RTL freeze** is declared at commit `64bcc7b`'s RTL: no RTL change has been
made since, the bench and coverage pass, and equivalence holds from synthesis
to the final netlist. The rtl check's miss lies between the RTL and synthesis
(register arrays renamed and equal flops merged), and a trial rewrite did not
clear it. A later RTL change needs a reason from a report, a review or a
failing test, recorded with it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full update | at most 1,100 + 8,100 / lanes = 5,150 cycles | 4,562 cycles | bench test=workload |
| Single-beam update | at most 180 + 960 / lanes = 660 cycles | 611 cycles | bench test=workload |
| Gram lanes | 2 to 4, nearest 40,000 cells | 2 | bench, CAPABILITY register |
| Cells | about 40,000 (estimate), ceiling 80,000 | 100,516 after synthesis (under the check's 1.5 x 80,000, over the ceiling) | P13 |
| Starting utilization | 46% | 46.0% (52.1% with macros after routing) | P13, P13e layout report |
| Setup, ss 1.60 V 100 C, OCV 5% | slack >= 0 | P13: -0.49 ns (4 endpoints); P13e: met in both modes | P13, P13e sign-off |
| Hold, ss, tt and ff | slack >= 0 | P13: -0.43 ns at one SRAM read address; P13e: met in both modes | P13, P13e sign-off |
| Port registers' clock arrival | within 0.5 ns of the clock's mean | P13: 1.02 ns at ss (395 of 627); P13e: 0.97 ns (136 of 627) | P13, P13e sign-off |
| Clock-pin slew | 150 ps at typical | P13: met; P13e: 197 ps on 148 pins behind the ECO's clock groups | P13, P13e sign-off |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | up to 0.047 ns at tt on the mask pins, 0.05 ns at ss | P13e sign-off |
| Other slew and capacitance | Liberty limits | P13: 699 slew and 60 capacitance misses at ss; P13e: 218 and 6 (worst one address wire, 3.1 ns) | P13, P13e sign-off |
| Static IR drop | 3% per rail, SRAMs at 3 mW, fed at the met5 strap ends | passed | P13e sign-off |
| Die | rectangle about 1.4:1, 200 x 200 um keep-out | 3,007.79 x 2,154.18 um (6,479,295 um2), keep-out clear | P13 |
| Spare cells | at least 2% of cell area, no flop over 120 um from a cluster | 2.19% after routing, farthest flop 118.1 um | P13e layout report |
| DRC, LVS, antennas | clean | clean | P13 and P13e sign-off |
| Power | reported | 171 mW on the workload | P13 sign-off |

## What is closed and what is open

Closed:
- Specification, interface datasheet, integration notes and review table
  (`doc/`), with the bit-exact Python reference model (`model/`).
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`): all 12 runs pass
  on the RTL and on the synthesized and final netlists, with coverage over
  90% of lines and branches; mutants 28 of 30 and 19 of 20.
- Proof that a Gram lane's 36-bit accumulator never wraps (`formal/`), and a
  four-state reset run (`scripts/xprop_sim.sh`).
- Constraints for modes `func` and `shift` (`constraints/`), the flow to GDS
  (`flow/`) and a scripted ECO on the routed database (`make eco`).
- Scan (8 chains by domain, shifted through in simulation on P13e's final
  netlist), spare clusters (map in `runs/p13_spare_map.csv`), the clock tree,
  the power grid and the IR feed points (`scripts/ir_sources.py`).
- Sign-off of P13e: lock, design, size, bench, coverage, mutants, gatesim,
  equiv, structure, crossings, placement, macros, grid, routing, antenna,
  power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained,
  exceptions and goals passed.
- The project's own scripts on P13e: scan shift simulation (8 of 8 chains),
  four-state run, layout and spare report, floorplan and scan check, hand-off
  views. Each was seen to fail on a bad input (`runs/own_checks.rst`).

Open (each in `signoff/pending` or below, with its figure):
- Electrical: the SRAM address and mask pins stay over their 0.04 ns slew
  limit after three driver designs; 218 slew and 6 capacitance misses at ss,
  the worst a 296 fF address wire that the resizer left on extracted
  parasitics alone. A second ECO (run P13f), with the slew repair on
  placement estimates, did not reach that wire either and left 537 misses
  and a hold miss, so P13e stays the reference.
- Clocks: the ECO's port-register clock groups brought the worst register
  from 1.02 to 0.97 ns off the mean at sign-off, not within 0.5 ns, and their
  clkbuf_8 drivers raised the clock-pin slew to 197 ps at tt. In the ECO's own
  timing the groups had no wire, so they met their aim (0.28 ns) only there.
  Timed on placement estimates instead (run P13f) they came out 1.26 ns off.
  The window stays open after these three designs; the next attempt must
  measure the groups on extracted parasitics, or change the tree's leaf
  balance.
- The rtl check: 1,620 registers and the 24 SRAM mask inputs, from synthesis
  (see above).
- The clock report (`make clock-report`) finds axi_clk's mean latency 213 ps
  after core_clk's at ss on P13e, against 100 ps; the flow's tree estimate
  had 87 ps. It passes at ff.
- SRAM pin drivers: 40 of 344 lie beyond 15 um of their pin.
- The cell count, 100,516 after synthesis, is over the 80,000-cell ceiling
  and two and a half times the estimate.
- Surviving mutants (three overall, one in control logic), each argued
  equivalent in the bench record; the multiplier's carry-save form is compared
  by simulation only; the four-state run applies both resets together from
  power-up only.
- CI passed on commit `cbee19e` in 107 minutes on 3 cores (67 minutes on
  `a1206cf`; limit 180, aim 20), most of it the lane's term-count proof.
  The later commits change documents, records and `signoff/pending`; the
  floorplan check and the early sign-off run were repeated with those and
  passed.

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
| `make kit` | the run-time SRAM views that the flow reads |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make cts`, `make route`, `make finish` | the clock tree, routing, and fill with GDS |
| `make signoff` | the flow to GDS (unless the variant has its final database), `signoff run` and every own script |
| `make eco ECO_BASE=V FLOW_VARIANT=E` | the ECO on variant V's routed database with the parasitics of V's sign-off run (`ECO_SPEF_DIR`), written as variant E to GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | the layout picture of a stage for `runs/` |

The layout of run P13e is rebuilt by `make signoff FLOW_VARIANT=p13
SIGNOFF_OUT=build/signoff/p13`, then `make eco ECO_BASE=p13 FLOW_VARIANT=p13e
ECO_SPEF_DIR=$PWD/build/signoff/p13/parasitics` (an absolute path) and `make signoff
FLOW_VARIANT=p13e SIGNOFF_OUT=build/signoff/p13e SIGNOFF_FLAGS=--record`.
`scripts/ir_sources.py` writes the IR feed points of `signoff/smg.toml` from a
final database.

`build/` holds every product of the flow and of the checks and is never
committed.
