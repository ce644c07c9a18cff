# galibier-aim: adaptive interrupt moderation unit

**Release 2.3 is commit b95f7d5, signed off at 1 GHz, with the 875 MHz
part on the same layout.** It is a new base layout of the same block with
less repair: 14,266 um2 of standard cells against release 2.2's 14,807
(96.3%, target at most 97%) and 14,279 repair cells of 1,470.5 um2 against
26,029 of 1,960.8 (75%; the target of half is missed by three
well-founded layouts, and the best that holds everything else is released
since its cell area is 3.7% under release 2.2's, over the 2% that such a
release asks). A census of every
stage's database against the synthesized netlist (`make census`, run 039)
found the repair kept mostly from trial repairs of timing-driven
placement, a scan-enable repair that resized every net without the
dont_use list, nets buffered where a larger driver or the net before was
the cure, and cells spread over the whole core. The flow now keeps no
trial repair, repairs the scan enable on its own tree, sizes drivers from
the sources before it buffers, places at a density of 0.70 with the port
buffers at their pins, and repairs setup after the tree with
`-skip_buffering` (review finding G10); the hand-off timing models are
written with the layout tool timing a signal on two inputs of one gate
input by input, as OpenSTA does (G15, run 041). RTL, constraints and
testbench are release 2.2's; outline, pins and abstract LEF are release
1.2's. `make signoff THREADS=8` on a clean checkout of that commit with the
specification's lock beside it (run 042) rebuilt the layout whose hashes
were committed before the run and ended **SIGNOFF PASS** with 29 checks
passed and nothing pending (the record check not applicable: the run
wrote the record); the release bars passed on the same build (run 043), and the 875 MHz part was
timed and measured on the same final database (run 044). The first
candidate's sign-off (run 040) stopped at the hand-off models check.

At 1 GHz setup holds +32.8 ps at `SS_eol` (release 2.2: +29.9) and hold
+11.6 ps at `FF` (+10.1); the 875 MHz part holds +175.6 ps of setup.
On the workload's traffic window the block draws 10.05 mW outside the SRAMs
at 1 GHz (release 2.2: 10.47; goal at most 17.620 mW) and 8.90 mW at
875 MHz, 35.40 and 32.90 mW in all (estimates on the SRAMs'
typical views); the repair cells draw 1.53 mW of it (2.27).

**Release 2.2 (commit 045c1ad) is the previous signed-off release**, the
layout with the three-size clock tree (runs 035 to 038). Release 2.1
(commit 17cda93) signed off release 2.0's layout (runs 031 to 033). Release 2.0 (commit e3810b2) is
that layout, not signed off: its locked testbench's `indirect` run
outlasted a window close at 1.0 ns (runs 026 and 027), which the testbench
that release 2.1 locked fixed (run 029).

Release 1.3 is commit e11fce6 (runs 021 and 022), the base layout with
clock gates for power. Release 1.2 is commit 275aa07 (runs 017 and 018), a
metal-only ECO of release 1.1 that changed how error completions on a
disabled queue are reported. Release 1.1 is commit 39bb5f6 (runs 013 and
014), which added the spare groups, and release 1.0 is commit 85fedd1
(runs 011 and 012). All build from their own commits. The contents of the
releases, what was run and what was not, the listed misses, and the files
that each release's sign-off locked with how to run it again (`make
release-lock`) are in [doc/release.rst](doc/release.rst).

`aim` decides when an 800 Gb/s RDMA NIC raises an interrupt. Completion
events are counted against their queue (2,048 queue contexts) and the
queue's interrupt vector (1,024 vector rows). A vector fires when its
pending count reaches its count threshold or its oldest event has waited
for its time threshold, and estimator lanes retune both thresholds from
each vector's event rate at every sampling window. The block is one flat
level on ASAP7 with twelve SRAM macros, closed at 1 GHz (and serving an
875 MHz part from the same layout) on a long-life slow corner (`SS_eol`, SS at 0.63 V and 100 C with every cell delay scaled
by 1.05).

![floorplan by unit](doc/images/floorplan.png)

The floorplan of release 2.3's layout (run 042), drawn from the final DEF by
`scripts/floorplan_picture.py` (`make floorplan-picture`): standard cells
coloured by top-level unit, the spare groups in yellow (drawn a little
taller than their row so that they show), the twelve SRAM macros named,
the monitor keep-out at the northeast corner and the pins on the west,
south and east edges. The context banks (left pair of macro columns) and
vector banks (middle pair) face their logic channels, and the heap macros
stand beside the vector banks.

![routed layout with clock wires](doc/images/clock.png)

The routed design of the same layout with the clock wires above the leaf
level, on M6 (blue) and M7 (red). The placed design is in
`doc/images/placed.png`. At a placement density of 0.70 the cells stand
in clusters by unit, and the free core between them is room for later
ECOs.

## Exit criteria

| Criterion | Figure | Run, commit |
|---|---|---|
| sign-off at the aged corner that the technology script writes, at 1 GHz | SIGNOFF PASS with the lock beside the checkout: 29 checks passed, nothing pending, not applicable: frozen, antenna, rebuilt, levels, record (the run wrote the record); setup +32.8 ps at `SS_eol`, hold +11.6 ps at `FF` | run 042, b95f7d5 |
| release bars | SIGNOFF PASS with `--release`, 30 checks passed, nothing open, record check 23 of 23 against run 042 | run 043, b95f7d5 |
| cell area at most 97% of release 2.2's (14,363 um2) | 14,266.2 um2, 96.3% (release 2.2: 14,807.2) | the placement check, run 042; census, run 041 |
| repair area at most half of release 2.2's (980.4 um2) | missed: 1,470.5 um2 net, 75% (14,279 cells against 26,029); what limits it is listed under Open | `make census`, runs 039, 041 |
| held figures | starting utilization 52.5%; setup at `SS_eol` +32.8 ps (floor +15); hold at every corner; power outside the SRAMs 10.051 mW (release 2.2: 10.472); electrical limits and scan shift through all 16 chains; insertion 319.3 ps (aim 325), skew 47.9 ps, clock slew 54.8 ps; SLVT 4.8%; drop 0.92% / 0.93%; outline, pins, abstract, 92 spare groups | run 042 |
| the layout is release 2.3's | final DEF and routed netlist hash as the THREADS=8 build that made `runs/release-2.3-layout.sha256`; GDS content without dates as `runs/release-2.3-gds-content.sha256`; both committed before the sign-off | `make check-layout-release` in run 042 |
| figures recorded | `runs/signoff.csv` written by run 042 with `--record`; against release 2.2 the setup and hold slack, power, cell area and wire length moved (run 042 lists each with its cause) | runs 042, 043 |
| testbench verdicts independent of the core-to-APB clock ratio | nine runs pass at 1.0 ns in the sign-off command (run 042); at 1.0, 0.997, 1.1428, 0.9 and 0.8 ns in Verilator and at 1.0 ns in the four-state simulator | run 042, `make bench-ratio`, `make bench-sim` |
| core period | 1000 ps, goal `period_ns` at most 1.0 | the goals check, run 042 |
| the 875 MHz part on the same layout | setup +175.6 ps at `SS_eol`, hold +11.6 ps at `FF`, 8.90 mW outside the SRAMs, drop 0.81% VDD and 0.83% VSS, coverage 99.86% / 98.14% at 1.1428 ns | `make grade-875`, `make grade-875-drop`, run 044 |
| power outside the SRAMs on the 1 GHz traffic window | at most 17.620 mW: 10.051 mW | the goals check, run 042 |
| same function | the testbench's nine runs at 1.0 ns, the unit benches, the reference model, equivalence from the RTL to the synthesized and routed netlists; the four planted faults caught | run 042, `make equiv`, `make bench-sim` |
| coverage at 1 GHz | 99.86% of lines (1,429 of 1,431), 98.31% of branches (581 of 591), bars 90% | run 042 |
| mutants | 96.7% of 30, 90.0% of 20 in control (bars 85% and 70%), the same mutants caught as in run 026 | run 042, `make mutants-compare` |
| same outline, pins and abstract | die and macros from the frozen floorplan, every pin from release 1.2's final DEF, abstract LEF equal to release 1.2's (SHA-256 in `runs/release-1.2-abstract-lef.sha256`) | `make check-floorplan`, `make check-abstract-release`, run 042 |
| spare groups for metal-only ECOs | 92 groups of 18 cells, all whole, none in use, each where release 2.2 had it; every logic cell within 23.41 um of one (bound 25 um) | `make check-spares`, run 042 |
| clock net report: every clock net above the leaf level with its wire per layer | 242 nets (236 of `clk`, 6 of `pclk`), none with wire on M1 to M5 beyond vias and pin access | `make clock-report`, run 042 |
| sustained workload, spread queues | 1000 completions per kcycle (one a cycle) | bench `workload`, run 042 |
| worst uncontended latency, completion to fire request | 8 cycles (at most 10) | bench `latency`, run 042 |
| hand-off from one clean run | GDS, LEF (release 1.2's), Liberty at `SS_eol`, `TT` and `FF`, netlist, SPEF, SDCs, technology script and its output, with `MANIFEST` (68 files, commit b95f7d5, clean); `make check-handoff` passed, every model arc within 10 ps; 54 files equal to release 2.2's | run 042, b95f7d5 |
| the lock of each release | the files each sign-off locked, with their SHA-256; release 2.3 locked release 2.2's lock unchanged | `runs/release-locks.csv`, `make release-lock`, runs 034, 042 |

## Targets and results

Figures are from run 042, `make signoff` on a clean checkout of commit
b95f7d5 with the lock beside it (extracted parasitics, propagated clocks),
unless the row names another source. Run 042 wrote the main figures into
`runs/signoff.csv`, and run 043's record check compares them with that
file figure by figure. Power and drop are taken over the workload's
traffic window, from the bench's `workload_start_ns` to its
`workload_end_ns`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload` |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank` |
| completion to fire request | at most 10 cycles | 8 | bench `latency` |
| core period | 1000 ps (the project's target; the locked limit is 1142.8 ps) | 1000 ps | run 042 |
| setup, both modes, SS_eol / TT / FF | slack at least 0 | +32.8 / +159.1 / +209.8 ps (func), +431.2 ps (shift, SS_eol) | run 042 |
| hold, both modes, FF / TT / SS_eol | slack at least 0 | +11.6 / +19.2 / +29.9 ps | run 042 |
| setup at 875 MHz, SS_eol / TT / FF | slack at least 0 | +175.6 / +301.9 / +352.6 ps | run 044 |
| clock gate enables at SS_eol | slack at least 0 | met (in the setup figure) | run 042 |
| setup at SS_eol, the flow's own extraction | slack at least 0 | +29.3 ps | `make finish` |
| clock insertion at SS_eol | at most 350 ps (target 325 ps) | 319.3 ps latest | `make clock-report` |
| clock skew at SS_eol | at most 80 ps | 47.9 ps | `make clock-report` |
| clock slew, every tree pin, both modes, three corners | at most 60 ps | 54.8 ps worst (SS_eol) | `make clock-report` |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report` |
| spare groups | about 1% of the cell area, a whole group within about 25 um of every logic cell | 92 groups, 1,656 cells, 198.5 um2 (1.4%); 23.41 um worst (Manhattan), none in use | `make check-spares` |
| die area | at most 47,800 um2 | 47,769 um2 (229.18 x 208.44 um), frozen since release 1.0 | run 042 |
| cells | at most 100,000 (planned 50,000) | synthesized: 78,929 in all (the sign-off command's `synth_cells`) and 77,962 without buffers and ties (its `logic_cells`, which its size check judges); placed: 98,771 with the tree, repair, hold and port buffers and 1,656 spare cells | run 042 |
| cell area | at most 97% of release 2.2's (the project's target) | 14,266.2 um2, 96.3% | run 042 |
| repair area | at most half of release 2.2's (the project's target) | 1,470.5 um2, 75%: missed | `make census`, run 041 |
| SLVT share | at most 25% | 4.8% | `make slvt-share` |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.5%, 1.10 | `make check-floorplan` |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan` |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid` |
| static IR drop on the traffic window | under 2% per rail | 0.92% VDD, 0.93% VSS at 1 GHz; 0.81% VDD, 0.83% VSS at 875 MHz (estimates: typical-only SRAM power) | runs 042, 044 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 042 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | run 042 |
| power outside the SRAMs, traffic window, TT | at most 17.620 mW | 10.051 mW at 1 GHz, 8.903 mW at 875 MHz (estimates) | runs 042, 044 |
| power in all, traffic window, TT | reported, not judged | 35.40 mW at 1 GHz, 25.35 mW of it in the SRAM views; 32.90 mW at 875 MHz (estimates) | runs 042, 044 |
| power of the repair cells, traffic window | reported, not judged | 1.527 mW (release 2.2: 2.268) | `make power-breakdown`, runs 039, 041 |
| power with the heap's SRAM levels in use | reported, not judged | see run 028 (release 2.0's layout; not run on release 2.3's) | `make power-heap` |
| equivalence of the RTL with the synthesized and the routed netlist (scan enable at 0) | proved | proved | `make equiv`; the command's equiv and rtl checks, run 042 |
| scan shift through all 16 chains | every bit back | passed on the routed netlist | `make scan-sim` |
| reset from random starts, assertions on | every start passes | 16 of 16 reset-bench starts, 6 of 6 testbench reset runs | `make reset-sim-random` |
| own crossing, reset and register benches at 1.0, 0.997 and 1.1428 ns | every run passes at its period | 24 of 24 | `make bench-periods` |
| hand-off views against the layout | abstract, models within 10 ps, GDS; abstract equal to release 1.2's | passed (largest model gap 1.27 ps) | `make check-handoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90.0% (the same mutants caught as in run 026) | run 042 |
| the fault that reverts release 1.2's RTL change | caught | caught by the bench's `error` run | run 042 |
| planted faults in what the `indirect` run checks: another band's profile entry, another profile's entry, two row words swapped | caught by `indirect` | caught at 1.0 ns | runs 029, 042 |
| line and branch coverage | 90% | 99.86%, 98.31% at 1.0 ns; 99.86%, 98.14% at 1.1428 ns | runs 042, 044 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the record check not applicable (`--record`) | `make signoff` on a clean checkout, run 042 |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 checks passed, nothing open | run 043, b95f7d5 |

Rows without a run were made by the project's own scripts in the same
`make signoff`. The throughput and latency figures come from the
testbench, which the sign-off command runs in Verilator and
`make bench-sim` runs in the four-state simulator. Timing and drop figures
rest on the SRAMs' typical-only views, with a 10% timing derate, so they
are estimates. Run 024 times release 1.3's layout at 1000 ps, and run 025
gives the layouts of this grade with the tree changes that were tried.

## Closed and open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`, with the tick of each grade), the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`,
with both grades' timing and power), the reference model (`model/`), the
whole RTL at full size with its twelve macros and its clock gates, the
testbench (nine runs, fixed after release 2.0 so that its verdicts do not
depend on the core-to-APB clock ratio), the unit benches, the
reset bench from random starts, the benches at three periods, the
technology script for the aged corner, the constraints of both modes with
the core period set once, synthesis, the flow through placement with the
pins placed from release 1.2's final DEF, scan, the spare groups with
their check and list (`doc/spare_groups.csv`), clock tree, routing, the ECO
stage on the routed database and GDS, the hand-off views with their checks
and manifest, the power breakdown and heap power window, the timing record
of a layout at a new period, the metal-only ECO stage that made release 1.2
(`flow/eco.mk`), releases 1.0 to 2.3 (`doc/release.rst`), the lock of
each release's sign-off (`runs/release-locks.csv`), the clock tree's
stage-by-stage measurement (`make clock-stages`) and the repair census of
every stage (`make census`, with power by its classes in `make
power-breakdown`).

Open:

- Half of release 2.2's repair area is missed: release 2.3 has 1,470.5
  um2 (75%; 14,279 cells against 26,029). What limits it: buffer trees of
  nets of many loads (537 um2), the scan enable's tree, which keeps its
  three repairs and their margins (about 200 um2 with the port nets),
  and resizing for setup at 1 GHz (266 um2 of growth); three layouts that
  tried more placement density, less flow margin or slack spent on area
  did not do better (run 039).
- Only the `indirect` run reads a profile entry of profiles 4 to 7, or of
  bands 1, 3, 4 or 6, after a close, so a wrong band or profile address
  into the profile table is caught by that run alone (run 029).
- Setup at `SS_eol` is +32.8 ps on the doorbell port budget (release
  2.1: +48.4 ps), skew 47.9 ps and insertion 319.3 ps, 5.7 ps under the
  project's aim of 325 ps (run 042). Every limit holds.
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
- The testbench's nine runs took 63 s together in run 042 (42 s in run
  036 on the same RTL and testbench, 49 s in run 031) against the 40 s
  that the sign-off command advises, because the backpressure run's
  stall past 1,023 ticks alone is about 560,000 cycles, and the gated
  clocks add events to the simulation.
- The SRAM read checks (review finding R23) are assertions, which the
  sign-off command's bench build leaves off; they act in the unit benches
  and the four-state runs.
- The hand-off SPEF is the one extraction of the routed layout, used at
  every corner, and the SRAMs have typical views only, so every power,
  drop and SRAM timing figure is an estimate.
- The DRC deck runs on the windows that the sign-off command draws.
- Power is taken at TT only, `make formal` was last run on release
  1.3's heap, whose logic is unchanged since, and `make power-heap` on
  release 2.0's layout (run 028), not on release 2.3's.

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
as its reason and run 020 as the measurement of each step. Release 2.0
adds simulation-only checks of the SRAM read cycle (review finding R23),
with the synthesized netlist unchanged, and no stage. Release 1.1
changes no RTL, and neither do releases 2.1 and 2.2.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and script tests, the unit benches, the sign-off
command's `lock`, `design`, `bench` and `mutants` checks, the testbench and
the reset runs in the four-state simulator (from unknowns and from random
starts), synthesis, the flow through detailed placement with its placement
gate, the floorplan, grid and spare checks, the scan shift on the placed netlist,
the equivalence checks, the own benches at three core periods and the
sign-off command's early check on the placed DEF, and the testbench's
nine runs in Verilator at 1.0, 0.997 and 1.1428 ns with the `indirect` run
also at 0.9 and 0.8 ns (`make bench-ratio`).

`make` builds the release's layout to GDS and the hand-off views in
`build/views/` (GDS, abstract LEF, Liberty at SS_eol, TT and FF, netlist,
SPEF, the SDCs as kept and resolved for each mode and corner, and the
technology script with its output). The layout is placed afresh on the
frozen floorplan with every pin from `flow/pins_release_1_2.tcl`, which
`scripts/pin_file.py` generated from release 1.2's final DEF.
`make check-handoff` compares the views with the layout and with each
other, and with release 1.2's abstract through its recorded SHA-256, and
`make manifest` writes `build/views/MANIFEST`. `make signoff` rebuilds
everything from a clean checkout, stops unless the final DEF and routed
netlist hash as release 2.3's and its GDS holds the same records apart
from the dates (`make check-layout-release`; `make
layout-release-hashes` wrote the hash files from a THREADS=8 build before
the release run), runs the project's own checks
(floorplan, grid, spare groups, clock report, SLVT share, scan shift,
reset runs, equivalence, hand-off views and manifest) and then the whole
sign-off command; `SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`. `make power-breakdown` runs the command's power check
over the whole workload run, its traffic window and the stretch before it,
and splits each by unit, cell class, the repair census's class and SRAM
(runs 023 and 039). `make census` classes every instance of every stage's
database against the synthesized netlist (synthesized logic, flops, clock
gates, clock tree, repair by step, hold, port buffers, spares, ties, taps,
fillers), with counts, areas and the trees of inserted buffers traced to
their drivers (run 039). `make grade-875`
runs the command's timing, power and coverage checks on the same build at
the 875 MHz part's period, `make power-heap` its power check on the
review run's heap load beside the traffic window, `make period-record`
times a signed-off layout (by default release 1.3's, rebuilt by `make
release-1.3-build`) at the present constraints, and `make class-slack`
gives the worst path into each register group. `make bench-periods` runs
the own crossing, reset and register benches at 1.0, 0.997 and 1.1428 ns.
`make grade-875-drop` runs the command's drop check at the 875 MHz part's
power, on the configuration that `make grade-875` wrote. `make
release-lock RELEASE=2.0 LOCK_OUT=folder` writes the lock that a
release's sign-off compared, from the release's own commit, checked
against `runs/release-locks.csv`. `make spare-list`
writes `doc/spare_groups.csv` from the final DEF. `make clock-stages
STAGE=tree|route|final` gives the core clock's insertion pin by pin for
the latest, median and earliest clock pin and every clock gate's cell and
leaf load, at the tree, global route or final database (run 035). The metal-only ECO stage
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
| `flow/` | flow configuration, floorplan script and frozen floorplan, pin file, flow hooks, the spare group, the ECO stage, the metal-only ECO, the power breakdown, the repair census, the 875 MHz grade and the timing record |
| `scripts/` | floorplan, grid, spare and clock checks, period check, pin file, repair census, power breakdown and heap window, grade configuration, timing record, the metal-only patch finder, hand-off checks, manifest and pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
