# Pamba-SMG

Pamba-SMG is the beamformed system-matrix generator of a TD-SCDMA NodeB uplink
baseband chip. For each of 72 carrier-slots per 5 ms subframe (18
carrier-sectors, 4 uplink slots) it folds the channel estimates of 8 antennas
with the beam weights of up to 16 codes, spreads each code's effective channel
into a 31-chip response, and streams the band of the Gram matrix (lag-0 and
lag-1 blocks, 392 entries) to the joint detector. It is one flat block, `smg`
(top module `smg_top`), on sky130hd at 85 MHz with eight SRAM macros.
Revision B1 is a metal-only respin of it made with spare cells.

![Routed layout of run P15](runs/p15_routed.png)

**Status: not signed off.** Run P15 rebuilt the base from the frozen RTL with
the flow of commit `4874145`, each earlier miss fixed at its cause in
the flow scripts (record `runs/p15_rebuild.rst`): a clock tree balanced to one
target for both clocks after every change of structure, SRAM pin drivers sized
to meet the macros' 0.04 ns slew, detoured nets buffered after global
routing, and register names kept through synthesis, so that the rtl check
passes on the synthesized netlist. It was built stage by stage with the
committed targets, not by one `make signoff` from a clean checkout, and it
predates the fixed outline of commit `b36a3fc`.
Its sign-off run (every check but drc, lvs and mutants in one run, drc and
lvs in a second, mutants in CI) passed lock, design, size, bench, coverage,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power,
parasitics, corners, sdc, constrained, exceptions, ir, drc and lvs. It is open on
setup (-1.30 ns at ss, 237 endpoints) and hold (-0.17 ns at tt, band
streamer scan inputs), 502 slew misses at ss, the port-register window
(0.71 ns against 0.5), clock-pin slew on 4 pins (157.6 ps), one antenna net,
and the die area (6,502,100 um2 against 6,480,000, since its floorplan was
sized by utilization; the flow now fixes the outline by its coordinates). The
routing check, whose session was killed (signal 9) on a loaded machine, passed
when run alone. The timing and slew misses come from leaving out the flow's stock
repair after global routing, which with the new repair margins had covered
40% of the design in 33 minutes. The next run is to restore it without
margins at that stage and close the rest with the routed ECO (`make eco`).

Run P13e, the routed ECO on the earlier layout P13, stays the best signed-off
timing: setup +0.10 ns and hold +0.02 ns in both modes at every corner, with
DRC, LVS, routing, antennas and IR drop clean, but with the port-register
window, the SRAM pin slew, 218 slew misses and the rtl check open (record
`runs/p13_first_full_pass.rst`). Revision B1 was made on P13e with spare cells
only (record `runs/b1_p13e.rst`).

**RTL freeze** is declared at commit `64bcc7b`'s RTL: no RTL change has been
made since. Revision B1's RTL and bench changes are patches in `eco/` that make
applies to a copy. The rtl check's earlier miss lay between the RTL and
synthesis, and is fixed in the synthesis step (`flow/scripts/synth_named.tcl`).

## Targets and results

The figures come from the sign-off runs of P15 (base rebuild) and P13e
(the earlier reference), unless a figure names another run.

| Target | Specification | P15 | P13e |
|---|---|---|---|
| Full update | at most 5,150 cycles (2 lanes) | 4,562 cycles (bench test=workload) | same RTL |
| Single-beam update | at most 660 cycles | 611 cycles (bench test=workload) | same RTL |
| Cells | planned 100,000, ceiling 200,000 | 101,114 after synthesis | 100,516 |
| Die | at most 6,480,000 um2, width over height 1.35 to 1.45 | 6,502,100 um2, 1.396 (sized by utilization; the outline is now fixed in the flow) | 3,007.785 x 2,154.175 um, 6,479,295 um2, 1.396 |
| Setup, ss, OCV 5% | slack >= 0 | -1.30 ns at ss (237 endpoints) | +0.10 ns |
| Hold, ss, tt and ff | slack >= 0 | -0.15 / -0.17 / -0.13 ns at ss / tt / ff (band streamer scan inputs) | +0.02 ns |
| Port registers' clock arrival | within 0.5 ns of the clock's mean | 0.71 ns at ss (16 of 624) | 0.97 ns at ss |
| Clock-pin slew | 150 ps at tt | 157.6 ps on 4 pins | 197 ps |
| axi_clk mean against core_clk's | within 100 ps at ss and ff | +64 ps at ss, -84 ps at ff (own clock report) | +213 ps at ss |
| SRAM address and mask pin slew | 0.04 ns (macro Liberty) | met at every corner | 0.047 ns at tt |
| Other slew and capacitance | Liberty limits | 502 slew, 55 capacitance at ss; 12 slew at tt; SRAM dout1 capacitance; scan_out[7] unbuffered | 218 slew, 6 capacitance at ss |
| rtl check | RTL equal to the final netlist | passed | 1,620 registers, 24 mask inputs |
| Static IR drop | 3% per rail, fed at the met5 strap ends | passed | passed |
| DRC, LVS, antennas | clean | drc and lvs passed; one antenna net | clean |
| Spare cells | at least 2%, no flop over 120 um from a cluster | 2.14%, 113.7 um (own layout report) | 2.19%, 118.1 um |
| Power | reported | 175.4 mW | 171.9 mW |

## What is closed and what is open

Closed:
- Specification, interface datasheet with revision B1 (section 10),
  integration notes and review table (`doc/`), with the bit-exact Python
  reference model and its 44 tests (`model/`, `tests/`).
- Full RTL (`rtl/`, frozen) and a self-checking testbench (`tb/`): all 12 runs
  pass on the RTL and the netlists, coverage over 90% of lines and branches,
  mutants as before (CI).
- The lane no-wrap proof (`formal/`): all three tasks pass (`make formal`,
  81 minutes on 3 cores; product, sum and term count), now in `make signoff`
  instead of CI.
- The rtl check's cause, found by simulating the RTL against the synthesized
  netlist and fixed in synthesis (`flow/scripts/synth_named.tcl`): the check
  passes on the synthesized netlist alone (run record P15, section 5).
- The SRAM pin slew derivation (Specification, section 3.4) and pin drivers
  sized to meet it, with one mask flop a pin.
- The clock tree rebuilt around one target for both clocks (Specification,
  sections 10 and 10.1, review rows C1 to C10): on the tree step's estimate
  every register of P15 lies within 0.13 ns of its clock's mean at ss, and
  the two means within 4 ps.
- Revision B1 (`eco/`, `make b1`): RTL and bench patches, a spare-cell ECO
  that routes only the changed connections, and `signoff/smg_b1.toml`. On P13e
  it passes frozen, equiv, routing and antenna, and the layer comparison shows
  every layer below mcon unchanged (`runs/b1_p13e.rst`). The B1 bench, run by
  `signoff run --only design,bench` with `design_b1.json`, passed all 12 runs on
  the B1 RTL and failed its five B1 runs on the base RTL; it has not run on a
  B1 netlist.
- Hand-off views per revision (`make handoff`), the pin order as a generated
  file (`doc/pin_order.csv`, `make pin-order`).
- CI (`.ci/run`): lock, design, bench, coverage and mutants, the flow through
  global placement, the floorplan and scan check and `signoff run --early`.
  CI passed on commit `b36a3fc` in 15.4 minutes on 6 cores (`taskset`, 8
  threads asked), on `4874145` in 18.7 minutes and on `3c64c27` in 20.3
  minutes on 3 cores; the aim is 20, the limit 180. The later commits change
  documents, records and `signoff/pending`.

Open (each in `signoff/pending` or below, with its figure):
- Timing of P15: setup -1.30 ns at ss and hold down to -0.17 ns, from the
  left-out repair after global routing (above). P13e met both.
- Electrical on P15: 502 slew and 55 capacitance misses at ss (long nets in
  the register file that only the left-out repair would have buffered), SRAM
  dout1 capacitance, and `scan_out[7]` without a port buffer.
- Clocks: the core_clk port-register window, 0.71 ns on P15 against 0.5 ns,
  after four designs (1.02, 0.97, 1.26 and 0.71 ns), limited by leaves whose
  wires global routing lengthens after the tree is balanced on placement
  estimates; clock-pin slew 157.6 ps at tt on 4 pins.
- One antenna net on P15 (ratio 480 against 400).
- SRAM pin drivers: 121 of 344 beyond 15 um (up to 31.7 um), while the pins
  meet their slew.
- Revision B1 on P15: `make b1 B1_BASE=p15` stopped in the flow's final
  report, whose SPEF of the B1 database could not be read back (syntax error
  at line 4,555,533), so B1 has no final database on P15 yet. B1 on P13e is
  complete (above). The arbitration change still awaits the joint-detector
  team's approval.
- The integration notes give P13e's figures except the clock latencies; the
  hand-off views of P15 were written (`make handoff HANDOFF_BASE=p15
  HANDOFF_BASE_ONLY=1`) and its clock report passed.
- Release 1.0 is not made: no single `make signoff` from a clean checkout has
  built both revisions and judged them. P15 ran stage by stage.
- Surviving mutants (three overall, one in control logic), each argued
  equivalent in the bench record; the multiplier's carry-save form is compared
  by simulation only; the four-state run applies both resets together from
  power-up only.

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

Run P15 is rebuilt by `make place FLOW_VARIANT=p15`, `make cts`, `make route`,
`make finish` (or `make signoff FLOW_VARIANT=p15`, which goes on to sign-off,
B1 and the own checks). Run P13e is rebuilt from a checkout of commit `6f1d0dc` by `make signoff
FLOW_VARIANT=p13 SIGNOFF_OUT=build/signoff/p13`, then `make eco ECO_BASE=p13 FLOW_VARIANT=p13e
ECO_SPEF_DIR=$PWD/build/signoff/p13/parasitics ECO_PORT_SKEW=1`.
`scripts/ir_sources.py` writes the IR feed points of `signoff/smg.toml` from a
final database.

`build/` holds every product of the flow and of the checks and is never
committed.
