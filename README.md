# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.

![Placed layout](runs/p2_placed.png)

**Status: not signed off.** The figures below come from run P2 (see
`runs/runs.rst`) of commit `PENDING_COMMIT`. The design has been placed; clock
tree, routing and a full sign-off run have not been made yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full update | at most 1,100 + 8,100 / lanes = 5,150 cycles | 4,542 cycles | bench test=workload |
| Single-beam update | at most 180 + 960 / lanes = 660 cycles | 608 cycles | bench test=workload |
| Gram lanes | 2 to 4 | 2 | bench, CAPABILITY register |
| Cells | about 40,000 (estimate), ceiling 80,000 | PENDING | P2 synthesis |
| Starting utilization | 46% | PENDING | P2 floorplan |
| Setup, ss 1.60 V 100 C, OCV 5%, 0.35 ns uncertainty | slack >= 0 | PENDING (placed, ideal clocks) | P2 |
| Hold, ss and ff | slack >= 0 | PENDING | P2 |
| Static IR drop | 3% per rail | not measured | |
| Spare cells | at least 2% of cell area | not placed | |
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
- Placed setup timing (see the table).
- Clock tree, spare cells, routing, GDS, a full sign-off run and RTL freeze.
- Mutant score (see `signoff/pending`).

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

`build/` holds every product of the flow and of the checks and is never
committed.
