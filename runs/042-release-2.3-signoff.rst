Run 042: release 2.3 sign-off, the layout with less repair
==========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit b95f7d5, the release commit, with the specification's lock beside
the checkout and an empty build folder, from 13:37:57 to about 14:49 on
2026-12-27 (71 minutes). ``signoff lock`` on the checkout before the run:
LOCK PASS, no pending row off the locked list. The lock is release 2.2's
(runs/release-locks.csv). The run rebuilt the technology files, synthesis
at 1000 ps, the flow to GDS with run 041's layout, the hand-off views and
the project's own checks, and then ran the whole sign-off command with
``--record``, which wrote the figures into ``runs/signoff.csv`` and so left
the record check not applicable. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 882 s
   PASS  slack        36 of 36 items passed, 890 s
   PASS  bench        13 of 13 items passed, 1224 s
           note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1299 s
   PASS  power        4 of 4 items passed, 1456 s
   PASS  clocks       16 of 16 items passed, 1897 s
   PASS  ir           2 of 2 items passed, 2234 s
   PASS  gatesim      18 of 18 items passed, 2315 s
   PASS  drc          3 of 3 items passed, 2974 s
   PASS  mutants      2 of 2 items passed, 3156 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 356 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

(The other passing checks are placement, size, design, structure, grid,
crossings, equiv, lvs, parasitics, corners, rtl, exceptions, constrained,
sdc, macros and routing.) Run 043, ``--release`` on the same build,
compares the figures with what this run wrote.

The layout is release 2.3's
---------------------------

``make signoff`` went on past the flow only because the rebuilt layout is
the one whose hashes were committed before the run::

   layout check against release 2.3's hashes (runs/release-2.3-layout.sha256, runs/release-2.3-gds-content.sha256)
   final.def: OK
   results/6_final.v: OK
   GDS SAME: content without dates hashes to 72cdb37150150d8dc45c64a41386ce3cc3578f0524a797fd5b83f7ba7ebb63aa

The hash files came from run 041's ``make finish THREADS=8`` with an empty
build folder, of the same flow; the views change of commit eb4b84a touches
no layout step. The release commit's message names that flow as 480398d's;
it is commit 53e68dc's, which holds the port-buffer change (480398d was an
earlier form of that commit without the flow files, before it was amended).

Own checks
----------

All passed in the same ``make signoff``: floorplan (constraints,
endpoints, macros, supplies and placement), grid, spare groups (92 whole,
none in use, every logic cell within 23.41 um of one), the clock report
(242 nets above the leaf level, none with wire on M1 to M5 beyond pin
access; insertion 319.3 ps, skew 47.9 ps, clock slew 54.8 ps at
``SS_eol``), SLVT 4.8% of 98,771 cells, scan shift through all 16 chains
(15,885 scan flops), the reset runs from unknowns and 16 random starts,
equivalence of the RTL with the synthesized and the routed netlists, and
the hand-off checks: views, abstract LEF equal to release 1.2's, the three
timing models within 10 ps of the block on all 390 arcs each, and the GDS.
The manifest has 68 files and names commit b95f7d5, clean; 54 are release
2.2's byte for byte. Changed: the GDS, netlist, SPEF, the three timing
models, the six resolved constraint files, and the technology output's
``libs.mk`` and ``manifest.json``, which name the build folder.

``make mutants-compare`` on this run's table against run 026's: the same
draw, 29 of 30 and 18 of 20 caught before and now, MUTANTS SAME OR BETTER;
the survivors are release 2.2's three.

``make census`` on this build equals run 041's census file for file.

Figures against release 2.2
---------------------------

========================================= ===================== =====================
Figure                                    Release 2.2 (run 036) Release 2.3 (run 042)
========================================= ===================== =====================
setup, func, SS_eol / TT / FF             +29.9 / +153.2 /      +32.8 / +159.1 /
                                          +204.8 ps             +209.8 ps
setup, shift, SS_eol                      +426.1 ps             +431.2 ps
hold, FF / TT / SS_eol                    +10.1 / +19.6 /       +11.6 / +19.2 /
                                          +30.1 ps              +29.9 ps
clock insertion, earliest, skew (SS_eol)  309.8, 273.7, 36.1    319.3, 271.5, 47.9
worst clock slew                          49.1 ps               54.8 ps
clock's mean arrival, SS_eol / TT / FF    270.1 / 203.3 /       278.9 / 208.1 /
                                          171.9 ps              173.9 ps
power outside the SRAMs, traffic window   10.472 mW             10.051 mW
power in all, clock's share               35.723, 3.691 mW      35.404, 3.510 mW
static drop, VDD / VSS                    0.87% / 0.96%         0.92% / 0.93%
cell area                                 14,807.2 um2          14,266.2 um2
placed cells, SLVT share                  108,357, 4.1%         98,771, 4.8%
repair cells, area (census, net)          26,029, 1,960.8 um2   14,279, 1,470.5 um2
hold buffers                              4,788                 4,337
wire length                               727,993 um            620,133 um
coverage, lines / branches                99.86% / 98.31%       99.86% / 98.31%
mutants caught, all / control             96.7% / 90.0%         96.7% / 90.0%
planted faults caught                     4 of 4                4 of 4
the nine runs in the bench check          42 s                  63 s
clk / pclk pin load in the models, SS_eol 1.40 / 0.77 fF        0.75 / 1.42 fF
========================================= ===================== =====================

What moved, and why:

- Cell area -541.1 um2 (-3.7%), placed cells -9,586, repair -490.3 um2 and
  -11,750 cells: the flow's changes of run 039 and run 041 (census by class
  in run 041). Power outside the SRAMs -0.421 mW: the repair cells draw
  1.527 mW against 2.268 on the traffic window (``make power-breakdown``,
  run 041), the clock 0.181 mW less.
- Setup +2.9 ps at ``SS_eol``: the worst path is still the doorbell port
  budget, from ``db_valid`` into the ingress skid registers
  (``u_ingress.spare_pair[75]``, release 2.2: ``[67]``); the flow read
  +29.3 ps.
- Insertion +9.5 ps, skew +11.8 ps, clock slew +5.7 ps: the ``clk`` pin
  has a buffer ahead of the root again, since the root's input slew at
  ``SS_eol`` was 61.3 ps, over the ECO stage's 50 ps rule (release 2.2:
  45.8 ps, no buffer; run 035 measured such a buffer at 13.6 ps of net
  cost); ``pclk`` lost its buffer (45.8 ps). The rest was not traced.
  Insertion stays 5.7 ps under the project's aim of 325 ps and skew 32.1
  ps under its limit.
- Hold buffers -451 and SLVT share +0.7 points: not traced beyond the
  census (the hold buffers are a class of their own there).
- Drop: VDD +0.05 points, VSS -0.03, both worst at clock buffers.
- The nine bench runs took 63 s against 42 s in run 036, with the RTL and
  the testbench unchanged; the cause was not traced.
- The pin loads in the models moved with the pin buffer from ``pclk`` to
  ``clk``.

Unchanged: synthesis (78,929 cells, 77,962 logic cells), die and core
area, the outline and pins, the abstract LEF, the spare groups, coverage,
mutants and faults, the bench figures.

Census and power by class
-------------------------

Count / area (um2) of each class at the final database (``make census``,
release 2.2 from run 039, release 2.3 on this build), and the power of each
class on the traffic window at 1 GHz and TT (``make power-breakdown``,
runs 039 and 041, whose layout is this one; mW, estimates). Rebuilt logic
draws nothing in release 2.3: it has none.

====================================== ================== ================= ====== ====== ======
Class                                  Release 2.2        Release 2.3       Change mW 2.2 mW 2.3
====================================== ================== ================= ====== ====== ======
flops                                  15,885 / 5,793.4   15,885 / 5,793.4  +0.0   2.608  2.962
clock gates                            261 / 148.4        261 / 155.7       +7.2   0.368  0.387
synthesized logic (less resize growth) 58,976 / 5,880.5   61,680 / 6,135.8  +255.3 1.678  1.897
clock tree buffers and inverters       704 / 171.7        615 / 150.1       -21.5  3.322  3.120
hold buffers                           4,788 / 386.6      4,337 / 352.5     -34.1  0.224  0.151
ECO stage's port buffers               1 / 0.1            1 / 0.1           +0.0   0.000  0.003
spare cells                            1,656 / 198.5      1,656 / 198.5     +0.0   0.002  0.002
tie cells and their buffers            57 / 6.1           57 / 6.1          +0.0   0.001  0.001
tap and end cells                      7,034 / 205.1      7,034 / 205.1     +0.0   -      -
repair: buffers from synthesis         0 / 0.0            0 / 0.0           +0.0   -      -
repair: inverter pairs from synthesis  23 / 1.0           76 / 3.4          +2.4   0.002  0.011
repair: port buffers of placement      143 / 11.9         229 / 18.7        +6.7   0.010  0.017
repair: inserted buffers               10,744 / 1,060.1   8,773 / 891.4     -168.7 1.378  1.147
repair: inserted inverters             12,721 / 741.6     5,201 / 294.7     -447.0 0.740  0.352
repair: cloned gates                   0 / 0.0            0 / 0.0           +0.0   -      -
repair: rebuilt logic                  2,398 / 257.5      0 / 0.0           -257.5 0.138  0.000
repair: growth of resized cells        9,408 / 149.8      11,643 / 265.9    +116.1 -      -
repair: synthesized cells taken out    2,818 / -261.2     61 / -3.5         +257.6 -      -
repair in all (net)                    26,029 / 1,960.8   14,279 / 1,470.5  -490.3 2.268  1.527
cell area (the sign-off command's)     108,357 / 14,807.2 98,771 / 14,266.2 -541.1 -      -
====================================== ================== ================= ====== ====== ======

The starting utilization is 52.5% in both: synthesis is unchanged.
