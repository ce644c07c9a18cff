Release 1.0
===========

Release 1.0 of ``aim`` is commit 85fedd1. ``make signoff`` on a clean
checkout of that commit (run 011) rebuilt the technology files, synthesis,
the flow to GDS with its ECO stage, the hand-off views and the project's
own checks, and then ran the whole sign-off command, which ended::

   SIGNOFF PASS aim: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The block is signed off. Every figure below comes from that run unless it
names another.

Contents
--------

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
-------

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
------------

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
----------------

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
-------------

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
