Releases
========

Release 2.4
-----------

Release 2.4 of ``aim`` is commit ed0fa65. It is a new layout of the same
block after one RTL change, for the 1 GHz grade and the 875 MHz part on
the same final database. With one estimator lane, a vector bank now
sweeps in any idle read slot that the other bank of its read phase leaves
free, so that spread traffic cannot hold a window sweep off (review
finding G16). The vector-state unit bench's new test (one event
every fourth cycle into each bank, all 24 alignments, a close, a bound on
the sweep's end) failed on 22 alignments before the change; after it the
longest sweep is 2,049 cycles with one lane and 1,025 with two (run 045).
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
that commit with the specification's lock beside it and an empty build
folder (run 046) rebuilt the layout whose hashes were committed before
the run, and ended::

   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/aim.toml --release`` on the same build, with its own
output folder (run 047), passed with nothing open, the lock and the record
check (23 of 23 against run 046) among its 30 passes. ``make grade-875``
and ``make grade-875-drop`` on the same build (run 048) timed the 875 MHz
part at 1.1428 ns (setup +184.2 ps at ``SS_eol``), measured its power
(9.244 mW outside the SRAMs), its coverage (99.86% of lines, 98.14% of
branches) and its drop (0.93% on VDD, 0.85% on VSS).

Release 2.3 (commit b95f7d5) is the previous signed-off release. The
release commit differs from release 2.3's in the vector bank and vector
state RTL, the vector-state unit bench, the layout's hash files and the
release that the layout check names, the specification, interface and
review table, and run records. No file of the constraints, the layout
steps or the testbench changed; the lock is release 2.3's.

What changed since release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/aim_vstate_bank.sv``: each read cycle is the home slot of one bank
  of its pair, which sweeps there first; the other bank sweeps in it when
  the home bank makes no sweep claim, the claim made from the home bank's
  own state. The sweep state's clock gate opens in every idle read slot
  while a sweep is pending. Two lanes are unchanged.
- ``rtl/aim_vstate.sv``: each bank's claim wired to the other bank of its
  read phase; a simulation check that each lane is offered at most one
  sweep row a cycle.
- ``tests/unit/aim_vstate_tb.sv``: the sweep test under spread traffic, and
  a cycle limit of 140,000; ``tests/test_vstate_watchdog.py`` reads the
  limit from the bench.
- The specification's lane and Sweep time sections and the interface's
  rates table give the sweep's length under spread traffic.
- ``make check-layout-release`` checks release 2.4's hash files and names
  release 2.4; release 2.0's, 2.2's and 2.3's stay.

Figures
~~~~~~~

Release 2.3's figures are runs 042 and 044; release 2.4's are runs 046 and
048, and the census and power by class run 045 (run 045's layout is run
046's, by their hash files). Power and drop are taken over the workload's
traffic window and rest on the SRAMs' typical views (estimates).

======================================= ======================== ======================== ========================
Figure                                  Release 2.3, 1 GHz       Release 2.4, 1 GHz       Release 2.4, 875 MHz
                                        (run 042)                (run 046)                (run 048)
======================================= ======================== ======================== ========================
sign-off                                SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed  timing, power, coverage
                                        (record: --record)       (record: --record)       and drop checks
release bars                            passed (run 043)         passed (run 047)         (the same layout)
longest sweep under spread traffic,     not ended while the      2,049 / 1,025 cycles     the same RTL
one / two lanes (unit bench)            traffic ran / 1,025      (run 045)
synthesized cells                       78,929                   78,987                   the same layout
repair cells, area (census, net)        14,279, 1,470.5 um2      12,218, 1,439.3 um2      the same layout
cell area, placed cells                 14,266 um2, 98,771       14,252 um2, 96,361       the same layout
hold buffers, SLVT share                4,337, 4.8%              4,610, 4.0%              the same layout
wire length                             620,133 um               653,554 um               the same layout
clock insertion, latest (SS_eol)        319.3 ps                 304.0 ps                 the same tree
earliest, skew (SS_eol)                 271.5, 47.9 ps           275.7, 28.2 ps           the same tree
worst clock slew                        54.8 ps                  48.7 ps                  the same tree
setup, func, SS_eol / TT / FF           +32.8 / +159.1 / +209.8  +41.4 / +162.5 / +211.8  +184.2 / +305.3 / +354.6
                                        ps                       ps
setup, shift, SS_eol                    +431.2 ps                +600.6 ps                +743.4 ps
hold, FF / TT / SS_eol                  +11.6 / +19.2 / +29.9 ps +12.2 / +19.0 / +24.3 ps +12.2 / +19.0 / +24.3 ps
power outside the SRAMs                 10.051 mW                10.446 mW                9.244 mW
power of the repair cells               1.527 mW                 1.494 mW                 not run
power in all, in the SRAM views         35.404, 25.353 mW        35.866, 25.421 mW        33.304, 24.060 mW
static drop, VDD / VSS                  0.92% / 0.93%            1.05% / 0.95%            0.93% / 0.85%
coverage, lines / branches              99.86% / 98.31%          99.86% / 98.31%          99.86% / 98.14%
mutants caught, all / control           96.7% of 30, 90.0% of 20 96.7% of 30, 90.0% of 20 not run
planted faults caught                   4 of 4                   4 of 4                   not run
the nine runs in the bench check        63 s                     71 s                     not run
======================================= ======================== ======================== ========================

What was run
~~~~~~~~~~~~

- The vector-state unit bench with its new test, one and two lanes, on
  release 2.3's RTL and on the changed RTL (run 045).
- ``make finish THREADS=8`` from an empty build folder, the own checks,
  ``make census``, ``make power-breakdown`` and a partial run of the
  sign-off command on that build, whose hash files the release commit
  holds (run 045); on another build folder the model and script tests,
  the unit benches, the command's lock, design, bench and mutants
  checks, the testbench in the four-state simulator, the reset runs and
  the benches at three periods.
- The whole sign-off command, every check, with the lock beside the
  checkout and ``--record`` in run 046, and with ``--release`` in run 047
  on the same build.
- In the same ``make signoff``: the layout check against release 2.4's
  hashes and the project's own checks (floorplan, grid, spare groups,
  clock report, SLVT share, scan shift through all 16 chains, the reset
  runs from random starts, equivalence, the hand-off checks with release
  1.2's abstract hash and all three models within 10 ps, and the manifest).
- Release 2.3's views rebuilt on this machine from a clean checkout of
  b95f7d5 (its layout check passed), to compare the manifests.
- ``make mutants-compare`` on run 046's table against run 026's.
- On run 046's build: ``make grade-875`` and ``make grade-875-drop`` (run
  048).
- ``make release-lock RELEASE=2.4`` wrote release 2.4's lock, equal to
  the lock that run 046 compared.
- CI (``.ci/run``, ``make ci``) on a clean clone of 33cebb2 (the release
  commit's sources with the mended watchdog test, the record of run 046's
  figures and the pictures) with an empty home: 16 passed, 0 failed, in
  30 minutes.

What was not run
~~~~~~~~~~~~~~~~

- A sweep-time measurement at the top level: the figures are the
  vector-state unit bench's, from the close to the end of the sweep.
- Power at any corner but TT, glitch power, and SRAM views other than the
  typical one.
- ``make formal`` (the heap's logic is release 1.3's) and ``make
  power-heap`` on the new layout.
- The census's tree tracing against release 2.3's census, whose build is
  not on this machine: the census of this layout was read on its own.
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 2.3's misses carry over, except its skew and insertion, which
fell, and its setup margin, which rose; and these moved or are new:

- With one lane the sweep takes about 2,048 cycles where the two vector
  banks of a read phase meet their events in the same cycles, twice the
  two-lane figure; it stays within a quarter of the shortest window.
- The repair area is 73% of release 2.2's (1,439.3 um2), over the half
  that release 2.3 aimed at; the causes were measured on release 2.3's
  layout only (run 039).
- Power outside the SRAMs rose 0.395 mW with this layout's clock tree
  (657 buffers against 615) and hold buffers (4,610 against 4,337); the
  VDD drop rose from 0.92% to 1.05%. Why the tree came out larger was not
  traced.
- Setup in shift mode rose from +431.2 to +600.6 ps on ``rst_n`` into the
  reset synchronizer; not traced.
- The nine bench runs took 71 s in run 046 against 63 s in run 042, with
  the testbench unchanged; not traced.
- ``make mutants-compare`` reports MUTANTS WORSE after an RTL change that
  moves lines, since it matches mutants by their text with the line
  number; the six it named were read one by one (run 046). Mutant 29
  (``sweep_ready`` stuck at 1 in the operation gate's enable), caught in
  run 026, is now judged equivalent by the sign-off command.
- The release commit ed0fa65 holds the watchdog test that names the
  bench's old cycle limit and fails in ``make test-python``; commit
  22866dd mends it, and no layout or sign-off step runs it.

Release 2.4's lock is release 2.3's, file for file
(``runs/release-locks.csv``).

Release 2.3
-----------

Release 2.3 of ``aim`` is commit b95f7d5. It is a new base layout of the
same block, for the 1 GHz grade and the 875 MHz part on the same final
database, with less repair: 14,266.2 um2 of standard cells against release
2.2's 14,807.2 (96.3%; the target was at most 97%) and 14,279 repair cells
of 1,470.5 um2 against 26,029 of 1,960.8 (75%; the target of at most half
is missed, review finding G10). Three well-founded layouts missed the
repair target (run 039); the best of them that holds everything else is
released because its cell area is 3.7% under release 2.2's, over the 2%
that such a release asks. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit with the
specification's lock beside it and an empty build folder (run 042) rebuilt
the layout whose hashes were committed before the run, and ended::

   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/aim.toml --release`` on the same build, with its own
output folder (run 043), passed with
nothing open, the lock and the record check (23 of 23 against run 042)
among its 30 passes. ``make grade-875`` and ``make
grade-875-drop`` on the same build (run 044) timed the 875 MHz part at 1.1428 ns (setup +175.6 ps at ``SS_eol``),
measured its power (8.903 mW outside the SRAMs), its coverage (99.86% of
lines, 98.14% of branches) and its drop (0.81% on VDD, 0.83% on VSS).

Release 2.2 (commit 045c1ad) is the previous signed-off release. The
release commit differs from release 2.2's in the flow's placement, repair
and view steps, the layout's hash files, scripts, make targets, tests,
documents and run records. No file of the RTL, the constraints or the
testbench changed; the lock is release 2.2's.

What changed since release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The scan enable's first repair (``flow/scripts/scan_stitch.tcl``,
  ``flow/scripts/scan_enable.tcl``) reads the dont_use list and repairs
  the enable's tree alone, every other net held by dont_touch; it had
  resized 5,778 cells at a rough placement, 3,123 of them to barred sizes,
  171 of which reached release 2.2's final netlist. The enable keeps its
  three repairs and their margins.
- Timing-driven placement keeps none of its trial repairs
  (``GPL_KEEP_OVERFLOW = 0``); release 2.2 kept 23,134 buffers and
  inverters from a placement at an overflow of 0.3.
- Before the placement's repair, the port buffers of placement are moved
  to their pins (``flow/scripts/port_buffers.tcl``) and drivers are sized
  up from the sources on, a net buffered only where no size of its driver
  cures it (``flow/scripts/size_drivers.tcl``, 15% under the data slew
  limit).
- Placement density 0.70 for 0.55.
- Setup repair after the tree with ``-skip_buffering``.
- The hand-off timing models are written with the layout tool timing a
  signal on two inputs of one gate input by input
  (``tools/views_timer.tcl``), as OpenSTA does; its default made the
  model of ``db_data[7]`` 14.6 ps pessimistic in hold (run 041).
- ``make census`` (``scripts/census.py``, ``scripts/census_dump.tcl``)
  classes every instance of every stage's database; ``make
  power-breakdown`` adds the power of each of its classes.
- ``make check-layout-release`` checks release 2.3's hash files and names
  release 2.3; release 2.0's and 2.2's stay.

Figures
~~~~~~~

Release 2.2's figures are runs 036 and 038; release 2.3's are runs 042 and
044, and the census and power by class runs 039 and 041 (run 041's layout
is run 042's, by their hash files). Power and drop are taken over the
workload's traffic window and rest on the SRAMs' typical views (estimates).

======================================= ======================== ======================== ========================
Figure                                  Release 2.2, 1 GHz       Release 2.3, 1 GHz       Release 2.3, 875 MHz
                                        (run 036)                (run 042)                (run 044)
======================================= ======================== ======================== ========================
sign-off                                SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed  timing, power, coverage
                                        (record: --record)       (record: --record)       and drop checks
release bars                            passed (run 037)         passed (run 043)         (the same layout)
repair cells, area (census, net)        26,029, 1,960.8 um2      14,279, 1,470.5 um2      the same layout
cell area, placed cells                 14,807 um2, 108,357      14,266 um2, 98,771       the same layout
hold buffers, SLVT share                4,788, 4.1%              4,337, 4.8%              the same layout
wire length                             727,993 um               620,133 um               the same layout
clock insertion, latest (SS_eol)        309.8 ps                 319.3 ps                 the same tree
earliest, skew (SS_eol)                 273.7, 36.1 ps           271.5, 47.9 ps           the same tree
worst clock slew                        49.1 ps                  54.8 ps                  the same tree
setup, func, SS_eol / TT / FF           +29.9 / +153.2 / +204.8  +32.8 / +159.1 / +209.8  +175.6 / +301.9 / +352.6
                                        ps                       ps                       ps
setup, shift, SS_eol                    +426.1 ps                +431.2 ps                +574.0 ps
hold, FF / TT / SS_eol                  +10.1 / +19.6 / +30.1 ps +11.6 / +19.2 / +29.9 ps +11.6 / +19.2 / +29.9 ps
power outside the SRAMs                 10.472 mW                10.051 mW                8.903 mW
power of the repair cells               2.268 mW                 1.527 mW                 not run
power in all, in the SRAM views         35.723, 25.252 mW        35.404, 25.353 mW        32.898, 23.995 mW
static drop, VDD / VSS                  0.87% / 0.96%            0.92% / 0.93%            0.81% / 0.83%
coverage, lines / branches              99.86% / 98.31%          99.86% / 98.31%          99.86% / 98.14%
mutants caught, all / control           96.7% of 30, 90.0% of 20 96.7% of 30, 90.0% of 20 not run
planted faults caught                   4 of 4                   4 of 4                   not run
the nine runs in the bench check        42 s                     63 s                     not run
======================================= ======================== ======================== ========================

What was run
~~~~~~~~~~~~

- The census of release 2.2's build, its steps' logs, trials on one
  placement, the power by class, and fifteen layouts, each judged by the
  census and the flow's figures, C2 also by partial runs of the sign-off
  command (run 039).
- ``make signoff`` of the first candidate (bba8162), which stopped at the
  hand-off models check (run 040); the layout with the port buffers at
  their pins, its views, census, power by class, scan shift and a partial
  run of the sign-off command (run 041); its build wrote the hash files.
- The whole sign-off command, every check, with the lock beside the
  checkout and ``--record`` in run 042, and with ``--release`` in run 043
  on the same build.
- In the same ``make signoff``: the layout check against release 2.3's
  hashes and the project's own checks (floorplan, grid, spare groups,
  clock report, SLVT share, scan shift through all 16 chains, the reset
  runs from random starts, equivalence, the hand-off checks with release
  1.2's abstract hash and all three models within 10 ps, and the manifest).
- ``make mutants-compare`` on run 042's table against run 026's.
- On run 042's build: ``make grade-875`` and ``make grade-875-drop`` (run
  044).
- ``make release-lock RELEASE=2.3`` wrote release 2.3's lock, equal to
  the lock that run 042 compared.
- CI (``.ci/run``, ``make ci``) on a clean clone of b22edc5 (the release
  commit's sources and flow, with the records of runs 039 to 042 and the
  documents before this text) with an empty home: 16 passed, 0 failed, in
  24 minutes.

What was not run
~~~~~~~~~~~~~~~~

- Power at any corner but TT, glitch power, and SRAM views other than the
  typical one.
- ``make formal`` (the heap's logic is release 1.3's) and ``make
  power-heap`` on the new layout.
- The ideas listed in run 039 as not laid out (synthesis that sizes or
  buffers, clock gating of wide registers, a lower hold margin, the later
  scan-enable repairs narrowed to the enable).
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 2.2's misses carry over, but for its setup margin and skew, which
moved as below:

- The repair area is 75% of release 2.2's, not the half that was asked:
  buffer trees of nets of many loads (537.3 um2), the scan enable's tree
  and the port nets (201.6 um2), and resizing for setup at 1 GHz (265.9
  um2 of growth) hold it up.
- Skew rose from 36.1 to 47.9 ps and insertion from 309.8 to 319.3 ps
  (aim 325 ps), with the ``clk`` pin's buffer back under the ECO stage's
  rule; the worst clock slew is 54.8 ps (limit 60). Setup at ``SS_eol``
  is +32.8 ps, on the doorbell port budget as before.
- The SLVT share rose from 4.1% to 4.8% and the VDD drop from 0.87% to
  0.92%; neither was traced.
- The nine bench runs took 63 s in run 042 against 42 s in run 036, with
  the RTL and testbench unchanged; not traced.
- Three mutants survive: the reset term of heap level 8's SRAM gate stuck
  at 0, the insert request turn's increment, and bit 4 of the heap queue's
  read pointer inverted at the register's output. The sign-off bars of 85%
  and 70% are met.
- The SRAMs have typical-only views and the layout one extraction, so
  every power, drop and SRAM timing figure is an estimate; power is at TT
  only.
- ``make formal`` was not rerun, nor ``make power-heap``.
- The SRAM read checks are assertions, which the sign-off command's bench
  build does not enable.
- Only the ``indirect`` run reads a profile entry of profiles 4 to 7, or of
  bands 1, 3, 4 or 6, after a close, so only it catches a wrong band or
  profile address into the profile table.
- The bench's premise check takes the start of the next close partly from
  the window rule, so a close that the design makes early shows as a field
  mismatch, not as a broken premise.
- ``scripts/gds_compare.py`` ignores bytes after the stream's end record
  and checks the order of records only from the stream's start;
  ``scripts/compare_mutants.py`` matches mutants by draw and change text,
  so a mutant whose text changed counts as missing.
- ``scripts/clock_stages.tcl`` labels the first cell as the root unless
  its name is ``clkbuf_port_*``.
- The census takes a cell for inserted by its name's prefix and stops on
  any name it does not know; it measures a port's tree from its first
  load, not from the pin.
- The flow's own timing takes a signal on two inputs of one gate as
  switching them together, which sign-off does not; the hold margins given
  are the sign-off command's.
- The lock's pending list at release 1.3's and 2.0's sign-offs is not on
  record; ``runs/release-locks.csv`` gives the row that the lock holds
  today.

Release 2.3's lock is release 2.2's, file for file
(``runs/release-locks.csv``).

Release 2.2
-----------

Release 2.2 of ``aim`` is commit 045c1ad. It is a new base layout of the
same block, for the 1 GHz grade and the 875 MHz part on the same final
database, whose clock tree leaves room under the insertion limit: 309.8 ps
at ``SS_eol`` on the own clock report, against the limit of 350 ps, the
project's target of 325 ps and release 2.1's 347.1 ps (review finding G9).
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
that commit with the specification's lock beside it and an empty build
folder (run 036) rebuilt the layout whose hashes were committed before the
run, and ended::

   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a run that writes the record.
``signoff run signoff/aim.toml --release`` on the same build, with its own
output folder (run 037), passed with
nothing open, the lock and the record check (23 of 23 against run 036)
among its 30 passes. ``make grade-875`` and ``make
grade-875-drop`` on the same build (run 038) timed the
875 MHz part at 1.1428 ns (setup +172.7 ps at ``SS_eol``), measured its
power (9.274 mW outside the SRAMs), its coverage (99.86% of lines, 98.14%
of branches) and its drop (0.77% on VDD, 0.86% on VSS).

Release 2.1 (commit 17cda93) is the previous signed-off release. The
release commit differs from release 2.1's in the flow's tree options and
ECO stage, the layout's hash files, a script, make targets, tests,
documents and run records. No file of the RTL, the constraints or the
testbench changed; the lock is release 2.1's.

What changed since release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree (``flow/config.mk``): the builder takes BUFx12, BUFx16f
  and BUFx24 (SLVT) for its levels and a BUFx12 for the root, where
  release 2.1 had BUFx12 alone. The tree's other options, its skew bound
  of 50 ps and the slew it aims at are unchanged.
- The ECO stage (``flow/scripts/eco.tcl``) puts a buffer at a clock pin
  only where the root's input slew, estimated at ``SS_eol``, is over
  ``ECO_PORT_SLEW`` (50 ps): ``pclk`` (62.9 ps) keeps its buffer, ``clk``
  (45.8 ps) has none.
- ``make clock-stages`` (``scripts/clock_stages.tcl``) gives the core
  clock's insertion pin by pin at the tree, global route and final
  stages; run 035 measured release 2.1 with it and compared the layouts.
- ``make check-layout-release`` checks release 2.2's hash files
  (``runs/release-2.2-layout.sha256``, ``runs/release-2.2-gds-content.sha256``)
  and names release 2.2; ``make layout-release-hashes`` writes them from a
  THREADS=8 build, and ``scripts/gds_compare.py --digest`` prints the GDS
  digest for them. Release 2.0's hash files stay for its own commit.

Two layouts were made and compared at the tree, global route and final
stages (run 035): A, the change above, and B, A with the DC clock-gate
cells barred from the tree. B ended at 320.8 ps with its worst clock slew
1.7 ps under the limit and the ``clk`` pin buffer back; A was taken.

Figures
~~~~~~~

Release 2.1's figures are runs 031 and 033; release 2.2's are runs 036 and
038. Power and drop are taken over the workload's traffic window and rest
on the SRAMs' typical views (estimates).

======================================= ======================== ======================== ========================
Figure                                  Release 2.1, 1 GHz       Release 2.2, 1 GHz       Release 2.2, 875 MHz
                                        (run 031)                (run 036)                (run 038)
======================================= ======================== ======================== ========================
sign-off                                SIGNOFF PASS, 30 passed  SIGNOFF PASS, 29 passed  timing, power, coverage
                                                                 (record: --record)       and drop checks
release bars                            passed (run 032)         passed (run 037)         (the same layout)
clock insertion, latest (SS_eol)        347.1 ps                 309.8 ps                 the same tree
earliest, skew (SS_eol)                 318.6, 28.5 ps           273.7, 36.1 ps           the same tree
worst clock slew                        53.2 ps                  49.1 ps                  the same tree
clock buffers                           795 BUFx12, 2 BUFx2      623 BUFx12, 78 BUFx16f,  the same tree
                                                                 3 BUFx24, 1 BUFx2
cells from the port to a clock pin      9 or 10                  7 or 8                   the same tree
setup, func, SS_eol / TT / FF           +48.4 / +169.4 / +217.8  +29.9 / +153.2 / +204.8  +172.7 / +296.0 / +347.6
                                        ps                       ps
setup, shift, SS_eol                    +387.7 ps                +426.1 ps                +568.9 ps
hold, FF / TT / SS_eol                  +10.7 / +17.8 / +27.4 ps +10.1 / +19.6 / +30.1 ps +10.1 / +19.6 / +30.1 ps
power outside the SRAMs                 10.506 mW                10.472 mW (goal 17.620)  9.274 mW
power in all, in the SRAM views         35.756, 25.250 mW        35.723, 25.252 mW        33.179, 23.905 mW
static drop, VDD / VSS                  0.85% / 0.78%            0.87% / 0.96%            0.77% / 0.86%
placed cells, SLVT share                107,873, 5.2%            108,357, 4.1%            the same layout
hold buffers                            4,345                    4,788                    the same layout
cell area, wire length                  14,765 um2, 728,027 um   14,807 um2, 727,993 um   the same layout
coverage, lines / branches              99.86% / 98.31%          99.86% / 98.31%          99.86% / 98.14%
mutants caught, all / control           96.7% of 30, 90.0% of 20 96.7% of 30, 90.0% of 20 not run
planted faults caught                   4 of 4                   4 of 4                   not run
the nine runs in the bench check        49.2 s                   42 s                     not run
======================================= ======================== ======================== ========================

What was run
~~~~~~~~~~~~

- Release 2.1's clock stage by stage (``make clock-stages`` on its build,
  run 035), tree-step trials on its placed database, and layouts A and B
  to GDS, each measured at the tree, global route and final stages and by
  partial runs of the sign-off command (run 035).
- Two THREADS=8 builds of the release's flow from empty build folders,
  whose final DEF, routed netlist and GDS content agreed; the second wrote
  the hash files.
- The whole sign-off command, every check, with the lock beside the
  checkout and ``--record`` in run 036, and with ``--release`` in run 037
  on the same build.
- In the same ``make signoff``: the layout check against release 2.2's
  hashes and the project's own checks, all passing (floorplan, grid, spare
  groups, clock report, SLVT share, scan shift through all 16 chains, the
  reset runs from random starts, equivalence, the hand-off checks with
  release 1.2's abstract hash, and the manifest naming commit 045c1ad,
  clean).
- ``make mutants-compare`` on run 036's table against run 026's: the same
  draw, no verdict moved.
- On run 036's build: ``make grade-875`` and ``make grade-875-drop`` (run
  038).
- ``make release-lock RELEASE=2.2`` wrote release 2.2's lock, equal to
  the lock that run 036 compared.
- CI (``.ci/run``, ``make ci``) on a clean clone of 0bad436 (the release
  commit's sources and flow, with the records and documents of runs 036 to
  038 before this text) with an empty home: 16 passed, 0 failed, in 29
  minutes.

What was not run
~~~~~~~~~~~~~~~~

- Power at any corner but TT, glitch power, and SRAM views other than the
  typical one.
- ``make formal`` (the heap's logic is release 1.3's) and ``make
  power-heap`` on the new layout (run 028 measured it on release 2.0's).
- A layout with the gate sizes fixed before the tree, an own trunk on M7
  and moving the root toward the first branch: the measurement showed the
  tree builder choosing the gate sizes itself, and the target was met
  without the others, so they were not laid out.
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 2.1's misses carry over, except the clock insertion, which now
has 40.2 ps of room under its limit and meets the target of 325 ps:

- The new tree costs setup margin: +29.9 ps at ``SS_eol`` against
  +48.4 ps, on the doorbell port budget; 7.2 ps of it is the ingress
  registers' clock against the mean arrival, the rest the path as repair
  rebuilt it. Why the shift-mode setup rose by 38.4 ps was not traced.
- Skew rose from 28.5 to 36.1 ps and hold repair added 443 buffers; the
  VSS drop rose from 0.78% to 0.96%, its worst point now at a leaf buffer
  of the tree.
- Three mutants survive: the reset term of heap level 8's SRAM gate stuck
  at 0, the insert request turn's increment, and bit 4 of the heap queue's
  read pointer inverted at the register's output. The sign-off bars of 85%
  and 70% are met.
- The SRAMs have typical-only views and the layout one extraction, so
  every power, drop and SRAM timing figure is an estimate; power is at TT
  only.
- ``make formal`` was not rerun, nor ``make power-heap``.
- The nine runs took 42 s in run 036 against the 40 s that the sign-off
  command advises.
- The SRAM read checks are assertions, which the sign-off command's bench
  build does not enable.
- Only the ``indirect`` run reads a profile entry of profiles 4 to 7, or of
  bands 1, 3, 4 or 6, after a close, so only it catches a wrong band or
  profile address into the profile table.
- The bench's premise check takes the start of the next close partly from
  the window rule, so a close that the design makes early shows as a field
  mismatch, not as a broken premise.
- ``scripts/gds_compare.py`` ignores bytes after the stream's end record
  and checks the order of records only from the stream's start;
  ``scripts/compare_mutants.py`` matches mutants by draw and change text,
  so a mutant whose text changed counts as missing.
- ``scripts/clock_stages.tcl`` follows the path of a clock pin back
  through buffers, inverters and clock gates, and stops with an error on
  any other cell; it labels the first cell as the root unless its name is
  ``clkbuf_port_*``, so a pin buffer by another name would be reported as
  the root.
- The lock's pending list at release 1.3's and 2.0's sign-offs is not on
  record; ``runs/release-locks.csv`` gives the row that the lock holds
  today.

The locks of each release are given under release 2.1; release 2.2's lock
is release 2.1's, file for file (``runs/release-locks.csv``).

Release 2.1
-----------

Release 2.1 of ``aim`` is commit 17cda93. It signs off the 1 GHz grade,
and the 875 MHz part on the same final database, on release 2.0's layout:
the final DEF and routed netlist hash as release 2.0's, and the GDS holds
the same records apart from its dates. Its sign-off locked the fixed
testbench (review finding G8). ``make signoff THREADS=8`` on a clean
checkout of that commit with the specification's lock beside it and an
empty build folder (run 031) rebuilt everything from the sources and
ended::

   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/aim.toml --release`` on the same build (run 032)
passed with nothing open, the lock and the record check among its 30
passes. ``make grade-875`` on the same build (run 033) timed the 875 MHz part
at 1.1428 ns (setup +191.2 ps at ``SS_eol``), measured its power (9.307
mW outside the SRAMs) and coverage (99.86% of lines, 98.14% of branches),
and the sign-off command's drop check at that power (the command that
``make grade-875-drop`` now runs) measured its drop for the first time
(0.77% on VDD, 0.70% on VSS).

Release 2.0 is the same layout and was not signed off; release 1.3 is the
previous signed-off release. The release commit differs from release
2.0's in the testbench, the sign-off configuration's faults and pending
list, make targets, scripts, tests, documents and run records. No file of
the RTL or the constraints changed, and the layout flow changed only by
the check that stops ``make signoff`` on a layout other than release
2.0's.

What changed since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The testbench (review finding G8, runs 029 and 030). After the window
  close that it models, the ``indirect`` run raises ``WINDOW`` to 65535, so
  that no close can come before its checks of rows 200 to 207, writes 16
  back when they are done and takes the close that the window rule then
  gives into its model. Each span of the bench that rests on no close
  falling inside it checks that premise from its own cycle count and fails
  with a message beginning ``bench:`` when it breaks. The nine runs pass
  at 1.0, 0.997, 1.1428, 0.9 and 0.8 ns. The lock holds this testbench.
- Faults. Three planted faults in what the ``indirect`` run checks (another
  band's profile entry, another profile's entry, two row words swapped,
  ``tests/faults/``) join the faults check, each held to
  ``bench:run/test=indirect``; release 1.2's reverted change is held to the
  run that catches it, ``bench:run/test=error``.
- ``signoff/pending`` is removed: nothing is pending.
- ``make signoff`` stops after the flow unless the final DEF and routed
  netlist hash as release 2.0's (``runs/release-2.0-layout.sha256``) and
  the GDS holds release 2.0's records apart from the dates
  (``runs/release-2.0-gds-content.sha256``, ``scripts/gds_compare.py``):
  ``make check-layout-release``, at eight threads.
- New targets: ``make bench-ratio`` (the nine runs at five core periods in
  Verilator, in CI), ``make bench-trace`` (the ``indirect`` run of any
  commit with a probe of the window closes) and ``make mutants-compare``
  (a sign-off run's mutants against run 026's, mutant by mutant).
- ``make grade-875`` writes its configuration as ``grade.toml``, ``make
  class-slack`` gives the worst path into each register group, and the
  SRAM read checks of the vector bank and heap level 8 were seen to fire
  on planted early reads.

After the release commit, ``runs/release-locks.csv`` and ``make
release-lock`` were added (commit db721b5) to write the lock of any
release from its own commit (below), and ``make grade-875-drop`` (commit
3bd34a9) to run the drop at the 875 MHz part's power as run 033 did.

Figures
~~~~~~~

Release 2.0's figures are runs 026 and 028 on the same layout; release
2.1's are runs 031 and 033. Every recorded figure is equal; power and drop
are taken over the workload's traffic window and rest on the SRAMs'
typical views (estimates).

======================================= ======================== ======================== ========================
Figure                                  Release 2.0, 1 GHz       Release 2.1, 1 GHz       Release 2.1, 875 MHz
                                        (run 026)                (run 031)                (run 033)
======================================= ======================== ======================== ========================
sign-off                                SIGNOFF OPEN (bench,     SIGNOFF PASS, 30 passed  timing, power, coverage
                                        coverage)                                         and drop checks passed
release bars                            failed on the two open   passed (run 032)                 (the same layout)
                                        rows (run 027)
setup, func, SS_eol / TT / FF           +48.4 / +169.4 / +217.8  +48.4 / +169.4 / +217.8  +191.2 / +312.2 / +360.6
                                        ps                       ps                       ps
setup, shift, SS_eol                    +387.7 ps                +387.7 ps                +530.5 ps
hold, FF / TT / SS_eol                  +10.7 / +17.8 / +27.4 ps +10.7 / +17.8 / +27.4 ps +10.7 / +17.8 / +27.4 ps
power outside the SRAMs                 10.506 mW                10.506 mW (goal 17.620)  9.307 mW
power in all, in the SRAM views         35.756, 25.250 mW        35.756, 25.250 mW        33.211, 23.904 mW
static drop, VDD / VSS                  0.85% / 0.78%            0.85% / 0.78%            0.77% / 0.70%
clock insertion, skew, slew (SS_eol)    347.1, 28.5, 53.2 ps     347.1, 28.5, 53.2 ps     the same tree
placed cells, SLVT share                107,873, 5.2%            107,873, 5.2%            the same layout
cell area, wire length                  14,765 um2, 728,027 um   14,765 um2, 728,027 um   the same layout
coverage, lines / branches              not measured (open row)  99.86% / 98.31%          99.86% / 98.14%
mutants caught, all / control           96.7% of 30, 90.0% of 20 96.7% of 30, 90.0% of 20 not run
planted faults caught                   1 of 1                   4 of 4                   not run
the nine runs in the bench check        54.6 s (indirect         49.2 s                   not run
                                        stopped at its failure)
======================================= ======================== ======================== ========================

What was run
~~~~~~~~~~~~

- The whole sign-off command, every check, with the lock beside the
  checkout, in run 031 (without ``--record``: the record check compared
  every figure with run 026's), and with ``--release`` in run 032 on the
  same build.
- In the same ``make signoff``: the layout check against release 2.0's
  hashes and the project's own checks, all passing (floorplan, grid, spare
  groups, clock report, SLVT share, scan shift through all 16 chains, the
  reset runs from random starts, equivalence, the hand-off checks with
  release 1.2's abstract hash, and the manifest naming commit 17cda93,
  clean).
- ``make mutants-compare`` on run 031's table against run 026's: the same
  draw, no verdict moved.
- On run 031's build: ``make grade-875`` and the drop at the 875 MHz
  part's power (run 033).
- ``signoff lock`` on clean checkouts of releases 2.0, 1.3 and 2.1 against
  today's lock and against a lock made from release 2.0's own copies (run
  034).
- CI (``.ci/run``, ``make ci``) on a clean clone of 17cda93 with an empty
  home: 16 passed, 0 failed, in 22 minutes.

What was not run
~~~~~~~~~~~~~~~~

- Power at any corner but TT, glitch power, and SRAM views other than the
  typical one.
- ``make formal`` (the heap's logic is release 1.3's) and ``make
  power-heap`` (run 028 measured it on the same layout).
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 2.0's misses carry over, except the failing ``indirect`` run and
the coverage that it stopped, which the fixed testbench closes:

- The clock insertion is 347.1 ps, 2.9 ps under the limit of 350 ps (own
  clock report, ``SS_eol``). Two changes aimed at its cause moved it but
  cost setup, skew and hold buffers and were not taken (run 025).
- Three mutants survive: the reset term of heap level 8's SRAM gate stuck
  at 0, the insert request turn's increment, and bit 4 of the heap queue's
  read pointer inverted at the register's output. The sign-off bars of 85%
  and 70% are met.
- The SRAMs have typical-only views and the layout one extraction, so
  every power, drop and SRAM timing figure is an estimate; power is at TT
  only.
- ``make formal`` was not rerun.
- The nine runs took 49 s in run 031 (52 s in run 030) against the 40 s
  that the sign-off command advises.
- The SRAM read checks are assertions, which the sign-off command's bench
  build does not enable.
- Only the ``indirect`` run reads a profile entry of profiles 4 to 7, or of
  bands 1, 3, 4 or 6, after a close, so only it catches a wrong band or
  profile address into the profile table.
- The bench's premise check takes the start of the next close partly from
  the window rule, so a close that the design makes early shows as a field
  mismatch, not as a broken premise.
- ``scripts/gds_compare.py`` ignores bytes after the stream's end record
  and checks the order of records only from the stream's start;
  ``scripts/compare_mutants.py`` matches mutants by draw and change text,
  so a mutant whose text changed counts as missing.
- The lock's pending list at release 1.3's and 2.0's sign-offs is not on
  record; ``runs/release-locks.csv`` gives the row that the lock holds
  today.

Locks of each release
~~~~~~~~~~~~~~~~~~~~~

A release's sign-off compares the project's copies of the locked paths with
the lock that stands beside the checkout, and the lock moves on: since
release 2.1 it holds the fixed testbench, so a clean checkout of release
2.0 or 1.3 fails today's lock on ``tb/aim_tb.sv`` alone (run 034).
``runs/release-locks.csv`` lists, for each release, the files that its
sign-off locked with their SHA-256, taken from the release's own commit:

======= ======= ====================================================================
Release Commit  Locked in its sign-off
======= ======= ====================================================================
1.0     85fedd1 nothing: run 011 had no lock beside the checkout, no testbench locked
1.1     39bb5f6 nothing: run 013 had no lock beside the checkout, no testbench locked
1.2     275aa07 nothing: run 017 had no lock beside the checkout, no testbench locked
1.3     e11fce6 the six files below with testbench 32cee31a..., pending row ``*``
2.0     e3810b2 the six files below with testbench 32cee31a..., pending row ``*``
2.1     17cda93 the six files below with testbench a233dc65..., pending row ``*``
2.2     045c1ad the six files below with testbench a233dc65..., pending row ``*``
======= ======= ====================================================================

================================ ================================================================
Locked file                      SHA-256
================================ ================================================================
``signoff/aim.limits.toml``      19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
``tb/aim_tb.sv``, 1.3 and 2.0    32cee31a7e8af809df7d16744fa97e33c6fd83c9981127a305161c0b7eddc78d
``tb/aim_tb.sv``, 2.1 and 2.2    a233dc650140c37a6353c9d8b72e69d6d4faa7054ae443e201b5733c67088a72
``tb/macros/fakeram7_128x64.sv`` f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
``tb/macros/fakeram7_64x28.sv``  1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
``tb/macros/fakeram_256x128.sv`` 566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
``tb/macros/fakeram_256x64.sv``  9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
the pending list, row ``*``      b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
================================ ================================================================

The limits file and the SRAM models have the same SHA-256 in every
release from 1.0 to 2.2. Releases 1.0 to 1.2 were signed off with no
testbench locked.

To run a release's sign-off again: check out its commit in a clean folder
with an empty build folder. For releases 1.3, 2.0, 2.1 and 2.2, write the lock
of its time with ``make release-lock RELEASE=2.0 LOCK_OUT=...`` from any
later checkout (it takes each file from the release's commit and checks its
SHA-256 against the table) and put it where the sign-off command looks for
its lock beside the checkout (``signoff help``); ``signoff lock`` must then
pass. For releases 1.0 to 1.2, run with no lock beside the checkout, as
their runs did. Then run ``make signoff THREADS=8``; the release's run
record gives the flags it used. Release 2.0's sign-off ends SIGNOFF
OPEN on its testbench's ``indirect`` run, as run 026 did; release 1.2's
``make signoff`` rebuilds release 1.1 from its own commit first (``make
start``).

Release 2.0
-----------

Release 2.0 of ``aim`` is commit e3810b2. It is the 1 GHz speed grade of
the same block: a new base layout closed at 1.0 GHz (1000 ps) on the same
long-life corner, with the same function, outline, pins and abstract, and
the same layout serves the 875 MHz part. It is not signed off. ``make
signoff`` on a clean checkout of that commit with the specification's lock
beside it (run 026) rebuilt everything from the sources and ended::

   SIGNOFF OPEN aim (not signed off): 27 passed; open: bench, coverage;
   not applicable: frozen, antenna, rebuilt, levels, record

Both open rows come from the locked testbench's ``indirect`` run, which
fails at 1.0 ns because its reads of rows 200 to 207 after a window close
take about 8,500 core cycles against a window of 8,192, so the block's next
close, on time, changes row 207 before the bench reads it (run 026 gives
the trace). The coverage check runs it too and measures no figure. The run
passes at 1.1428 ns, at 1.02 ns and above, and in the four-state simulator
at 1.0 ns. ``signoff run --release`` on the same build (run 027) fails on
these two rows and no other. Release 1.3 is the last signed-off release.
Every figure below comes from run 026 unless it names another; power and
drop are taken over the workload's traffic window.

What changed
~~~~~~~~~~~~

- The core period is 1000 ps, set once in each SDC (``core_period``) and in
  design.json, with the crossing bounds at one core period (1000 ps, on
  purpose below the locked 1.1428 ns) and the scan ports' functional budget
  at 40% of it (400 ps). ``scripts/check_period.py`` checks that they
  agree. Uncertainty, derates and port budgets are unchanged.
- The sign-off configuration has a goal on ``period_ns``, at most 1.0 ns.
- Synthesis maps for 1000 ps and the flow repairs for it; nothing else in
  the flow changed. No RTL stage was added, so the latency table and the
  fire queue's eight credits stand (review finding G1).
- The RTL gained simulation-only assertions that SRAM read data is taken
  only in the cycle after a read (review finding R23); the synthesized
  netlist is unchanged by them.
- The vector state bench stops at 50,000 cycles (R24). The register bench,
  the reset bench and the testbench's reset runs run at 1.0, 0.997 and
  1.1428 ns (``make bench-periods``, G5).
- New records and targets: ``make period-record`` (run 024),
  ``make class-slack``, ``make grade-875`` (the 875 MHz part on the same
  database), ``make power-heap`` (the heap's SRAM levels in use, R25).
- The layout is new, with 92 fresh spare groups, all whole and none in use.
  The abstract LEF is release 1.2's byte for byte.

Figures
~~~~~~~

======================================= ============================ ============================
Figure                                  1 GHz part (run 026)         875 MHz part (run 028)
======================================= ============================ ============================
setup, func, SS_eol / TT / FF           +48.4 / +169.4 / +217.8 ps   +191.2 / +312.2 / +360.6 ps
setup, shift, SS_eol                    +387.7 ps                    +530.5 ps
hold, FF / TT / SS_eol                  +10.7 / +17.8 / +27.4 ps     +10.7 / +17.8 / +27.4 ps
power outside the SRAMs, traffic window 10.51 mW (goal 17.620)       9.31 mW
power in all, traffic window            35.76 mW, 25.25 in SRAMs     33.21 mW, 23.90 in SRAMs
static drop, VDD / VSS                  0.85% / 0.78%                not run
clock insertion, skew (SS_eol)          347.1 ps, 28.5 ps            the same tree
placed cells, SLVT share                107,873, 5.2%                the same layout
cell area, wire length                  14,765 um2, 728,027 um       the same layout
coverage, lines and branches            not measured (open row)      99.9%, 98.1%
mutants caught, all and control         96.7% of 30, 90.0% of 20     not run
======================================= ============================ ============================

Release 1.3 at 875 MHz had +75.3 ps of setup at ``SS_eol`` and 9.27 mW
outside the SRAMs; the run 026 record compares every figure with run 021
and gives the cause of each move over 2%. Run 024 timed release 1.3's
layout at 1000 ps (-67.5 ps on 141 endpoints) and run 025 the layouts of
this grade, among them two tree changes that were not taken.

What was run
~~~~~~~~~~~~

- The whole sign-off command, every check, with the lock beside the
  checkout, in run 026 (``--record``), and with ``--release`` in run 027.
- The project's own checks in the same ``make signoff``, all passing:
  floorplan, grid, spare groups, clock report, SLVT share, scan shift
  through all 16 chains, the reset runs from random starts, equivalence,
  the hand-off checks with release 1.2's abstract hash, and the manifest.
- On run 026's build: ``make grade-875`` (the sign-off command's timing,
  power and coverage checks at 1.1428 ns) and ``make power-heap`` (run
  028).
- ``make period-record`` on release 1.3's layout (run 024), the layouts of
  run 025 and a development sign-off of the same design (commit ff7c680),
  ``make bench-periods``, the unit benches and CI (``make ci``) on a clean
  clone with an empty home.

What was not run
~~~~~~~~~~~~~~~~

- Coverage at 1.0 ns (see above), the drop at 875 MHz, power at any corner
  but TT, glitch power, and SRAM views other than the typical one.
- ``make formal``. The heap's logic is release 1.3's; only its
  simulation-only read checks are new.
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 1.3's misses carry over, except the vector bench's missing limit
and the untested stale SRAM read, which R24 and R23 close. The bench's nine
runs took 54.6 s against the advised 40 s. New ones:

- The testbench's ``indirect`` run fails at 1.0 ns in the sign-off
  command's simulator, and with it the coverage check (the two open rows).
  The bench is locked for this release, so it was not changed.
- The locked testbench rounds each half period to 1 ps, so its runs at
  0.997 and 1.1428 ns in ``make bench-periods`` are at 0.998 and 1.142 ns;
  the project's own benches run at the exact periods.
- The clock insertion is 347.1 ps, 2.9 ps under the limit of 350 ps. Two
  changes aimed at its cause moved it (336.8 and 364.0 ps) but cost setup,
  skew and hold buffers and were not taken (run 025).
- The SRAM read checks are assertions, which the sign-off command's bench
  build does not enable. They act in the unit benches and the four-state
  runs. The context bank's, the vector bank's and heap level 8's were seen
  to fire on planted faults (levels 6 and 7's were not); each plant also
  fails its unit bench without the check, and heap level 8's message
  shows only with the simulator's error limit raised, since another heap
  assertion fires first in the same cycle.
- The heap power window was measured on the netlist in Verilator at the
  period of its run, and its figure is not a full-load one: completions
  arrive at an eighth of the full rate there.

After release 2.0
~~~~~~~~~~~~~~~~~

The testbench was then fixed at the cause of the two open rows (review
finding G8, run 029): the ``indirect`` run raises ``WINDOW`` once the close
it models has been swept, writes 16 back after its checks and takes the
close that the window rule then gives, and its spans that rest on no close
check that premise. Its nine runs pass at 1.0, 0.997, 1.1428, 0.9 and
0.8 ns, and three planted faults in what the run checks join the faults
check. A development sign-off of the same design and layout with the fixed
testbench (run 030, commit bf0f8cd) ended SIGNOFF PASS with 30 checks
passed, coverage at 1.0 ns of 99.86% of lines and 98.31% of branches, the
record check equal to run 026's figures, and the final DEF and routed
netlist equal to release 2.0's. Release 2.0 itself stays as it was: not
signed off. The 1 GHz grade is released from a recorded run once the fixed
testbench is locked again.

Release 1.3
-----------

Release 1.3 of ``aim`` is commit e11fce6. It is a new base layout of the
same block that draws less power at full load, with the same function,
outline, pins and abstract. ``make signoff`` on a clean checkout of that
commit with the specification's lock beside it (run 021) rebuilt the
technology files, synthesis, the flow to GDS, the hand-off views and the
project's own checks, and then ran the whole sign-off command with
``--record``, which ended::

   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, record

``signoff run --release`` on the same build (run 022) ended SIGNOFF PASS
with 30 passes, the lock and the record check against run 021's figures
among them. Every figure below comes from run 021 unless it names
another; power and drop are taken over the workload's traffic window.

What changed
~~~~~~~~~~~~

- RTL, for power, with the breakdown of run 019 as its reason: 143 clock
  gates on register groups that hold in most cycles (the context banks'
  stage registers and event buffers, the ingress FIFO entries, the fire
  queue, the vector banks' event queues, row and update registers, the
  heap's insert queue, token stages and write registers, and the indirect
  and register-file registers), and a gate in every SRAM wrapper, enabled
  by the chip enable. Every gate takes ``scan_en`` as its test enable and
  the synchronous reset in its enable, and every register keeps its own
  load condition (design specification, Clock gates; review findings R20
  to R22). The function is unchanged.
- The tree builder balances the SRAMs' gates with the registers' gates;
  the scripts no longer hang the SRAM clock pins on the register tree, and
  ``cts_post.tcl`` checks each SRAM's own leaf buffer after its gate.
- Every pin is placed from ``flow/pins_release_1_2.tcl``, generated from
  release 1.2's final DEF by ``scripts/pin_file.py``, and ``make
  check-handoff`` compares the new abstract with release 1.2's SHA-256.
- The sign-off configuration takes power and drop over the traffic window
  and has a goal on the power outside the SRAMs, at most 17.620 mW (85% of
  release 1.2's 20.729 mW, run 019). Its ``[frozen]`` table is gone.
- ``make power-breakdown`` and ``scripts/power_breakdown.py`` break the
  power of three windows down by unit, cell class and SRAM.
- The layout is new: release 1.2's patch and its used spares are gone, and
  the 92 spare groups are fresh and whole.

Figures
~~~~~~~

======================================= ============================ ============================
Figure                                  Release 1.2                  Release 1.3 (run 021)
======================================= ============================ ============================
power outside the SRAMs, traffic window 20.73 mW (run 019)           9.27 mW
power in all, traffic window            62.74 mW, 42.01 in SRAMs     33.23 mW, 23.96 in SRAMs
static drop, VSS / VDD, traffic window  1.87% / 1.30% (run 019)      0.72% / 0.71%
setup, func, SS_eol / TT / FF           +85.5 / +246.6 / +311.7 ps   +75.3 / +240.5 / +310.3 ps
hold, func, FF / TT / SS_eol            +11.8 / +20.9 / +31.1 ps     +11.8 / +21.5 / +31.2 ps
clock insertion, skew (SS_eol)          328.5 ps, 25.4 ps            336.8 ps, 29.1 ps
worst clock slew, own report            50.6 ps                      50.2 ps
placed cells                            106,931                      110,521
synthesized cells, all / logic          76,801 / 75,797              78,726 / 77,721
cell area                               14,392 um2                   14,860 um2
wire length                             670,627 um                   744,877 um
coverage, lines and branches            99.9%, 98.5%                 99.9%, 98.1%
mutants caught, all and control         100% of 30, 90.0% of 20      96.7% of 30, 90.0% of 20
======================================= ============================ ============================

Release 1.2's timing, clock and cell figures are run 017's, its power and
drop run 019's on the same layout. The run 021 record names every figure
that moved more than 2% with its cause, and run 020 gives the saving of
each change, measured on a layout of its own. Every power and drop figure
is an estimate on the SRAMs' typical views; the SRAM views charge their
clock pin on every edge that reaches them, so the total and the SRAMs'
share are reported and not judged.

What was run
~~~~~~~~~~~~

- The whole sign-off command, every check, with the lock beside the
  checkout, in run 021 (``--record``), and with ``--release`` in run 022 on
  the same build. A first clean run without the lock beside it gave the
  same layout byte for byte and SIGNOFF PASS.
- The project's own checks in the same ``make signoff``: floorplan and
  keep-out, power grid, spare groups, clock report, SLVT share, scan shift
  through all 16 chains of the routed netlist, the reset runs, equivalence
  of the RTL with the synthesized and routed netlists, the hand-off checks
  with release 1.2's abstract hash, and the manifest.
- The power breakdown over three windows on release 1.2's layout (run 019)
  and on release 1.3's (run 023), and the four step layouts of run 020.
- ``make formal`` on the gated heap (q proved in 745 s, hold refuted in
  26 s), the unit benches, and CI (``make ci``) on a clean clone with an
  empty home.

What was not run
~~~~~~~~~~~~~~~~

- Power at any corner but TT, glitch power, and SRAM views other than the
  typical one.
- The drop of the intermediate step layouts of run 020, and the whole
  sign-off command on them.
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 1.2's misses carry over, except those of its patch, which is gone.
The bench's nine runs took 56 s in run 021 against the advised 40 s. New
ones:

- A third mutant survives: the reset term of heap level 8's SRAM gate
  stuck at 0. It only stops that SRAM's clock during reset, when it is not
  accessed, and the logic reads an SRAM only in the cycle after a read, so
  no output depends on it and no test can catch it.
- An SRAM's read data now holds its last value between accesses, where the
  macro's view made it unknown, so a read in the wrong cycle no longer
  shows in simulation (review finding R22).
- The vector state's unit bench has no cycle limit, so a wrong gate there
  showed as a hang (stopped after 300 s) rather than a failure.
- Wire length grew 11% with the gated trees and the gate enables, and the
  hold buffers from 3,942 to 4,904.
- The attribution of logic cells to units in the breakdown follows each
  cell's loads, so logic shared by two units goes to one of them.

Release 1.2
-----------

Release 1.2 of ``aim`` is commit 275aa07. It changes one rule of the
function: while the unit is enabled, an error completion on a disabled
queue sends its error event to vector 0 and is not counted as dropped
(interface specification, Function, Completions). The layout is release
1.1's, patched in its routing layers with spare cells that were already
placed. ``make signoff`` on a clean checkout of that commit (run 017)
rebuilt release 1.1 from its own commit and checked it against the
recorded hash of its final DEF, synthesized the new RTL, found, proved and
routed the patch, built the hand-off views, ran the project's own checks
and then the whole sign-off command, which ended::

   SIGNOFF PASS aim: 30 passed; not applicable: lock, antenna, rebuilt,
   levels

The frozen check, started from release 1.1's final DEF with the base
layers, pins, outline and clock tree kept, counted 0 cells added, removed,
moved or resized and 30 nets rerouted. The record check passed against
release 1.0's figures, so ``runs/signoff.csv`` stays as run 011 wrote it.
``signoff run --release`` on the same build (run 018) ended SIGNOFF PASS.
Every figure below comes from run 017 unless it names another.

What changed
~~~~~~~~~~~~

- RTL: two terms in the context bank's stage 1 (``is_completion`` takes
  ``s1_enable | s1_error``, the dropped count takes ``~s1_error``). The
  reason and the test that fails on release 1.1's RTL are in run 015.
  The reference model, the interface and design specifications and review
  finding R19 follow. The testbench's ``error`` run gained four steps and
  the context bank's unit bench four more, and a fault that reverts the
  change stands in the sign-off configuration.
- Layout: eight spares, an AO22 and an AND2 or OR2 from each context
  bank's nearest group, rewired by ``flow/scripts/metal_eco.tcl`` on
  release 1.1's routed database. ``scripts/eco_patch.py`` finds the nets
  by simulating release 1.1's routed netlist against the new synthesized
  one, and the patched netlist is proved equal to the new RTL before
  routing. Only V1 and M2 to M7 of 30 nets changed. ``doc/spare_use.csv``
  lists the spares, and the integration notes (Release 1.2: metal-only
  ECO) say which views a chip team takes again.
- ``make signoff`` signs the patched layout: ``make start`` rebuilds
  release 1.1, ``make patch`` patches and finishes it. The spare check
  reads the used list and fails on a spare wired but not listed or listed
  but not wired. The floorplan picture marks the used spares.
- The floorplan is frozen at release 1.0's outline
  (``flow/floorplan_frozen.tcl``). A fresh layout of the new RTL, which CI
  makes through placement, would otherwise have grown the die past the
  specification's 47,800 um2 (run 016).

Figures
~~~~~~~

================================= ============================ ============================
Figure                            Release 1.1 (run 013)        Release 1.2 (run 017)
================================= ============================ ============================
setup, func, SS_eol / TT / FF     +86.9 / +245.7 / +312.2 ps   +85.5 / +246.6 / +311.7 ps
hold, func, FF / TT / SS_eol      +11.8 / +20.9 / +31.1 ps     +11.8 / +20.9 / +31.1 ps
setup, shift, SS_eol              +616.3 ps                    +614.9 ps
worst clock slew, own report      50.6 ps                      50.6 ps
clock insertion, skew (SS_eol)    328.5 ps latest, 25.4 ps     328.5 ps latest, 25.4 ps
static drop, VSS / VDD            1.87% / 1.30% (estimates)    1.87% / 1.30% (estimates)
power on the workload (TT)        59.0 mW (estimate)           59.0 mW (estimate)
placed cells, utilization         106,931 (1,656 spare), 57.8% the same, 8 spares in use
synthesized cells, all / logic    76,956 / 75,969              76,801 / 75,797
wire length                       670,412 um                   670,627 um
whole spare groups, distance      92, 23.6 um                  88, 40.7 um (bound 50)
coverage, lines and branches      99.9%, 98.5%                 99.9%, 98.5%
mutants caught, all and control   100% of 30, 90.0% of 20      100% of 30, 90.0% of 20
================================= ============================ ============================

Setup at SS_eol moved 1.4 ps because the port budgets' reference register
changed, not because a path did. The run 017 record gives the paths
through every patched net before and after (the push paths lost 47 to
77 ps and keep over 130 ps).

What was run
~~~~~~~~~~~~

- The whole sign-off command, every check, in run 017, and again with
  ``--release`` in run 018 on the same build; the same on commit e5ed91c
  in run 016, with the same layout.
- The project's own checks in the same ``make signoff``: the start's hash,
  the patch with its proof before routing, paths through the patched
  nets at three corners, floorplan and keep-out (on the start's placed
  DEF), power grid, spare groups with the used list, clock report, SLVT
  share, scan shift through all 16 chains of the patched netlist, the reset
  runs, equivalence of the new RTL with the synthesized and patched
  netlists, the hand-off checks and the manifest (68 files).
- The testbench on release 1.1's RTL, where the ``error`` and ``indirect``
  runs fail, and on the new RTL (run 015).
- CI (``make ci``) on a clean clone with an empty home.

What was not run
~~~~~~~~~~~~~~~~

- The new RTL is laid out afresh only through placement, in CI; the
  release's layout is the patched one.
- ``make formal`` was not run again; the heap it proves is unchanged.
- Everything that release 1.0 lists below as not run stays not run.

Listed misses
~~~~~~~~~~~~~

Release 1.1's misses carry over (the bench's nine runs took 49 s in
run 017 against the advised 40 s, and the VSS drop is 1.87%), and so do
its spares' weaker points. New ones:

- The patch finder is written for this change. It knows the two functions
  that the RTL change touched and searches one net for each, so another
  change needs its own rule. Its random simulation is a screen; the proofs
  are the equivalence checker's and the sign-off command's.
- After the ECO the nearest unused AND2, OR2 and AO22 lie up to 32.5,
  34.4 and 36.7 um away, and the nearest whole group 40.7 um. The spare
  check's bound after an ECO, 50 um to a group left whole, is the
  project's own choice.
- The testbench shows that the field-write race happened but cannot see
  whether the completions took their row through row forwarding; only the
  context bank's unit bench shows that. The unit enable is turned off only
  with no traffic in flight.
- The reference model now raises its check that errors never merge on a
  merged error group even while the unit is off, where it used to drop
  the group silently.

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
