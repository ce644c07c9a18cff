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

The picture is the routed design of commit b3e10f7 (run 008) with the clock
wires above the leaf level, on M6 (blue) and M7 (red): the context banks
(left pair of macro columns) and vector banks (middle pair) face their
logic channels, the heap macros stand beside the vector banks, and the
monitor keep-out is the empty square at the northeast corner. The placed
design is in `doc/images/placed.png`.

## Targets and results

Figures are from run 008, the whole sign-off run on the final layout of
commit b3e10f7 (extracted parasitics, propagated clocks), unless the row
names another source. `runs/signoff.csv` holds its main figures. Run 009,
`make signoff` on a clean checkout of commit 9c158b8, rebuilt the same
final DEF and routed netlist byte for byte, and a GDS whose records differ
only in their dates, so every layout figure repeated.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload`, run 008, b3e10f7 |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank`, run 008, b3e10f7 |
| completion to fire request | at most 10 cycles | 8 | bench `latency`, run 008, b3e10f7 |
| setup, both modes, SS_eol / TT / FF | slack at least 0 | +59.0 / +249.7 / +325.3 ps (func) | run 008, b3e10f7 |
| hold, both modes, FF / TT / SS_eol | slack at least 0 | +12.2 / +19.8 / +28.0 ps | run 008, b3e10f7 |
| setup at SS_eol, the flow's own extraction | slack at least 0 | +43.3 ps | `make finish`, b3e10f7 |
| clock insertion at SS_eol | at most 350 ps | 319.1 ps latest, 287.8 ps mean | `make clock-report`, run 008, b3e10f7 |
| clock skew at SS_eol | at most 80 ps | 25.8 ps (24.4 ps in run 008) | `make clock-report`, b3e10f7 |
| clock slew, every tree pin, both modes, three corners | at most 60 ps | 57.9 ps worst (pclk root, SS_eol) | `make clock-report`, run 009, 9c158b8 |
| clock nets above the leaf level | M6 and M7 only | none on M1 to M5 beyond pin access | `make clock-report`, b3e10f7 |
| cells | at most 100,000 (planned 50,000) | 75,969 synthesized (buffers and ties aside), 104,433 placed with tree, repair, hold buffers, taps and fill | run 008, b3e10f7 |
| SLVT share | at most 25% | 2.6% | `make slvt-share`, b3e10f7 |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.0%, 1.10 | `make check-floorplan`, b3e10f7 |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan`, b3e10f7 |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core | held | `make check-grid`, run 008, b3e10f7 |
| static IR drop | under 2% per rail | 1.87% VSS, 1.30% VDD (estimate: typical-only SRAM power) | run 008, b3e10f7 |
| DRC (the flow's deck) and router markers | none beyond a stock block's | none | run 008, b3e10f7 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 78.0 ps at SS_eol | run 008, b3e10f7 |
| power on the workload | not specified | 59.0 mW at TT, 41.7 mW of it in the SRAMs (estimate) | run 008, b3e10f7 |
| equivalence, synthesized and placed netlists | proved | proved | `make equiv`, b3e10f7 |
| equivalence, RTL to synthesized and synthesized to routed netlist (scan enable at 0) | proved | proved | run 008, b3e10f7 |
| scan shift through all 16 chains | every bit back | passed on the routed netlist | `make scan-sim`, b3e10f7 |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 90.0% (two survivors listed below) | run 009, 9c158b8 |
| line and branch coverage | 90% | 99.9%, 98.4% | run 008, b3e10f7 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, record included; sdc open | `make signoff` on a clean checkout, run 009, 9c158b8 |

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
with its reason):

- `sdc`: the scan ports in mode `func` have no budget in the
  specification's limits.
- Two mutants of the control draw survive. The heap's turn increment
  held at 0 gives one bank's insert requests fixed priority; a refused
  insert waits in the owed-insert map and still fires on time, and the
  specification leaves the order among banks free, so no test can name
  the right order. Bit 4 of the heap queue's read pointer inverted at the
  flop's output is, by reasoning, read correctly in every issue slot from
  reset on, and the sign-off command's proof did not decide it. Run 008's
  other two survivors (bank 2's owed-map search, the fire unit's grant
  pointer) are caught by checks added to the `backpressure` and `latency`
  runs.
- From a random start (`+verilator+rand+reset+2`, seeds 5, 6 and 8) the
  RTL's assertion in the context FIFO fires before reset has acted. The
  assertion is gated by the internal reset, which is itself random until
  the reset input has reached it. The sign-off command runs the RTL from
  zeros and the netlists carry no assertions, so no check fails.
- The bench's runs take about 50 s together against the 40 s the sign-off
  command advises, because the backpressure run's stall past 1,023 ticks
  alone is about 560,000 cycles.
- The hand-off SPEF is the one extraction of the routed layout, used at
  every corner.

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
(GDS, abstract LEF, Liberty at SS_eol, TT and FF, netlist, SPEF, and the
SDCs as kept and resolved for each mode and corner).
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
