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

![placed layout](doc/images/placed.png)

The picture is the placed design of commit 7de98f1 (run 002): the context
banks (left pair of columns) and vector banks (middle pair) face their
logic channels, the heap macros stand beside the vector banks, and the
monitor keep-out is the empty square at the northeast corner.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| sustained completions, spread queues | at least 1000 per kcycle | 1000 | bench `workload`, 634ba4b |
| completions, one context bank | at least 500 per kcycle | 956 | bench `one_bank`, 634ba4b |
| completion to fire request | at most 10 cycles | 8 | bench `latency`, 634ba4b |
| setup at SS_eol, 1142.8 ps | slack at least 0 | -15.6 ps after placement, ideal clocks | run 002, 7de98f1 |
| hold at FF | slack at least 0 | +2.1 ps after placement, ideal clocks | run 002, 7de98f1 |
| cells | at most 100,000 (planned 50,000) | 76,866 synthesized, LANES 1 | run 001, 6edf87d |
| SLVT share | at most 25% | 2.8% after placement | run 002, 7de98f1 |
| starting utilization, aspect | 52%, 1:1 to 1.2:1 | 52.0%, 1.10 | run 002, 7de98f1 |
| keep-out, pin sides, macros, 16 chains | as planned | all held | `make check-floorplan`, 7de98f1 |
| equivalence, synthesized and placed netlists | proved | proved | `make equiv`, 7de98f1 |
| clock skew, insertion, clock slew | 80 ps, 350 ps, 60 ps | not built yet | |
| static IR drop | under 2% per rail | not run | |
| power grid: M1 and M2 rails, M8 and M9 straps | every strap across the core, supplies connected | held, 16 straps per net on M8 | `make check-grid`, cbe7b33 |
| signals on M1 to M7 | no signal above M7 | held in the flow settings; not routed yet | `make check-floorplan` |

The throughput and latency figures come from the testbench, which the
sign-off command runs in Verilator and `make bench-sim` runs in the
four-state simulator. Timing after placement rests on estimated wires and
ideal clocks, and on the SRAMs' typical-only views with a 10% derate, so
those figures are estimates.

## Closed and open

Closed at this point: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`, R1 to
R17), the reference model (`model/`), the whole RTL at full size with its
twelve macros, the testbench (nine runs, all passing), the unit benches,
the technology script for the aged corner, the constraints of both modes,
synthesis, and the flow through detailed placement with scan and the power
grid, within 16 ps of the period at SS_eol.

Open:

- Clock tree, routing, GDS and the whole sign-off run have not been done,
  so the design is not signed off. Of the sign-off command's checks, only
  `lock`, `design`, `bench` and the early checks on the placed DEF have
  been run.
- The fire port's ready still reaches the fire queue's count in one cycle
  (-15.6 ps after placement).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and script tests, the unit benches, the sign-off
command's `lock`, `design` and `bench` checks, the testbench in the
four-state simulator, synthesis, the flow through detailed placement with
its placement gate, the floorplan and grid checks, the equivalence checks and the
sign-off command's early check on the placed DEF. Other targets:
`make tech`, `make synth`, `make floorplan`, `make place`, `make unit`,
`make bench-sim`, `make equiv`, `make check-grid`, `make function-mutants`.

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
