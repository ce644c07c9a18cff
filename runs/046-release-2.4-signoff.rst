Run 046: release 2.4 sign-off, the one-lane sweep change laid out
=================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit ed0fa65, the release commit, with the specification's lock
beside the checkout and an empty build folder, from 04:52:20 to 06:16:53
on 2026-12-28 (84 minutes). ``signoff lock`` on the checkout before the
run: LOCK PASS, 0 of 6 locked files missing or changed, no pending row
off the locked list. The lock is release 2.3's (runs/release-locks.csv).
The run rebuilt the technology files, synthesis at 1000 ps, the flow to
GDS, the hand-off views and the project's own checks, and then ran the
whole sign-off command with ``--record``, which wrote the figures into
``runs/signoff.csv`` and so left the record check not applicable.
Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 843 s
   PASS  slack        36 of 36 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 1144 s
   PASS  bench        13 of 13 items passed, 1229 s
           note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 1871 s
   PASS  clocks       16 of 16 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 2346 s
   PASS  gatesim      18 of 18 items passed, 2513 s
   PASS  drc          3 of 3 items passed, 3377 s
   PASS  mutants      2 of 2 items passed, 3701 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 449 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

(The other passing checks are placement, size, structure, grid, design,
crossings, equiv, lvs, parasitics, corners, rtl, constrained, exceptions,
sdc, macros and routing.) Run 047, ``--release`` on the same build,
compares the figures with what this run wrote.

The layout is release 2.4's
---------------------------

``make signoff`` went on past the flow only because the rebuilt layout is
the one whose hashes were committed before the run::

   layout check against release 2.4's hashes (runs/release-2.4-layout.sha256, runs/release-2.4-gds-content.sha256)
   final.def: OK
   results/6_final.v: OK
   GDS SAME: content without dates hashes to 17e9c2e060ed7eb2186d3594b450af25543f9d9da672c93d1950bc859a4279d3

The hash files came from run 045's ``make finish THREADS=8`` with an empty
build folder, on the sources of commit aaeff1e; no file that a layout step
reads changed between aaeff1e and ed0fa65.

Own checks
----------

All passed in the same ``make signoff``: floorplan (constraints,
endpoints, macros, supplies and placement), grid, spare groups (92 whole,
none in use, every logic cell within 23.36 um of one), the clock report
(262 nets above the leaf level, none with wire on M1 to M5 beyond pin
access; insertion 304.0 ps, skew 28.2 ps, clock slew 48.7 ps at
``SS_eol``), SLVT 4.0% of 96,361 cells, scan shift through all 16 chains
(15,885 scan flops), the reset runs from unknowns and 16 random starts,
equivalence of the RTL with the synthesized and the routed netlists, and
the hand-off checks: views, abstract LEF equal to release 1.2's, the three
timing models within 10 ps of the block on all 390 arcs each, and the GDS.

The manifest has 68 files and names commit ed0fa65, clean. Against the
views of release 2.3, rebuilt on this machine from a clean checkout of
b95f7d5 with ``make finish check-layout-release views manifest
THREADS=8`` (its layout check passed on release 2.3's hashes), 54 files
are equal byte for byte. Changed: the GDS, netlist, SPEF, the three timing
models, the six resolved constraint files, and the technology output's
``libs.mk`` and ``manifest.json``, which name the build folder.

``make mutants-compare`` on this run's table against run 026's: MUTANTS
WORSE, with 6 mutants missing. All six lie in ``rtl/aim_vstate_bank.sv``
and ``rtl/aim_vstate.sv``, whose lines moved, and the script matches a
mutant by its change text, line number included (a listed weakness). Read
one by one, each of the six is drawn again at its new line: five are
caught as before (3, 12, 92, 100, 105), and mutant 29, ``sweep_ready``
stuck at 1 in the operation clock gate's enable ``op_load``, which run 026
counted as caught, is now judged equivalent by the sign-off command; it
changes only when that gate opens, since every register behind it loads
only on an issue. The draws' figures are unchanged: 29 of 30 and 18 of 20
caught, the survivors release 2.3's three.

Figures against release 2.3
---------------------------

============================================ ===================== =====================
Figure                                       Release 2.3 (run 042) Release 2.4 (run 046)
============================================ ===================== =====================
synthesized cells (the command's count)      78,929                78,987
placed cells                                 98,771                96,361
cell area                                    14,266.2 um2          14,251.8 um2
repair cells / area (census, net)            14,279 / 1,470.5 um2  12,218 / 1,439.3 um2
                                                                   (run 045)
hold buffers                                 4,337                 4,610
setup, func, SS_eol / TT / FF                +32.8 / +159.1 /      +41.4 / +162.5 /
                                             +209.8 ps             +211.8 ps
setup, shift, SS_eol                         +431.2 ps             +600.6 ps
hold, FF / TT / SS_eol                       +11.6 / +19.2 /       +12.2 / +19.0 /
                                             +29.9 ps              +24.3 ps
clock insertion, earliest, skew (SS_eol)     319.3, 271.5, 47.9 ps 304.0, 275.7, 28.2 ps
clock slew, own report                       54.8 ps               48.7 ps
mean clk arrival SS_eol / TT / FF            278.9 / 208.1 /       267.8 / 201.8 /
                                             173.9 ps              170.5 ps
clock nets above the leaf level              242                   262
SLVT share                                   4.8%                  4.0%
power outside the SRAMs, traffic window      10.051 mW             10.446 mW
power in all, in the SRAM views              35.404, 25.353 mW     35.866, 25.421 mW
clock power (the command's)                  3.510 mW              3.837 mW
static drop VDD / VSS                        0.92% / 0.93%         1.05% / 0.95%
wire length                                  620,133 um            653,554 um
coverage, lines / branches                   99.86% / 98.31%       99.86% / 98.31%
                                             (1,429/1,431,         (1,432/1,434,
                                             581/591)              582/592)
mutants, all / control                       96.7% / 90.0%         96.7% / 90.0%
the nine runs in the bench check             63 s                  71 s
============================================ ===================== =====================

What moved and why, as far as it was traced:

- The RTL change adds 58 synthesized cells, and the placement differs
  throughout. The tree came out with 20 more nets above the leaf level and
  no buffer on either clock pin (root input slew 46.7 ps on ``clk`` and
  48.3 ps on ``pclk``, under the ECO stage's 50 ps rule), with insertion
  15.3 ps lower and skew 19.7 ps lower. Setup rose by 8.6 ps at
  ``SS_eol``, still on the doorbell port budget (``db_valid`` into the
  ingress spare pair register).
- Power outside the SRAMs rose 0.395 mW. ``make power-breakdown`` on run
  045's build (the same layout by its hashes) puts 0.344 mW of it in the
  clock tree's buffers (3.464 against release 2.3's 3.120 mW, 657 cells
  against 615) and 0.080 mW in the hold buffers (0.231 against 0.151,
  4,610 against 4,337); the synthesized logic (1.889 against 1.897) and
  the repair cells (1.494 against 1.527) fell a little. The bench figures,
  the traffic window among them, are release 2.3's, so the workload's
  traffic is the same; the cause is the tree and the hold repair that
  this placement gave, not the sweep.
- The VDD drop rose from 0.92% to 1.05%, at a leaf clock buffer, with the
  power; not traced further.
- The testbench took 71 s against 63 s in run 042, with the testbench
  unchanged; not traced.
- Coverage counts three more lines and one more branch, all covered.
- Setup in shift mode rose from +431.2 to +600.6 ps at ``SS_eol``; its
  worst path is ``rst_n`` into the reset synchronizer's first stage. Not
  traced further.

Unchanged: die and core area, the outline and pins, the abstract LEF, the
spare groups, the bench figures, faults 4 of 4, and the hold margin's
floor of +10 ps at ``FF``. Figures rest on the SRAMs' typical views
(estimates).
