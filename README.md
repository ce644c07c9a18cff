# galibier-aim: adaptive interrupt moderation unit

**Release 1.1 is commit 39bb5f6, and it is signed off.** It adds 92 spare
groups (1,656 cells) to the base layers, so that a logic fix after the
chip's tape-out can be made in metal alone; the RTL, the constraints and
the function are those of release 1.0. `make signoff` on a clean checkout
of that commit (run 013) rebuilt every result from committed files and
ended SIGNOFF PASS, with the project's own checks passing (the spare check
among them) and the record check within 2% of release 1.0, and the
release bars (`signoff run --release`) passed on the same build (run 014).
Later commits add the run records, the pictures, this README and the
release notes; none changes the design, its constraints or its flow.

Release 1.0 is commit 85fedd1 (runs 011 and 012), without spare groups; it
still builds from its own commit. The contents of both releases, what was
run and what was not, and the listed misses are in
[doc/release.rst](doc/release.rst).

`aim` decides when an 800 Gb/s RDMA NIC raises an interrupt. Completion
events are counted against their queue (2,048 queue contexts) and the
queue's interrupt vector (1,024 vector rows). A vector fires when its
pending count reaches its count threshold or its oldest event has waited
for its time threshold, and estimator lanes retune both thresholds from
each vector's event rate at every sampling window. The block is one flat
level on ASAP7 with twelve SRAM macros, closed at 875 MHz on a long-life
slow corner (`SS_eol`, SS at 0.63 V and 100 C with every cell delay scaled
by 1.05).

![floorplan by unit](doc/images/floorplan.png)

The floorplan of run 013's layout, drawn from the final DEF by
`scripts/floorplan_picture.py` (`make floorplan-picture`): standard cells
coloured by top-level unit, the spare groups in yellow (drawn a little
taller than their row so that they show), the twelve SRAM macros named,
the monitor keep-out at the northeast corner and the pins on the west,
south and east edges. The context banks (left pair of macro columns) and
vector banks (middle pair) face their logic channels, and the heap macros
stand beside the vector banks.

![routed layout with clock wires](doc/images/clock.png)

The routed design of run 013's layout with the clock wires above the leaf
level, on M6 (blue) and M7 (red). The placed design is in
`doc/images/placed.png`.

## Exit criteria

| Criterion | Figure | Run, commit |
|---|---|---|
| sign-off at the aged corner that the technology script writes | SIGNOFF PASS, 28 checks passed (record within 2% of release 1.0) and the rest not applicable, setup +86.9 ps at `SS_eol`, hold +11.8 ps at `FF` | run 013, 39bb5f6 |
| release bars | SIGNOFF PASS with `--release` | run 014, 39bb5f6 |
| spare groups for metal-only ECOs | 92 groups of 18 cells, every logic cell within 23.6 um of a whole group (bound 25 um), each group whole, fixed, tied and open | `make check-spares`, run 013, 39bb5f6 |
| clock net report: every clock net above the leaf level with its wire per layer | 122 nets, none with wire on M1 to M5 beyond vias and pin access | `make clock-report`, run 013, 39bb5f6 |
| sustained workload, spread queues | 1000 completions per kcycle (one a cycle) | bench `workload`, run 013, 39bb5f6 |
| worst uncontended latency, completion to fire request | 8 cycles (at most 10) | bench `latency`, run 013, 39bb5f6 |
| hand-off from one clean run | GDS, LEF, Liberty at `SS_eol`, `TT` and `FF`, netlist, SPEF, SDCs, technology script and its output, with `MANIFEST` (68 files); `make check-handoff` passed | run 013, 39bb5f6 |

## Targets and results

Figures are from run 013, `make signoff` on a clean checkout of commit
39bb5f6 (extracted parasitics, propagated clocks), unless the row names
another source. `runs/signoff.csv` holds the main figures of run 011
(release 1.0), which run 013's record check found within 2%; the run 013
record compares the two runs figure by figure.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload` |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank` |
| completion to fire request | at most 10 cycles | 8 | bench `latency` |
| setup, both modes, SS_eol / TT / FF | slack at least 0 | +86.9 / +245.7 / +312.2 ps (func) | run 013 |
| hold, both modes, FF / TT / SS_eol | slack at least 0 | +11.8 / +20.9 / +31.1 ps | run 013 |
| scan ports in func, 457 ps on clk, 4 ns on pclk | slack at least 0 | met | run 013 |
| setup at SS_eol, the flow's own extraction | slack at least 0 | +82.1 ps | `make finish` |
| clock insertion at SS_eol | at most 350 ps | 328.5 ps latest | `make clock-report` |
| clock skew at SS_eol | at most 80 ps | 25.4 ps | `make clock-report` |
| clock slew, every tree pin, both modes, three corners | at most 60 ps | 50.6 ps worst (a clock gate's clock pin, SS_eol); pclk root 40.9 ps | `make clock-report` |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report` |
| spare groups | about 1% of the cell area, a whole group within about 25 um of every logic cell | 92 groups, 1,656 cells, 198.5 um2 (1.4%); 23.6 um worst (Manhattan) | `make check-spares` |
| die area | at most 47,800 um2 | 47,769 um2 (229.18 x 208.44 um) | run 013 |
| cells | at most 100,000 (planned 50,000) | synthesized: 76,956 in all (the sign-off command's `synth_cells`) and 75,969 without buffers and ties (its `logic_cells`, which its size check judges); placed: 106,931 with the tree, repair, hold and port buffers and 1,656 spare cells | run 013 |
| SLVT share | at most 25% | 2.8% | `make slvt-share` |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.0%, 1.10 | `make check-floorplan` |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan` |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid` |
| static IR drop | under 2% per rail | 1.87% VSS, 1.30% VDD (estimate: typical-only SRAM power) | run 013 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 013 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | run 013 |
| power on the workload | not specified | 59.0 mW at TT, 41.7 mW of it in the SRAMs (estimate) | run 013 |
| equivalence, RTL to synthesized and synthesized to placed netlist with spares (scan enable at 0) | proved | proved | `make equiv`; the command's equiv and rtl checks, run 013 |
| scan shift through all 16 chains | every bit back | passed on the routed netlist | `make scan-sim` |
| reset from random starts, assertions on | every start passes | 16 of 16 reset-bench starts, 6 of 6 testbench reset runs | `make reset-sim-random` |
| hand-off views against the layout | abstract, models within 10 ps, GDS | passed | `make check-handoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 90.0% | run 013 |
| line and branch coverage | 90% | 99.9%, 98.5% | run 013 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean checkout, run 013 |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS | run 014, 39bb5f6 |

Rows without a run were made by the project's own scripts in the same
`make signoff`. The throughput and latency figures come from the
testbench, which the sign-off command runs in Verilator and
`make bench-sim` runs in the four-state simulator. Timing and drop figures
rest on the SRAMs' typical-only views, with a 10% timing derate, so they
are estimates.

## Closed and open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`), the reference model (`model/`),
the whole RTL at full size with its twelve macros, the testbench (nine
runs), the unit benches, the reset bench from random starts, the
technology script for the aged corner, the constraints of both modes with
the scan ports budgeted in each, synthesis, the flow through placement,
scan, the spare groups with their check and list (`doc/spare_groups.csv`),
clock tree, routing, the ECO stage on the routed database and GDS, the
hand-off views with their checks and manifest, and releases 1.0 and 1.1
(`doc/release.rst`).

Open, none of which fails a check:

- Two mutants of the control draw survive the sign-off command's mutant
  check, which passes at 90.0% against its bar of 70%. Bit 4 of the heap
  queue's read pointer inverted at the register's output is proved equal
  to the design from reset by `make formal` (sby with z3, k-induction at
  depth 2, about 20 minutes), which also refutes the same register
  holding its own value. The insert request turn held at bank 0 only moves
  which bank's fires leave first within a burst and changes the `OWED`
  count, which the interface leaves free, so no test can catch it (review
  finding R18).
- The testbench's nine runs take 46 to 52 s together (52 s in run 013)
  against the 40 s that the sign-off command advises, because the
  backpressure run's stall past 1,023 ticks alone is about 560,000 cycles.
- The VSS drop of 1.87% leaves 0.13 points of the 2% limit, on
  typical-only SRAM power. The two 64x28 SRAMs where it peaks already
  carry the most cuts that the M7 width rule allows, so no ECO was made
  (run 010).
- The hand-off SPEF is the one extraction of the routed layout, used at
  every corner, and the SRAMs have typical views only.
- The DRC deck runs on the windows that the sign-off command draws (97 of
  483 in run 013).
- No metal-only ECO has been made with the spares yet: the integration
  notes give the procedure, and the next change will try it.

`doc/release.rst` lists these with the weaker points found by probes.

## RTL freeze

The RTL is frozen at commit a24fafb (`LANES` = 1) on the die outline of
229.18 x 208.44 um. A later RTL change needs a reason from a report, a
review or a failing test, recorded in `runs/`. Since the freeze only the
simulation assertions changed (run 010), and the synthesized netlist is
the same byte for byte. Release 1.1 changes no RTL: the flow adds the
spare groups after global placement.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and script tests, the unit benches, the sign-off
command's `lock`, `design`, `bench` and `mutants` checks, the testbench and
the reset runs in the four-state simulator (from unknowns and from random
starts), synthesis, the flow through detailed placement with its placement
gate, the floorplan, grid and spare checks, the scan shift on the placed netlist,
the equivalence checks and the sign-off command's early check on the
placed DEF.

`make` builds the layout to GDS and the hand-off views in `build/views/`
(GDS, abstract LEF, Liberty at SS_eol, TT and FF, netlist, SPEF, the SDCs
as kept and resolved for each mode and corner, and the technology script
with its output). `make check-handoff` compares the views with the layout
and with each other, and `make manifest` writes `build/views/MANIFEST`.
`make signoff` rebuilds everything from a clean checkout, runs the
project's own checks (floorplan, grid, spare groups, clock report, SLVT
share, scan shift, reset runs, equivalence, hand-off views and manifest)
and then the
whole sign-off command; `SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`. `make spare-list` writes `doc/spare_groups.csv` from
the final DEF.

Required tools: the `signoff` command (the project's sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA,
Verilator, KLayout's Python module, Python 3 with pytest and numpy, and the team's
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macros' behavioural models |
| `tests/` | unit benches, reset and scan benches, script tests and their cases |
| `model/` | reference model and its tests |
| `doc/` | specification, interface, review table, integration notes, release |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `tech/` | technology script for the `SS_eol` corner and its check |
| `flow/` | flow configuration, floorplan script, flow hooks, the spare group and the ECO stage |
| `scripts/` | floorplan, grid, spare and clock checks, hand-off checks, manifest and pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
