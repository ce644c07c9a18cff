# galibier-aim: adaptive interrupt moderation unit

`aim` decides when an 800 Gb/s RDMA NIC raises an interrupt. Completion
events are counted against their queue (2,048 queue contexts) and the
queue's interrupt vector (1,024 vector rows). A vector fires when its
pending count reaches its count threshold or its oldest event has waited
for its time threshold, and estimator lanes retune both thresholds from
each vector's event rate at every sampling window. The block is one flat
level on ASAP7 with twelve SRAM macros, closed at 875 MHz on a long-life
slow corner (`SS_eol`, SS at 0.63 V and 100 C with every cell delay scaled
by 1.05).

![routed layout with clock wires](doc/images/clock.png)

The picture is the routed design of commit 924214a (run 004) with the clock
wires above the leaf level, on M6 (blue) and M7 (red): the context banks
(left pair of macro columns) and vector banks (middle pair) face their
logic channels, the heap macros stand beside the vector banks, and the
monitor keep-out is the empty square at the northeast corner. The placed
design is in `doc/images/placed.png`.

## Targets and results

Figures are from the final layout of commit e1a78bb (`make finish`,
extracted parasitics, propagated clocks) unless the row names another run.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload`, aba3c5c |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank`, aba3c5c |
| completion to fire request | at most 10 cycles | 8 | bench `latency`, aba3c5c |
| setup at SS_eol, 1142.8 ps | slack at least 0 | +41.6 ps | final layout, e1a78bb |
| hold at FF and at SS_eol | slack at least 0 | +11.5 ps, +24.9 ps | final layout, e1a78bb |
| setup and hold, both modes, all corners | sign-off slack check | passed: setup +66.3 ps at SS_eol, hold +11.4 ps at FF | run 006, e1a78bb |
| clock insertion at SS_eol | at most 350 ps | 285.4 ps | `make clock-report`, e1a78bb |
| clock skew at SS_eol | at most 80 ps | 26.6 ps | `make clock-report`, e1a78bb |
| clock slew, every tree pin, three corners | at most 60 ps | 52.3 ps worst (SS_eol) | `make clock-report`, e1a78bb |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report`, e1a78bb |
| cells | at most 100,000 (planned 50,000) | 76,866 synthesized, 102,208 final with tree, repair and hold buffers | run 001, e1a78bb |
| SLVT share | at most 25% | 2.1% | `make slvt-share`, e1a78bb |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.0%, 1.10 | `make check-floorplan` |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan` |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid`, e1a78bb |
| static IR drop | under 2% per rail | 1.87% worst after the via arrays were narrowed (1.55% in run 006; estimate: typical-only SRAM power) | run 007, ad23916 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 007, ad23916 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | run 007, cb5e1d1 |
| power on the workload | not specified | 59.0 mW at TT, 41.7 mW of it in the SRAMs (estimate) | run 006, e1a78bb |
| router markers | none | 0 | final layout, e1a78bb |
| equivalence, synthesized and placed netlists | proved | proved | `make equiv` |
| scan shift through all 16 chains | every bit back | passed on the routed netlist | `make scan-sim` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | run 006, e1a78bb |
| line and branch coverage | 90% | 99.9%, 98.4% | run 006, e1a78bb |
| whole sign-off run | SIGNOFF PASS | FAIL: 25 checks pass; drc, electrical, record fail; sdc open; drc passes on the next layout (run 007) | run 006, e1a78bb |

The throughput and latency figures come from the testbench, which the
sign-off command runs in Verilator and `make bench-sim` runs in the
four-state simulator. Timing and drop figures rest on the SRAMs'
typical-only views, with a 10% timing derate, so they are estimates.

## Closed and open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`, R1 to
R17), the integration notes (`doc/integration.rst`), the reference model
(`model/`), the whole RTL at full size with its twelve macros, the
testbench (nine runs), the unit benches, the technology script for the aged
corner, the constraints of both modes, synthesis, and the flow through
placement, scan, clock tree, routing, GDS and the hand-off views.

Open, so the design is not signed off (`signoff/pending` lists each item
with its reason). Of run 006's failures, the DRC markers are gone on the
layout of commit ad23916 (drc, ir, routing, grid and macros checks passed)
and the scan enable's slew misses on that of commit cb5e1d1 (electrical
check passed), both in run 007, but no whole run has been made on the
latest layout yet.

- `record`: no run has been recorded in `runs/signoff.csv` yet.
- `sdc`: the scan ports in mode `func` have no budget in the
  specification's limits.
- The bench's runs take about 50 s together against the 40 s the sign-off
  command advises, because the backpressure run's stall past 1,023 ticks
  alone is about 560,000 cycles.

## RTL freeze

The RTL is frozen at commit a24fafb (`LANES` = 1) on the die outline of
229.23 x 208.44 um. A later RTL change needs a reason from a report, a
review or a failing test, recorded in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and script tests, the unit benches, the sign-off
command's `lock`, `design`, `bench` and `mutants` checks, the testbench and
the reset run in the four-state simulator, synthesis, the flow through
detailed placement with its placement gate, the floorplan and grid checks,
the scan shift on the placed netlist, the equivalence checks and the
sign-off command's early check on the placed DEF.

`make` builds the layout to GDS and the hand-off views in `build/views/`
(GDS, abstract LEF, Liberty at SS_eol, TT and FF, netlist, SPEF, SDC).
`make signoff` rebuilds everything from a clean checkout and runs the
project's own checks (floorplan, grid, clock report, SLVT share, scan
shift, reset run, equivalence) and then the whole sign-off command.

Required tools: the `signoff` command (the project's sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA,
Verilator, Python 3 with pytest, and the team's synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macros' behavioural models |
| `tests/` | unit benches, script tests and their cases |
| `model/` | reference model and its tests |
| `doc/` | specification, interface, review table |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `tech/` | technology script for the `SS_eol` corner and its check |
| `flow/` | flow configuration, floorplan script and flow hooks |
| `scripts/` | floorplan and scan check of the placed design |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the team's tools |
