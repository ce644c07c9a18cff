# galibier-aim: adaptive interrupt moderation unit

**Release 1.2 is commit 275aa07, and it is signed off.** It changes one
rule of the function: while the unit is enabled, an error completion on a
disabled queue now reaches the error vector and is not counted as dropped.
The change was made as a chip team makes it after tape-out. The RTL
changed (run 015 gives the reason), and release 1.1's layout was patched
in its routing layers only, with eight of its spare cells. `make signoff`
on a clean checkout of that commit (run 017) rebuilt release 1.1 from its
own commit, matched it against the recorded hash of its final DEF,
patched, proved and routed it, and ended SIGNOFF PASS with the frozen
check showing no cell added, removed, moved or resized and 30 nets
rerouted. The release bars (`signoff run --release`) passed on the same
build (run 018). Later commits add the run records, the pictures, this
README and the release notes; none changes the design, its constraints or
its flow.

Release 1.1 is commit 39bb5f6 (runs 013 and 014), which added the spare
groups, and release 1.0 is commit 85fedd1 (runs 011 and 012). Both still
build from their own commits. The contents of the three releases, what was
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

The floorplan of run 017's layout, drawn from the final DEF by
`scripts/floorplan_picture.py` (`make floorplan-picture`): standard cells
coloured by top-level unit, the spare groups in yellow (drawn a little
taller than their row so that they show), the eight spares that release
1.2's ECO used marked in magenta, the twelve SRAM macros named,
the monitor keep-out at the northeast corner and the pins on the west,
south and east edges. The context banks (left pair of macro columns) and
vector banks (middle pair) face their logic channels, and the heap macros
stand beside the vector banks.

![routed layout with clock wires](doc/images/clock.png)

The routed design of run 017's layout with the clock wires above the leaf
level, on M6 (blue) and M7 (red). The placed design, run 013's placement, which the patch keeps, is in
`doc/images/placed.png`.

## Exit criteria

| Criterion | Figure | Run, commit |
|---|---|---|
| sign-off at the aged corner that the technology script writes | SIGNOFF PASS, 30 checks passed (frozen and faults among them, record within 2% of release 1.0) and the rest not applicable, setup +85.5 ps at `SS_eol`, hold +11.8 ps at `FF` | run 017, 275aa07 |
| release bars | SIGNOFF PASS with `--release` | run 018, 275aa07 |
| metal-only ECO on release 1.1 | 8 spares wired, 0 cells added, removed, moved or resized, 30 nets rerouted, base layers, pins, outline and clock tree unchanged; patched netlist proved equal to the new RTL before routing | the command's frozen and equiv checks, `make equiv-patch`, run 017, 275aa07 |
| the start is release 1.1 | final DEF of the rebuilt start equals run 013's (SHA-256 in `runs/release-1.1-final-def.sha256`) | `make start`, runs 016 and 017 |
| error completions on a disabled queue | reported on vector 0, not counted as dropped; the bench fails on release 1.1's RTL | bench `error` and `indirect`, runs 015 and 017 |
| spare groups for metal-only ECOs | 92 groups of 18 cells; as placed, every logic cell within 23.6 um of a whole group (bound 25 um); after the ECO 88 whole, the nearest within 40.7 um (bound 50 um); every used spare listed with its pins | `make check-spares`, run 017, 275aa07 |
| clock net report: every clock net above the leaf level with its wire per layer | 122 nets, none with wire on M1 to M5 beyond vias and pin access | `make clock-report`, run 017, 275aa07 |
| sustained workload, spread queues | 1000 completions per kcycle (one a cycle) | bench `workload`, run 017, 275aa07 |
| worst uncontended latency, completion to fire request | 8 cycles (at most 10) | bench `latency`, run 017, 275aa07 |
| hand-off from one clean run | GDS, LEF (the same as release 1.1's), Liberty at `SS_eol`, `TT` and `FF`, netlist, SPEF, SDCs, technology script and its output, with `MANIFEST` (68 files); `make check-handoff` passed | run 017, 275aa07 |

## Targets and results

Figures are from run 017, `make signoff` on a clean checkout of commit
275aa07 (extracted parasitics, propagated clocks), unless the row names
another source. `runs/signoff.csv` holds the main figures of run 011
(release 1.0), which run 017's record check found within 2%; the run 017
record compares it with release 1.1 (run 013) figure by figure.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload` |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank` |
| completion to fire request | at most 10 cycles | 8 | bench `latency` |
| setup, both modes, SS_eol / TT / FF | slack at least 0 | +85.5 / +246.6 / +311.7 ps (func) | run 017 |
| hold, both modes, FF / TT / SS_eol | slack at least 0 | +11.8 / +20.9 / +31.1 ps | run 017 |
| scan ports in func, 457 ps on clk, 4 ns on pclk | slack at least 0 | met | run 017 |
| setup at SS_eol, the flow's own extraction | slack at least 0 | +82.1 ps | `make patch` |
| paths through the patched nets | slack at least 0 | setup +133.4 ps worst at SS_eol, hold +79.6 ps worst at FF | `make eco-paths` |
| clock insertion at SS_eol | at most 350 ps | 328.5 ps latest | `make clock-report` |
| clock skew at SS_eol | at most 80 ps | 25.4 ps | `make clock-report` |
| clock slew, every tree pin, both modes, three corners | at most 60 ps | 50.6 ps worst (a clock gate's clock pin, SS_eol); pclk root 40.9 ps | `make clock-report` |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report` |
| spare groups | about 1% of the cell area, a whole group within about 25 um of every logic cell | 92 groups, 1,656 cells, 198.5 um2 (1.4%); 23.6 um worst as placed (Manhattan), 40.7 um to a group left whole after the ECO | `make check-spares` |
| die area | at most 47,800 um2 | 47,769 um2 (229.18 x 208.44 um), frozen since release 1.0 | run 017 |
| cells | at most 100,000 (planned 50,000) | synthesized from the new RTL: 76,801 in all (the sign-off command's `synth_cells`) and 75,797 without buffers and ties (its `logic_cells`, which its size check judges); placed: 106,931, release 1.1's cells with the tree, repair, hold and port buffers and 1,656 spare cells, 8 of them in use | run 017 |
| SLVT share | at most 25% | 2.8% | `make slvt-share` |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.0%, 1.10 | `make check-floorplan` |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan` |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid` |
| static IR drop | under 2% per rail | 1.87% VSS, 1.30% VDD (estimate: typical-only SRAM power) | run 017 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 017 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | run 017 |
| power on the workload | not specified | 59.0 mW at TT, 41.7 mW of it in the SRAMs (estimate) | run 017 |
| equivalence of the new RTL with the synthesized, the patched (before routing) and the routed netlist (scan enable at 0) | proved | proved | `make equiv`, `make equiv-patch`; the command's equiv and rtl checks, run 017 |
| scan shift through all 16 chains | every bit back | passed on the patched routed netlist | `make scan-sim` |
| reset from random starts, assertions on | every start passes | 16 of 16 reset-bench starts, 6 of 6 testbench reset runs | `make reset-sim-random` |
| hand-off views against the layout | abstract, models within 10 ps, GDS | passed | `make check-handoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 90.0% | run 017 |
| the fault that reverts the RTL change | caught | caught by the `indirect` run | run 017 |
| line and branch coverage | 90% | 99.9%, 98.5% | run 017 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean checkout, run 017 |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS | run 018, 275aa07 |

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
hand-off views with their checks and manifest, the metal-only ECO of
release 1.2 with its list of used spares (`doc/spare_use.csv`), and
releases 1.0, 1.1 and 1.2 (`doc/release.rst`).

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
- The testbench's nine runs take 46 to 54 s together (49 s in run 017)
  against the 40 s that the sign-off command advises, because the
  backpressure run's stall past 1,023 ticks alone is about 560,000 cycles.
- The VSS drop of 1.87% leaves 0.13 points of the 2% limit, on
  typical-only SRAM power. The two 64x28 SRAMs where it peaks already
  carry the most cuts that the M7 width rule allows, so no ECO was made
  (run 010).
- The hand-off SPEF is the one extraction of the routed layout, used at
  every corner, and the SRAMs have typical views only.
- The DRC deck runs on the windows that the sign-off command draws (97 of
  483 in run 017).
- The patch finder of the metal-only ECO is written for release 1.2's
  change, and its random simulation is a screen; the equivalence checker
  and the sign-off command prove the patch. After the ECO the nearest
  whole spare group lies up to 40.7 um from a logic cell, under the
  project's own bound of 50 um.
- The testbench cannot see whether a completion raced by a field write
  took its row through row forwarding (the context bank's unit bench
  does), and the unit enable is turned off only with no traffic in
  flight.

`doc/release.rst` lists these with the weaker points found by probes.

## RTL freeze

The RTL is frozen at commit a24fafb (`LANES` = 1) on the die outline of
229.18 x 208.44 um, which `flow/floorplan_frozen.tcl` keeps. A later RTL
change needs a reason from a report, a review or a failing test, recorded
in `runs/`. Since the freeze the simulation assertions changed (run 010),
with the synthesized netlist the same byte for byte, and release 1.2
changed the function once: error completions on a disabled queue reach
the error vector (commit e5ed91c). Run 015 records its reason, a
requested change to the interface specification, and the testbench runs
that fail on release 1.1's RTL. Release 1.1 changes no RTL: the flow adds
the spare groups after global placement.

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

`make` builds the release's layout to GDS and the hand-off views in
`build/views/` (GDS, abstract LEF, Liberty at SS_eol, TT and FF, netlist,
SPEF, the SDCs as kept and resolved for each mode and corner, and the
technology script with its output). The release's layout is the metal-only
ECO: `make start` rebuilds release 1.1 from commit 39bb5f6 into
`build/start` (git must hold that commit) and checks its final DEF against
`runs/release-1.1-final-def.sha256`, and `make patch` finds the patch from
the new RTL's synthesized netlist, proves it (`make equiv-patch`), routes
it on release 1.1's routed database and finishes the layout.
`make eco-paths` times the paths through the patched nets. `make views
LAYOUT=finish` still lays out the RTL afresh, on the frozen floorplan.
`make check-handoff` compares the views with the layout and with each
other, and `make manifest` writes `build/views/MANIFEST`. `make signoff`
rebuilds everything from a clean checkout, runs the project's own checks
(the patch and its paths, floorplan, grid, spare groups with the used
list, clock report, SLVT share, scan shift, reset runs, equivalence,
hand-off views and manifest) and then the whole sign-off command;
`SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. `make spare-list`
writes `doc/spare_groups.csv` from the final DEF and `make spare-use-list`
writes `doc/spare_use.csv` from the patch.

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
| `flow/` | flow configuration, floorplan script and frozen floorplan, flow hooks, the spare group, the ECO stage and the metal-only ECO |
| `scripts/` | floorplan, grid, spare and clock checks, the metal-only patch finder, hand-off checks, manifest and pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
