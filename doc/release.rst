Releases
========

Release 1.1
-----------

Release 1.1 of ``aim`` is commit 39bb5f6. It adds spare groups for
metal-only ECOs to release 1.0 and changes nothing else of the design:
the RTL, the constraints, the interface and the function are the same.
``make signoff`` on a clean checkout of that commit (run 013) rebuilt the
technology files, synthesis, the flow to GDS with the spare groups and the
ECO stage, the hand-off views and the project's own checks, and then ran
the whole sign-off command, which ended::

   SIGNOFF PASS aim: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The record check passed against release 1.0's figures, so
``runs/signoff.csv`` stays as run 011 wrote it. ``signoff run --release``
on the same build (run 014) ended SIGNOFF PASS. The block is signed off.
Every figure below comes from run 013 unless it names another.

What changed
~~~~~~~~~~~~

- The flow inserts 92 spare groups after global placement
  (``flow/scripts/spares.tcl``, the group in ``flow/spare_group.txt``): two
  inverters, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an AOI22, an
  OAI22, an AO22 as the bypass mux, two BUFx4, a scan flop, a plain flop
  and a tie-low and a tie-high cell, all LVT, 1,656 cells and 198.5 um2
  (1.4% of the cell area). They stand on a staggered 36 um grid with more
  groups where the rows were still far from one; every input is on the
  group's tie-low net, the flops' clocks too, every output is open, and
  cells and tie nets are fixed and dont_touch. The design specification
  (Spare cells) gives the group and why, and the integration notes (Spare
  cells) how a metal-only ECO connects a spare.
- ``scripts/check_spares.py`` (``make check-spares``, in ``make signoff``
  on the final DEF and in CI on the placed one) fails when a group of
  ``doc/spare_groups.csv`` is missing, incomplete, moved, not fixed or
  wired otherwise, or a logic cell lies over 25 um (Manhattan) from a whole
  group. The worst is 23.6 um. Its thirteen cases in ``tests/`` each fail
  on their fault, a DEF with a group removed among them.
- Each SRAM's clock leaf buffer now hangs on a feed of the tree that
  carries no other SRAM. With the spares in, the four heap SRAMs had gone
  onto one 70 um feed whose far end missed the 60 ps clock slew limit at
  SS_eol (60.9 ps); the worst clock slew is now 50.6 ps.
- The floorplan check and the scan chain tracer leave the spare flops out
  of their scan counts and name how many they left out; the floorplan
  picture draws the spare groups.

Figures
~~~~~~~

================================= ============================ ============================
Figure                            Release 1.0 (run 011)        Release 1.1 (run 013)
================================= ============================ ============================
setup, func, SS_eol / TT / FF     +83.4 / +264.9 / +327.2 ps   +86.9 / +245.7 / +312.2 ps
hold, func, FF / TT / SS_eol      +11.7 / +20.3 / +29.1 ps     +11.8 / +20.9 / +31.1 ps
setup, shift, SS_eol              +627.9 ps                    +616.3 ps
worst clock slew, own report      54.3 ps                      50.6 ps
clock insertion, skew (SS_eol)    321.8 ps latest, 27.2 ps     328.5 ps latest, 25.4 ps
static drop, VSS / VDD            1.87% / 1.30% (estimates)    1.87% / 1.30% (estimates)
power on the workload (TT)        58.9 mW (estimate)           59.0 mW (estimate)
placed cells, utilization         105,812, 57.5%               106,931 (1,656 spare), 57.8%
synthesized cells, all / logic    76,956 / 75,969              76,956 / 75,969
spare groups, worst distance      none                         92, 23.6 um to a whole group
coverage, lines and branches      99.9%, 98.5%                 99.9%, 98.5%
mutants caught, all and control   100% of 30, 90.0% of 20      100% of 30, 90.0% of 20
================================= ============================ ============================

The run 013 record gives the full before-and-after table and why the
clock's insertion rose 6.7 ps (15 more leaf clusters around the fixed
groups).

What was run
~~~~~~~~~~~~

- The whole sign-off command, every check, in run 013, and again with
  ``--release`` in run 014 on the same build.
- The project's own checks in the same ``make signoff``: floorplan and
  keep-out, power grid, spare groups, clock report over both modes and
  three corners, SLVT share, scan shift through all 16 chains of the
  routed netlist, the reset runs from unknowns and from random starts,
  equivalence of the synthesized and placed netlists (with the spares),
  the hand-off checks and the manifest (68 files).
- CI (``make ci``) on a clean clone with an empty home.

What was not run
~~~~~~~~~~~~~~~~

- No metal-only ECO has been made with the spares, so the procedure in
  the integration notes is untried, and the frozen check had no start
  database to compare with.
- ``make formal`` was not run again; the RTL it proves is unchanged.
- Everything that release 1.0 lists below as not run stays not run: no
  LVS deck and no antenna rules in the kit, DRC on the command's draw of
  97 of 483 windows, typical-only SRAM views, one extraction for every
  corner, no glitch power and no flat timing with a chip.

Listed misses
~~~~~~~~~~~~~

Release 1.0's misses below all carry over, with these figures of run 013:
the testbench's nine runs took 52 s against the advised 40 s, and the VSS
drop is 1.87% against 2%. The spares add none that a check found, and
these weaker points, found by reasoning:

- A spare flop's clock is tied low, so it never takes its D input and
  holds whatever state it powered up in. It drives nothing, but a chip's
  test sees it as an uncontrolled flop, and an ECO that uses it needs a
  reset term on its D input or a first clock before its output counts.
- The spare check measures from cell centre to cell centre. A new wire
  runs from pin to pin around the cells on its way, so it can be a few
  micrometres longer than the figure.
- Each group is one row of 8 um, so the farthest of its cells is up to
  8 um from its nearest; the bound counts that (it is to the group's
  farthest cell).

Release 1.0
-----------

Release 1.0 of ``aim`` is commit 85fedd1. ``make signoff`` on a clean
checkout of that commit (run 011) rebuilt the technology files, synthesis,
the flow to GDS with its ECO stage, the hand-off views and the project's
own checks, and then ran the whole sign-off command, which ended::

   SIGNOFF PASS aim: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The block is signed off. Every figure below comes from that run unless it
names another.

Contents
~~~~~~~~

``make signoff`` keeps the hand-off views together in ``build/views/``,
with ``MANIFEST`` giving each file's SHA-256, the commit and the run.

============================ ================================================================
View                         Use
============================ ================================================================
``aim.gds``                  final layout, SRAMs as their abstracts
``aim.lef``                  abstract, keep-out open below M8
``aim_SS_eol.lib``           timing model for setup at the aged slow corner
``aim_FF.lib``               timing model for hold at the fast corner
``aim_TT.lib``               timing model at the typical corner
``aim.v``                    routed netlist with the scan chains
``aim.spef``                 parasitics of the routed layout, for every corner
``func.sdc``, ``shift.sdc``  constraints as kept, with ``aim_MODE_CORNER.sdc`` resolved
``tech/``                    technology script and the aged Liberty it wrote
============================ ================================================================

The integration notes give the outline, pins, keep-out, power feed,
clocks, resets, port budgets in both modes and the hold margin a chip
should keep. The MANIFEST of run 011 lists 68 files.

Figures
~~~~~~~

================================= ============================================
Figure                            Run 011
================================= ============================================
setup, func, SS_eol / TT / FF     +83.4 / +264.9 / +327.2 ps
hold, func, FF / TT / SS_eol      +11.7 / +20.3 / +29.1 ps
setup, shift, SS_eol              +627.9 ps
worst clock slew, own report      54.3 ps (an SRAM leaf buffer, SS_eol)
clock insertion, skew (SS_eol)    321.8 ps latest, 27.2 ps
static drop, VSS / VDD            1.87% / 1.30% (estimates)
power on the workload (TT)        58.9 mW (estimate)
sustained completions             1000 per kcycle, spread queues
completion to fire, uncontended   8 cycles at most
die, placed cells                 229.18 x 208.44 um, 105,812
coverage, lines and branches      99.9%, 98.5%
mutants caught, all and control   100% of 30, 90.0% of 20
================================= ============================================

What was run
~~~~~~~~~~~~

- The whole sign-off command, every check, in run 011 (``--record``, so
  ``runs/signoff.csv`` holds its figures), and again with ``--release`` in
  run 012 on the same build, which ended SIGNOFF PASS with 28 checks
  passed, the record check among them.
- The project's own checks in the same ``make signoff``: floorplan and
  keep-out, power grid, clock report over both modes and three corners
  with the clock wires per layer, SLVT share, scan shift through all 16
  chains of the routed netlist, the reset bench from unknowns on the RTL
  and the synthesized netlist and from 16 random starts on the RTL, the
  testbench's two reset runs from three random starts, equivalence of the
  synthesized and placed netlists, the hand-off checks and the manifest.
- ``make formal`` at commit 0921d58: the proof that the heap with bit 4 of
  its insert queue's read pointer inverted at the register's output equals
  the design from reset (k-induction at depth 2, 1,018 s), and the
  counterexample for the same register holding its value (43 s).
- CI (``make ci``) on a clean clone with an empty home.

What was not run
~~~~~~~~~~~~~~~~

- The kit has no LVS deck: the sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no device. It has no antenna
  rules, so the antenna check had nothing to judge.
- The DRC deck ran on 97 of the die's 483 windows of 10 um, as the command
  draws them, and in two more draws of 97 windows (seeds 2 and 3) on the
  same GDS, which may overlap. Markers in the 16 rules that stock blocks break
  too are not judged.
- The SRAMs are black boxes in the GDS and have typical views only, so
  their timing carries a 10% derate and their power is the typical
  figure. Timing on SRAM paths, power and static drop are estimates.
- The layout has one extraction, read at every corner.
- Glitch power is left out, because the activity comes from a run without
  cell delays.
- No flat timing with a chip was run; the integration notes give the
  margin to keep.

Listed misses
~~~~~~~~~~~~~

- Two mutants of the control draw survive the sign-off command, which
  counts 90.0% against its bar of 70%. Bit 4 of the heap queue's read
  pointer inverted at the register's output is proved equal to the design
  from reset by ``make formal`` (k-induction at depth 2 in z3), which also
  finds a counterexample when the register holds its own value instead.
  The insert request turn held at bank 0 moves which bank's fires leave
  first within a burst and changes the ``OWED`` count, both of which the
  interface leaves free, so no test can catch it (review finding R18).
- The testbench's nine runs take 46 s together, against the 40 s that the
  sign-off command advises, because the ``backpressure`` run's stall past
  1,023 ticks alone takes about 560,000 cycles.
- The timing models' clock-to-output arcs of the fire outputs differ from
  the block's own timing by up to 8 ps at ``SS_eol``, and two input hold
  arcs (``db_data[31]``, ``penable``) are 7.5 and 5.6 ps more pessimistic,
  inside the 10 ps that ``make check-handoff`` allows.
- A probe of the SS_eol model in OpenSTA with an ideal clock read setup
  and hold slacks that differ from the model's own arcs, as if the model's
  clock-tree arcs were added to its check arcs. Only one port was probed.
  A chip timed with the models should compare one port against flat timing
  with the resolved SDCs.
- The static drop on VSS is 1.87% against 2%, on typical-only SRAM power,
  at the two 64x28 SRAMs of heap level 7. Their stacks already carry the
  most cuts that the M7 width rule allows, so no ECO was made for it.
- The reset bench from random starts reads 4 of the 2,048 queue contexts
  and 4 of the 1,024 vector rows after the clearing sweep, and the
  testbench's reset runs start from three random states. A register that
  reset leaves undefined is found only when its random start value is
  wrong.
- The final DEF keeps the keep-out's placement blockage but not its M1 to
  M7 routing blockages. The layout holds no wire there, which is checked
  before the abstract is opened.
