# galibier-aim: adaptive interrupt moderation unit

**Release 1.3 is commit e11fce6, and it is signed off.** It is a new base
layout of the same block for power: the same function, outline, pins and
abstract, with clock gates on the register groups that hold in most
cycles and on every SRAM. On the workload's traffic window (one completion
a cycle) the block draws 9.27 mW outside the SRAMs, 44.7% of release 1.2's
20.73 mW, and 33.23 mW in all against 62.74 mW (estimates on the SRAMs'
typical views). `make signoff` on a clean checkout of that commit, with the
specification's lock beside it (run 021), ended SIGNOFF PASS and wrote the
record, and the release bars (`signoff run --release`) passed on the same
build (run 022). The abstract LEF is release 1.2's byte for byte. Later
commits add the run records, the pictures, this README and the release
notes, take release 1.2's list of used spares out of the tree and mend the
power breakdown's make target; none changes the design, its constraints or
its layout flow.

Release 1.2 is commit 275aa07 (runs 017 and 018), a metal-only ECO of
release 1.1 that changed how error completions on a disabled queue are
reported. Release 1.1 is commit 39bb5f6 (runs 013 and 014), which added
the spare groups, and release 1.0 is commit 85fedd1 (runs 011 and 012).
All build from their own commits. The contents of the releases, what was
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

The floorplan of run 021's layout, drawn from the final DEF by
`scripts/floorplan_picture.py` (`make floorplan-picture`): standard cells
coloured by top-level unit, the spare groups in yellow (drawn a little
taller than their row so that they show), the twelve SRAM macros named,
the monitor keep-out at the northeast corner and the pins on the west,
south and east edges. The context banks (left pair of macro columns) and
vector banks (middle pair) face their logic channels, and the heap macros
stand beside the vector banks.

![routed layout with clock wires](doc/images/clock.png)

The routed design of run 021's layout with the clock wires above the leaf
level, on M6 (blue) and M7 (red). The placed design is in
`doc/images/placed.png`.

## Exit criteria

| Criterion | Figure | Run, commit |
|---|---|---|
| sign-off at the aged corner that the technology script writes | SIGNOFF PASS with the lock beside the checkout, 29 checks passed (lock, goals and faults among them) and the rest not applicable (record, since the run wrote it), setup +75.3 ps at `SS_eol`, hold +11.8 ps at `FF` | run 021, e11fce6 |
| release bars | SIGNOFF PASS with `--release`, 30 checks passed (lock and record among them) | run 022, e11fce6 |
| power outside the SRAMs on the traffic window | at most 17.620 mW (85% of release 1.2's 20.729 mW, run 019): 9.271 mW | the command's goals check, run 021 |
| same function | the locked testbench's nine runs, the unit benches, the reference model, equivalence from the new RTL to the synthesized and routed netlists | run 021, `make equiv` |
| same outline, pins and abstract | die and macros from the frozen floorplan, every pin from release 1.2's final DEF, abstract LEF equal to release 1.2's (SHA-256 in `runs/release-1.2-abstract-lef.sha256`) | `make check-floorplan`, `make check-abstract-release`, run 021 |
| spare groups for metal-only ECOs | 92 fresh groups of 18 cells, all whole, none in use; every logic cell within 23.7 um of one (bound 25 um) | `make check-spares`, run 021 |
| clock net report: every clock net above the leaf level with its wire per layer | 257 nets, none with wire on M1 to M5 beyond vias and pin access | `make clock-report`, run 021 |
| sustained workload, spread queues | 1000 completions per kcycle (one a cycle) | bench `workload`, run 021 |
| worst uncontended latency, completion to fire request | 8 cycles (at most 10) | bench `latency`, run 021 |
| hand-off from one clean run | GDS, LEF (release 1.2's), Liberty at `SS_eol`, `TT` and `FF`, netlist, SPEF, SDCs, technology script and its output, with `MANIFEST`; `make check-handoff` passed | run 021, e11fce6 |

## Targets and results

Figures are from run 021, `make signoff` on a clean checkout of commit
e11fce6 with the lock beside it (extracted parasitics, propagated clocks),
unless the row names another source. Run 021 wrote its main figures into
`runs/signoff.csv`, and the run 021 record compares them with release 1.2
figure by figure. Power and drop are taken over the workload's traffic
window, from the bench's `workload_start_ns` to its `workload_end_ns`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload` |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank` |
| completion to fire request | at most 10 cycles | 8 | bench `latency` |
| setup, both modes, SS_eol / TT / FF | slack at least 0 | +75.3 / +240.5 / +310.3 ps (func), +649.8 ps (shift, SS_eol) | run 021 |
| hold, both modes, FF / TT / SS_eol | slack at least 0 | +11.8 / +21.5 / +31.2 ps | run 021 |
| clock gate enables at SS_eol | slack at least 0 | met (in the setup figure) | run 021 |
| setup at SS_eol, the flow's own extraction | slack at least 0 | +70.2 ps | `make finish` |
| clock insertion at SS_eol | at most 350 ps | 336.8 ps latest | `make clock-report` |
| clock skew at SS_eol | at most 80 ps | 29.1 ps | `make clock-report` |
| clock slew, every tree pin, both modes, three corners | at most 60 ps | 50.2 ps worst (a profile table gate's clock pin, SS_eol); pclk root 41.1 ps | `make clock-report` |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report` |
| spare groups | about 1% of the cell area, a whole group within about 25 um of every logic cell | 92 groups, 1,656 cells, 198.5 um2 (1.3%); 23.7 um worst (Manhattan), none in use | `make check-spares` |
| die area | at most 47,800 um2 | 47,769 um2 (229.18 x 208.44 um), frozen since release 1.0 | run 021 |
| cells | at most 100,000 (planned 50,000) | synthesized: 78,726 in all (the sign-off command's `synth_cells`) and 77,721 without buffers and ties (its `logic_cells`, which its size check judges); placed: 110,521 with the tree, repair, hold and port buffers and 1,656 spare cells | run 021 |
| SLVT share | at most 25% | 3.8% | `make slvt-share` |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.4%, 1.10 | `make check-floorplan` |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan` |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid` |
| static IR drop on the traffic window | under 2% per rail | 0.72% VSS, 0.71% VDD (estimate: typical-only SRAM power) | run 021 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 021 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | run 021 |
| power outside the SRAMs, traffic window, TT | at most 17.620 mW (85% of release 1.2's) | 9.271 mW (estimate) | run 021 |
| power in all, traffic window, TT | reported, not judged | 33.23 mW, 23.96 mW of it in the SRAM views (estimate) | run 021 |
| equivalence of the RTL with the synthesized and the routed netlist (scan enable at 0) | proved | proved | `make equiv`; the command's equiv and rtl checks, run 021 |
| scan shift through all 16 chains | every bit back | passed on the routed netlist | `make scan-sim` |
| reset from random starts, assertions on | every start passes | 16 of 16 reset-bench starts, 6 of 6 testbench reset runs | `make reset-sim-random` |
| hand-off views against the layout | abstract, models within 10 ps, GDS; abstract equal to release 1.2's | passed | `make check-handoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | run 021 |
| the fault that reverts release 1.2's RTL change | caught | caught by the bench | run 021 |
| line and branch coverage | 90% | 99.9%, 98.1% | run 021 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean checkout, run 021 |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS | run 022, e11fce6 |

Rows without a run were made by the project's own scripts in the same
`make signoff`. The throughput and latency figures come from the
testbench, which the sign-off command runs in Verilator and
`make bench-sim` runs in the four-state simulator. Timing and drop figures
rest on the SRAMs' typical-only views, with a 10% timing derate, so they
are estimates. Run 023 gives the power of three windows, run 020 the
saving of each change.

## Closed and open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`), the reference model (`model/`),
the whole RTL at full size with its twelve macros and its clock gates, the
testbench (nine runs, locked for this release), the unit benches, the
reset bench from random starts, the technology script for the aged
corner, the constraints of both modes with the scan ports budgeted in
each, synthesis, the flow through placement with the pins placed from
release 1.2's final DEF, scan, the spare groups with their check and list
(`doc/spare_groups.csv`), clock tree, routing, the ECO stage on the routed
database and GDS, the hand-off views with their checks and manifest, the
power breakdown (`make power-breakdown`), the metal-only ECO stage that
made release 1.2 (`flow/eco.mk`), and releases 1.0 to 1.3
(`doc/release.rst`).

Open, none of which fails a check:

- Three mutants survive the sign-off command's mutant check, which passes
  at 96.7% of 30 and 90.0% of 20 in control logic against its bars of 85%
  and 70%. Bit 4 of the heap queue's read pointer inverted at the
  register's output is proved equal to the design from reset by `make
  formal` (sby with z3, k-induction at depth 2, about 13 minutes), which
  also refutes the same register holding its own value. The insert
  request turn held at bank 0 only moves which bank's fires leave first
  within a burst and changes the `OWED` count, which the interface leaves
  free (review finding R18). The reset term of heap level 8's SRAM gate
  stuck at 0 only stops that SRAM's clock during reset, when it is not
  accessed, and the logic reads an SRAM only in the cycle after a read,
  so no output depends on it. The term stands because every gate's enable
  includes the reset.
- The testbench's nine runs take 56 s together in run 021 (49 s in run
  017) against the 40 s that the sign-off command advises, because the
  backpressure run's stall past 1,023 ticks alone is about 560,000
  cycles, and the gated clocks add events to the simulation.
- Clock gating leaves an SRAM's read data holding its last value between
  accesses, where the macro's view made it unknown, so a read in the wrong
  cycle no longer shows as unknown in simulation (review finding R22).
- The hand-off SPEF is the one extraction of the routed layout, used at
  every corner, and the SRAMs have typical views only, so every power,
  drop and SRAM timing figure is an estimate.
- The DRC deck runs on the windows that the sign-off command draws.
- The vector state's unit bench has no cycle limit, so a stuck gate there
  shows as a hang rather than a failure.

`doc/release.rst` lists these with the weaker points found by probes.

## RTL freeze

The RTL is frozen at commit a24fafb (`LANES` = 1) on the die outline of
229.18 x 208.44 um, which `flow/floorplan_frozen.tcl` keeps. A later RTL
change needs a reason from a report, a review or a failing test, recorded
in `runs/`. Since the freeze the simulation assertions changed (run 010),
with the synthesized netlist the same byte for byte; release 1.2 changed
the function once (error completions on a disabled queue reach the error
vector, commit e5ed91c, run 015); and release 1.3 added clock gates for
power without a change of function, with the power breakdown of run 019
as its reason and run 020 as the measurement of each step. Release 1.1
changes no RTL.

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
technology script with its output). The layout is placed afresh on the
frozen floorplan with every pin from `flow/pins_release_1_2.tcl`, which
`scripts/pin_file.py` generated from release 1.2's final DEF.
`make check-handoff` compares the views with the layout and with each
other, and with release 1.2's abstract through its recorded SHA-256, and
`make manifest` writes `build/views/MANIFEST`. `make signoff` rebuilds
everything from a clean checkout, runs the project's own checks
(floorplan, grid, spare groups, clock report, SLVT share, scan shift,
reset runs, equivalence, hand-off views and manifest) and then the whole
sign-off command; `SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`. `make power-breakdown` runs the command's power check
over the whole workload run, its traffic window and the stretch before it,
and splits each by unit, cell class and SRAM (run 023). `make spare-list`
writes `doc/spare_groups.csv` from the final DEF. The metal-only ECO stage
that made release 1.2 (`make start`, `make patch`, `make spare-use-list`
in `flow/eco.mk`) is kept for the next such change; it starts from
release 1.1's commit as it did then.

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
| `flow/` | flow configuration, floorplan script and frozen floorplan, pin file, flow hooks, the spare group, the ECO stage, the metal-only ECO and the power breakdown |
| `scripts/` | floorplan, grid, spare and clock checks, pin file, power breakdown, the metal-only patch finder, hand-off checks, manifest and pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
