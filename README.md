# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.

![Routed layout, run P12a](runs/p12a_routed.png)

**Status: not signed off.** Layout figures below come from run P12a (see
`runs/runs.rst`), which placed the RTL and flow scripts of commit `64bcc7b`.
Bench figures come from the bench run on the same commit. Since run P6 the
register file reads its 9,216-flop entry table through one shared port,
built from nine groups of eight entries, and the flow fixes those flops in
an array, one band of rows an entry. The routing probe without clock nets
then found no overflow in the table (runs P8 to P12), and global routing of
run P12a, clock tree included, converged with no overflow. P12a was then
routed in detail with no violation left in the router's DRC and antenna
checks. Its sign-off run passed gatesim, equivalence, structure, crossings,
placement, macros, grid, antenna, corners, parasitics, routing, sdc,
constrained and exceptions, and power in a run of its own. The misses stand
in `signoff/pending`. DRC, LVS and IR had not finished when the working
session ended. RTL freeze is not declared.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full update | at most 1,100 + 8,100 / lanes = 5,150 cycles | 4,562 cycles | bench test=workload |
| Single-beam update | at most 180 + 960 / lanes = 660 cycles | 611 cycles | bench test=workload |
| Gram lanes | 2 to 4, nearest 40,000 cells | 2 | bench, CAPABILITY register |
| Cells | about 40,000 (estimate), ceiling 80,000 | 100,516 after synthesis (under the check's 1.5 x 80,000, over the ceiling) | P12 synthesis |
| Starting utilization | 46% | 46.0% (50.0% after placement) | P12a |
| Setup at placement, ss 1.60 V 100 C, OCV 5%, 0.35 ns uncertainty | WNS no worse than -0.59 ns | WNS +0.28 ns, TNS 0 (ideal clocks) | P12a |
| Setup at placement, ff -40 C 1.95 V | slack >= 0 | WNS +2.79 ns (ideal clocks) | P12a |
| Hold at placement, ss and ff | slack >= 0 | +0.47 ns and +0.11 ns (ideal clocks) | P12a |
| Setup, hold after routing | slack >= 0 | setup -0.49 ns at ss (4 endpoints), hold -0.43 ns at ss and -0.23 ns at ff (3 endpoints at one SRAM read address), sign-off timing with extracted parasitics | P12a |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | 0.05 ns on 139 pins, up to 0.06 ns on 2, 0.07 ns on 32 mask pins | P12a |
| Die | rectangle about 1.4:1, 200 x 200 um keep-out | 3,000.21 x 2,148.77 um, keep-out clear | P12a |
| Clock-pin slew | 150 ps at typical | not routed; P7's tree: 133 ps worst at typical (placement parasitics) | P7 |
| Static IR drop | 3% per rail | not measured | |
| Spare cells | at least 2% of cell area, no flop over 120 um from a cluster | 2.46%, farthest flop 117.8 um (placed) | P12a |
| DRC, LVS, antennas | clean | router: 0 DRC, 0 antenna; sign-off antenna check passed; sign-off DRC and LVS not finished | P12a |

## What is closed and what is open

Closed:
- Specification, interface datasheet, integration notes and review table
  (`doc/`), with the bit-exact Python reference model (`model/`).
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`): all 12 runs pass
  on the RTL, with coverage over 90% of lines and branches.
- Proof that a Gram lane's 36-bit accumulator never wraps (`formal/`), and a
  four-state reset run (`scripts/xprop_sim.sh`).
- Constraints for modes `func` and `shift` (`constraints/`) and the flow
  through detailed placement on the designed floorplan (`flow/`), with setup
  met at placement (+0.28 ns at ss, run P12a).
- The configuration table's routing (review finding L6): one shared read
  port, nine groups of eight entries and a fixed flop array. The routing
  probe without clock nets found no overflow in the table (runs P8 to P12).
- Scan chains (8, by domain), spare-cell clusters and the clock-tree hooks;
  routing hooks (layer adjustments, antenna repair with margin, tie-cell
  padding); `make signoff` with the project's own scripts (scan shift
  simulation, four-state run, layout and spare report, clock report, hand-off
  views). The scan shift simulation passed through all 8 chains of run P6's
  placed netlist. Bad-input runs of the own scripts are listed in
  runs/own_checks.rst.

Open items are listed in `signoff/pending` with their figures. The main ones:
- Routing. Run P12a was routed (global routing with no overflow, detailed
  routing with the router's DRC and antenna checks clean). Its sign-off run
  left setup -0.49 ns (4 endpoints in a Gram lane), hold -0.43 ns at one
  weight-memory read address, 699 slew and 60 capacitance misses at ss
  (worst on Gram nets), the rtl register check (not yet diagnosed), and
  core_clk port-register skew of 1.02 ns at ss against 0.5 ns. Power
  passed once its workload key was corrected. DRC, LVS and IR had not
  finished. The hand-off views, the own scripts on the routed database and
  RTL freeze are still open.
- After P12a's tree, setup was -0.006 ns on one endpoint and hold -0.49 ns
  at a weight memory's read address, and the tree's slew passes left
  0.28 ns at ss against their 0.20 ns target.
- Clock tree (placement parasitics): held to 200 ps at ss, P7's tree met
  150 ps at the typical corner on every clock pin (worst 133 ps), with
  axi_clk 90 ps from core_clk, but skew of 1.5 ns (core_clk) and 1.6 ns
  (axi_clk) at ss on P7's spread placement; P6's tree had 0.64 and 0.37 ns.
  In run P8, with the flat table, the tree's 72 gated entry clocks each
  spanned the whole table and overflowed global routing (98,627).
- The SRAM address and mask pin slew limit of 0.04 ns, missed after three
  driver designs (runs P1, P3 and P5): 0.05 ns, and 0.07 ns on the mask pins
  that share one flop per memory (run P12a).
- SRAM pin drivers: 40 of 344 lie beyond 15 um of their pin in run P12a (up
  to 24.2 um).
- The cell count, 100,516 after synthesis (run P12), is over the
  80,000-cell ceiling (under the check's 1.5 times that) and two and a half
  times the estimate.
- Three mutants survive in the overall draw (28 of 30 caught, one set aside
  by the tool) and one in control logic (19 of 20). Each is argued
  equivalent: a channel-ingest beat counter that only moves the address of
  a disabled bank, a response-memory mask pin that is all ones on every
  write, and the sequencer's scrambling-word capture inverted, which takes
  the word one core cycle earlier, after the channel block's last beat,
  where the interface specification leaves either value free (section 8).
- The multiplier's carry-save form was compared with the earlier one by
  simulation over 50 million operand sets, not by a formal equivalence proof;
  the lane proof covers one lane and not the rounding after the accumulator.
- The four-state run applies both resets together from power-up only.
- CI took 104 minutes on commit 64bcc7b, the last commit that changes code
  or flow scripts (aim 20, limit 180): the flow to placement takes about an
  hour, and the lane's term-count proof (PDR) ran about 100 minutes beside it
  under load.
- The weight stream stalls while a single-beam block waits for its grant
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
| `make kit` | the run-time SRAM views that the flow reads |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make cts`, `make route`, `make finish` | the clock tree, routing, and fill with GDS |
| `make signoff` | the flow to GDS, `signoff run` and every own script |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | the layout picture of a stage for `runs/` |

`build/` holds every product of the flow and of the checks and is never
committed.
