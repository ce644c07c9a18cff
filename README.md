# galibier-aim: adaptive interrupt moderation unit

**Release 2.4 is commit ed0fa65, signed off at 1 GHz, with the 875 MHz
part on the same layout.** It is a new layout of the same block after one
RTL change: with one estimator lane, a vector bank sweeps in any idle
read slot that the other bank of its read phase leaves free, so that
spread traffic cannot hold a window sweep off (review finding G16). Under
full spread traffic a sweep takes about 1,024 cycles with two lanes and
at most about 2,048 with one, a quarter of the shortest window; the
vector-state unit bench's sweep test bounds it over all 24 alignments of
the traffic (run 045). Flow, constraints, testbench, outline,
pins and abstract (release 1.2's, byte for byte) are release 2.3's.
`make signoff THREADS=8` on a clean checkout of that commit with the
specification's lock beside it (run 046) rebuilt the layout whose hashes
were committed before the run and ended **SIGNOFF PASS** with 29 checks
passed and nothing pending (the record check not applicable: the run
wrote the record); the release bars passed on the same build (run 047),
and the 875 MHz part was timed and measured on the same final database
(run 048).

At 1 GHz setup holds +41.4 ps at `SS_eol` (release 2.3: +32.8) and hold
+12.2 ps at `FF` (+11.6); the 875 MHz part holds +184.2 ps of setup.
On the workload's traffic window the block draws 10.45 mW outside the
SRAMs at 1 GHz (release 2.3: 10.05; goal at most 17.620 mW) and 9.24 mW
at 875 MHz, 35.87 and 33.30 mW in all (estimates on the SRAMs' typical
views); the 0.40 mW more at 1 GHz lie mostly in this layout's clock tree.

**Release 2.3 (commit b95f7d5) is the previous signed-off release**, the
layout with less repair (runs 039 to 044), without that change. Release 2.2 (commit 045c1ad) is the layout with the three-size
clock tree (runs 035 to 038), and release 2.1 (commit 17cda93) signed off
release 2.0's layout (runs 031 to 033). Release 2.0 (commit e3810b2) is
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

The floorplan of release 2.4's layout (run 046), drawn from the final DEF by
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
| sign-off at the aged corner that the technology script writes, at 1 GHz | SIGNOFF PASS with the lock beside the checkout: 29 checks passed, nothing pending, not applicable: frozen, antenna, rebuilt, levels, record (the run wrote the record); setup +41.4 ps at `SS_eol`, hold +12.2 ps at `FF` | run 046, ed0fa65 |
| release bars | SIGNOFF PASS with `--release`, 30 checks passed, nothing open, record check 23 of 23 against run 046 | run 047, ed0fa65 |
| the sweep under full spread traffic ends within about 1,024 cycles per lane plus event stalls, and no close of the shortest window meets it | longest sweep over all 24 alignments of one event every fourth cycle per vector bank: 2,049 cycles with one lane (bound 2,112), 1,025 with two (bound 1,088); the shortest window is 8,192 cycles | the vector-state unit bench, run 045; CI |
| the test fails without the change | failed on 22 of the 24 alignments with one lane on release 2.3's RTL | run 045 |
| the layout is release 2.4's | final DEF and routed netlist hash as the THREADS=8 build that made `runs/release-2.4-layout.sha256`; GDS content without dates as `runs/release-2.4-gds-content.sha256`; both committed before the sign-off | `make check-layout-release` in run 046 |
| held figures | starting utilization 52.4%; setup at `SS_eol` +41.4 ps (release 2.3: +32.8); hold at every corner; power outside the SRAMs 10.446 mW (release 2.3: 10.051); electrical limits and scan shift through all 16 chains; insertion 304.0 ps (aim 325), skew 28.2 ps, clock slew 48.7 ps; SLVT 4.0%; drop 1.05% / 0.95%; outline, pins, abstract, 92 spare groups | run 046 |
| figures recorded | `runs/signoff.csv` written by run 046 with `--record`; against release 2.3 the setup and hold slack, power, cell area, wire length and synthesized cells moved (run 046 lists each with its cause) | runs 046, 047 |
| testbench verdicts independent of the core-to-APB clock ratio | nine runs pass at 1.0 ns in the sign-off command (run 046); at 1.0, 0.997, 1.1428, 0.9 and 0.8 ns in Verilator and at 1.0 ns in the four-state simulator | run 046, `make bench-ratio`, `make bench-sim` |
| core period | 1000 ps, goal `period_ns` at most 1.0 | the goals check, run 046 |
| the 875 MHz part on the same layout | setup +184.2 ps at `SS_eol`, hold +12.2 ps at `FF`, 9.24 mW outside the SRAMs, drop 0.93% VDD and 0.85% VSS, coverage 99.86% / 98.14% at 1.1428 ns | `make grade-875`, `make grade-875-drop`, run 048 |
| power outside the SRAMs on the 1 GHz traffic window | at most 17.620 mW: 10.446 mW | the goals check, run 046 |
| same function | the testbench's nine runs at 1.0 ns, the unit benches, the reference model, equivalence from the RTL to the synthesized and routed netlists; the four planted faults caught | run 046, `make equiv`, `make bench-sim` |
| coverage at 1 GHz | 99.86% of lines (1,432 of 1,434), 98.31% of branches (582 of 592), bars 90% | run 046 |
| mutants | 96.7% of 30, 90.0% of 20 in control (bars 85% and 70%); `make mutants-compare` against run 026 reports six mutants missing, all in the two changed files, whose lines moved: read one by one, five are caught at their new lines and one is now judged equivalent | run 046 |
| same outline, pins and abstract | die and macros from the frozen floorplan, every pin from release 1.2's final DEF, abstract LEF equal to release 1.2's (SHA-256 in `runs/release-1.2-abstract-lef.sha256`) | `make check-floorplan`, `make check-abstract-release`, run 046 |
| spare groups for metal-only ECOs | 92 groups of 18 cells, all whole, none in use, each where release 2.3 had it; every logic cell within 23.36 um of one (bound 25 um) | `make check-spares`, run 046 |
| clock net report: every clock net above the leaf level with its wire per layer | 262 nets (255 of `clk`, 7 of `pclk`), none with wire on M1 to M5 beyond vias and pin access | `make clock-report`, run 046 |
| sustained workload, spread queues | 1000 completions per kcycle (one a cycle) | bench `workload`, run 046 |
| worst uncontended latency, completion to fire request | 8 cycles (at most 10) | bench `latency`, run 046 |
| hand-off from one clean run | GDS, LEF (release 1.2's), Liberty at `SS_eol`, `TT` and `FF`, netlist, SPEF, SDCs, technology script and its output, with `MANIFEST` (68 files, commit ed0fa65, clean); `make check-handoff` passed, every model arc within 10 ps; 54 files equal to release 2.3's | run 046, ed0fa65 |
| the lock of each release | the files each sign-off locked, with their SHA-256; release 2.4 locked release 2.3's lock unchanged | `runs/release-locks.csv`, `make release-lock`, runs 034, 046 |

## Targets and results

Figures are from run 046, `make signoff` on a clean checkout of commit
ed0fa65 with the lock beside it (extracted parasitics, propagated clocks),
unless the row names another source. Run 046 wrote the main figures into
`runs/signoff.csv`, and run 047's record check compares them with that
file figure by figure. Power and drop are taken over the workload's
traffic window, from the bench's `workload_start_ns` to its
`workload_end_ns`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload` |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank` |
| completion to fire request | at most 10 cycles | 8 | bench `latency` |
| window sweep under full spread traffic | about 1,024 cycles per lane plus event stalls; no overrun at the shortest window (8,192 cycles) | 1,025 cycles with two lanes, 2,049 with one (worst of 24 alignments) | the vector-state unit bench, run 045 |
| core period | 1000 ps (the project's target; the locked limit is 1142.8 ps) | 1000 ps | run 046 |
| setup, both modes, SS_eol / TT / FF | slack at least 0 | +41.4 / +162.5 / +211.8 ps (func), +600.6 ps (shift, SS_eol) | run 046 |
| hold, both modes, FF / TT / SS_eol | slack at least 0 | +12.2 / +19.0 / +24.3 ps | run 046 |
| setup at 875 MHz, SS_eol / TT / FF | slack at least 0 | +184.2 / +305.3 / +354.6 ps | run 048 |
| clock gate enables at SS_eol | slack at least 0 | met (in the setup figure) | run 046 |
| setup at SS_eol, the flow's own extraction | slack at least 0 | +39.3 ps | `make finish` |
| clock insertion at SS_eol | at most 350 ps (target 325 ps) | 304.0 ps latest | `make clock-report` |
| clock skew at SS_eol | at most 80 ps | 28.2 ps | `make clock-report` |
| clock slew, every tree pin, both modes, three corners | at most 60 ps | 48.7 ps worst (SS_eol) | `make clock-report` |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report` |
| spare groups | about 1% of the cell area, a whole group within about 25 um of every logic cell | 92 groups, 1,656 cells, 198.5 um2 (1.4%); 23.36 um worst (Manhattan), none in use | `make check-spares` |
| die area | at most 47,800 um2 | 47,769 um2 (229.18 x 208.44 um), frozen since release 1.0 | run 046 |
| cells | at most 100,000 (planned 50,000) | synthesized: 78,987 in all (the sign-off command's `synth_cells`) and 78,087 without buffers and ties (its `logic_cells`, which its size check judges); placed: 96,361 with the tree, repair, hold and port buffers and 1,656 spare cells | run 046 |
| cell area | reported (release 2.3: 14,266.2 um2) | 14,251.8 um2 | run 046 |
| repair area | reported (release 2.3: 1,470.5 um2; half of release 2.2's, 980.4 um2, was release 2.3's target) | 1,439.3 um2 net, 12,218 cells | `make census`, run 045 |
| SLVT share | at most 25% | 4.0% | `make slvt-share` |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.4%, 1.10 | `make check-floorplan` |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan` |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid` |
| static IR drop on the traffic window | under 2% per rail | 1.05% VDD, 0.95% VSS at 1 GHz; 0.93% VDD, 0.85% VSS at 875 MHz (estimates: typical-only SRAM power) | runs 046, 048 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 046 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | run 046 |
| power outside the SRAMs, traffic window, TT | at most 17.620 mW | 10.446 mW at 1 GHz, 9.244 mW at 875 MHz (estimates) | runs 046, 048 |
| power in all, traffic window, TT | reported, not judged | 35.87 mW at 1 GHz, 25.42 mW of it in the SRAM views; 33.30 mW at 875 MHz (estimates) | runs 046, 048 |
| power of the repair cells, traffic window | reported, not judged | 1.494 mW (release 2.3: 1.527); the clock tree's buffers 3.464 mW (3.120) | `make power-breakdown`, runs 041, 045 |
| power with the heap's SRAM levels in use | reported, not judged | see run 028 (release 2.0's layout; not run on release 2.4's) | `make power-heap` |
| equivalence of the RTL with the synthesized and the routed netlist (scan enable at 0) | proved | proved | `make equiv`; the command's equiv and rtl checks, run 046 |
| scan shift through all 16 chains | every bit back | passed on the routed netlist | `make scan-sim` |
| reset from random starts, assertions on | every start passes | 16 of 16 reset-bench starts, 6 of 6 testbench reset runs | `make reset-sim-random` |
| own crossing, reset and register benches at 1.0, 0.997 and 1.1428 ns | every run passes at its period | 24 of 24 | `make bench-periods` |
| hand-off views against the layout | abstract, models within 10 ps, GDS; abstract equal to release 1.2's | passed (largest model gap 1.57 ps) | `make check-handoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90.0% (the draws' figures as in run 026) | run 046 |
| the fault that reverts release 1.2's RTL change | caught | caught by the bench's `error` run | run 046 |
| planted faults in what the `indirect` run checks: another band's profile entry, another profile's entry, two row words swapped | caught by `indirect` | caught at 1.0 ns | runs 029, 046 |
| line and branch coverage | 90% | 99.86%, 98.31% at 1.0 ns; 99.86%, 98.14% at 1.1428 ns | runs 046, 048 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the record check not applicable (`--record`) | `make signoff` on a clean checkout, run 046 |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 checks passed, nothing open | run 047, ed0fa65 |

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
(`flow/eco.mk`), releases 1.0 to 2.4 (`doc/release.rst`), the lock of
each release's sign-off (`runs/release-locks.csv`), the clock tree's
stage-by-stage measurement (`make clock-stages`) and the repair census of
every stage (`make census`, with power by its classes in `make
power-breakdown`).

Open:

- The repair area stays above the half of release 2.2's that release 2.3
  aimed at: release 2.4 has 1,439.3 um2 (73%; 12,218 cells against
  26,029). What limited release 2.3's (buffer trees of nets of many loads,
  the scan enable's tree with its three repairs and margins, resizing for
  setup at 1 GHz; run 039) was not measured again on this layout.
- Only the `indirect` run reads a profile entry of profiles 4 to 7, or of
  bands 1, 3, 4 or 6, after a close, so a wrong band or profile address
  into the profile table is caught by that run alone (run 029).
- Setup at `SS_eol` is +41.4 ps on the doorbell port budget (release
  2.1: +48.4 ps). Power outside the SRAMs rose from 10.051 to 10.446 mW
  with this layout's clock tree (657 buffers against 615, 3.464 mW
  against 3.120) and hold buffers (4,610 against 4,337), and the VDD drop
  from 0.92% to 1.05%; every limit holds (run 046).
- With one lane the sweep takes about 2,048 cycles under spread traffic
  that reaches the two vector banks of a read phase in the same cycles,
  twice the two-lane figure: the pair then shares one lane start in four
  cycles. It stays within a quarter of the shortest window (run 045).
  The figures are the vector-state unit bench's, from the close to the
  sweep's end; no top-level run measures them.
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
- The testbench's nine runs took 71 s together in run 046 (63 s in run
  042, 42 s in run 036, 49 s in run 031) against the 40 s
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
  release 2.0's layout (run 028), not on release 2.4's.
- `make mutants-compare` matches a mutant by its change text, line number
  included, so after the RTL change it reports six mutants of the two
  changed files as missing; they were read one by one (run 046).
- The release commit ed0fa65 still holds the watchdog test of the
  vector-state bench that names its old cycle limit, so `make test-python`
  fails there; commit 22866dd mends the test, and no layout or sign-off
  step runs it.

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
as its reason and run 020 as the measurement of each step; and release
2.4 lets a vector bank with one lane sweep in either read slot (commit
aaeff1e), with the unit bench's failing sweep test as its reason (run 045). Release 2.0
adds simulation-only checks of the SRAM read cycle (review finding R23),
with the synthesized netlist unchanged, and no stage. Release 1.1
changes no RTL, and neither do releases 2.1, 2.2 and 2.3.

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
netlist hash as release 2.4's and its GDS holds the same records apart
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
in `flow/eco.mk`, with `scripts/eco_patch.py` and
`flow/scripts/metal_eco.tcl`) stays in the tree for the next such change.
Release 2.4 is a new layout and needs no ECO of that kind; neither `make`,
`make signoff` nor CI runs the stage (CI runs only the patch finder's own
test on its cases). It runs at release 1.2's commit 275aa07, starting
from release 1.1's commit 39bb5f6.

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
