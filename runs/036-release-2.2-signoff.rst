Run 036: release 2.2 sign-off, the new clock tree
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit 045c1ad, the release commit, with the specification's lock beside
the checkout and an empty build folder, from 07:52:04 to 08:56:53 on
2026-12-27 (65 minutes). ``signoff lock`` on the checkout before the run:
0 of 6 locked files changed, no pending row off the locked list, LOCK
PASS. The lock is release 2.1's (the testbench a233dc65..., the limits
file, the four SRAM models and the pending row ``*``). The run rebuilt the
technology files, synthesis at 1000 ps, the flow to GDS with layout A of
run 035, the hand-off views and the project's own checks, and then ran the
whole sign-off command with ``--record``, which wrote the figures into
``runs/signoff.csv`` (committed as c26593e) and so left the record check
not applicable. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 631 s
   PASS  power        4 of 4 items passed, 945 s
   PASS  bench        13 of 13 items passed, 1000 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1212 s
   PASS  clocks       16 of 16 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  gatesim      18 of 18 items passed, 1911 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  mutants      2 of 2 items passed, 2517 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a run that writes the record; run
037, ``--release`` on the same build, compares the figures with what this
run wrote.

The layout is release 2.2's
---------------------------

``make signoff`` went on past the flow only because the rebuilt layout is
the one whose hashes were committed before the run (``make
check-layout-release``, at eight threads)::

   layout check against release 2.2's hashes (runs/release-2.2-layout.sha256, runs/release-2.2-gds-content.sha256)
   final.def: OK
   results/6_final.v: OK
   GDS SAME: content without dates hashes to 04b52ffaa9a7daef7a38de34f798de3f45060c065cb3ed8e1eba9bac08e27738

The hash files came from a ``make finish THREADS=8`` of commit 72d1f98's
flow in a clean clone with an empty build folder (the second build of
those sources; the first, layout A of run 035, gave the same final DEF and
routed netlist byte for byte and a GDS with the same records).

Figures against release 2.1
---------------------------

Release 2.1's column is run 031 (the same sign-off command, locked
testbench and limits); this run's figures come from the command's report
and the project's own clock report.

====================================== ========================== ==========================
Figure                                 Release 2.1 (run 031)      Release 2.2 (run 036)
====================================== ========================== ==========================
clock insertion, latest (SS_eol, own   347.1 ps                   309.8 ps
report)
earliest, skew (own report)            318.6, 28.5 ps             273.7, 36.1 ps
worst clock slew (own report, every    53.2 ps                    49.1 ps
corner and mode)
insertion at TT, FF (own report)       254.1, 211.1 ps            225.4, 190.5 ps
clock nets above the leaf (clk, pclk)  254, 3                     270, 3
clock buffers (clk and pclk), sizes    795 BUFx12, 2 BUFx2 at     623 BUFx12, 78 BUFx16f, 3
                                       the pins                   BUFx24, 1 BUFx2 at pclk
cells from the port to a clock pin     9 (15,753 pins), 10 (56)   7 (759 pins), 8 (15,050)
clock gates: DC cells, clock-pin load  185 of 261, 1,219 fF       176 of 261, 1,188 fF
mean clock arrival, port skew, clock   306.8, 6.7, 33.9 ps        270.1, 12.2, 30.1 ps
slew (sign-off, SS_eol / TT)
clock skew (sign-off)                  26.0 ps                    31.8 ps
setup, func, SS_eol / TT / FF          +48.4 / +169.4 / +217.8 ps +29.9 / +153.2 / +204.8 ps
setup, shift, SS_eol                   +387.7 ps                  +426.1 ps
hold, func, FF / TT / SS_eol           +10.7 / +17.8 / +27.4 ps   +10.1 / +19.6 / +30.1 ps
power outside the SRAMs (goal 17.620)  10.506 mW                  10.472 mW
power in all, in the SRAM views, clock 35.756, 25.250, 3.735 mW   35.723, 25.252, 3.691 mW
static drop, VDD / VSS                 0.849% / 0.776%            0.871% / 0.961%
synthesized cells, all / logic         78,929 / 77,962            78,929 / 77,962
placed cells, SLVT share               107,873, 5.2%              108,357, 4.1%
hold buffers (``hold*`` cells)         4,345                      4,788
cell area, wire length                 14,765 um2, 728,027 um     14,807 um2, 727,993 um
timed endpoints, exceptions            66,808, 32                 66,808, 32
DRC markers judged, router markers     0, 0                       0, 0
bench workload, one bank, latency      1000, 956, 8               1000, 956, 8
coverage, lines / branches             99.86% / 98.31%            99.86% / 98.31%
mutants caught, all / control          29 of 30 / 18 of 20        29 of 30 / 18 of 20
planted faults caught                  4 of 4                     4 of 4
the nine runs' time in the bench check 49.2 s                     42 s
spare groups, worst reach              92 whole, 23.73 um         92 whole, 23.71 um
====================================== ========================== ==========================

Every power and drop figure rests on the SRAMs' typical-only views and is
an estimate, as before.

What moved, and why:

- Insertion and depth: the tree's upper levels use the larger buffers and
  drive more loads each, so most clock pins lie one cell nearer the port,
  and ``clk`` has no pin buffer (run 035).
- Setup at ``SS_eol`` fell by 18.5 ps on the same class, the doorbell port
  budget (``db_valid`` to an ingress spare register). The budget counts
  from the mean clock arrival, and the ingress registers now sit 17.5 ps
  after it against 24.7 ps (7.2 ps of the loss); the rest is the path
  itself, rebuilt by repair after the new tree (run 035). Shift setup rose
  by 38.4 ps on the same path as before, ``rst_n`` into the reset
  synchronizer's first stage; that input's budget also counts from the mean
  arrival, which came 36.7 ps earlier. Why the synchronizer's own clock pin
  moved less than the mean was not traced.
- Skew rose by 5.8 ps (sign-off) and 7.6 ps (own report), and hold repair
  added 443 buffers; hold at ``FF`` is 0.6 ps lower, still above the
  flow's 10 ps margin.
- The port skew of ``clk`` (the port registers' spread about the mean
  arrival) rose from 6.7 to 12.2 ps, within its window of 50 ps.
- The VSS drop rose from 0.776% to 0.961%; its worst point is now a leaf
  buffer of the tree (``clkbuf_leaf_14_clk`` at 6.6, 112.9 um), and the
  VDD drop's worst is another leaf buffer. Both are under 2%.
- Cell area rose by 0.3% and the placed cells by 484, the hold buffers and
  the larger tree cells less the 92 fewer clock buffers.

The bench check ran all nine runs at 1.0 ns, every one passing. The faults
check caught all four planted faults: release 1.2's reverted change by the
``error`` run, and another band's profile entry, another profile's entry
and two row words swapped by the ``indirect`` run. The coverage figures
equal run 031's; the two lines not covered are ``rtl/aim_regs.sv`` 156 and
157.

Mutants
-------

``make mutants-compare`` on this run's table against run 026's
(``runs/026-mutants.csv``)::

   draw all: 29 of 30 caught before, 29 of 30 now (equivalent and set-aside mutants not counted)
   draw control: 18 of 20 caught before, 18 of 20 now (equivalent and set-aside mutants not counted)
   MUTANTS SAME OR BETTER

The same mutants were drawn and no verdict moved; the three survivors are
release 2.0's.

The project's own checks
------------------------

All passed in the same ``make signoff``: floorplan (die 229.176 x
208.44 um as frozen, utilization 52.5%, aspect 1.101, keep-out free of
cells, rows, pins and covered by blockages on M1 to M7, pin sides 34 east,
126 south, 100 west, 12 macros facing their channels, 15,885 scan flops on
16 chains of 88 to 1,054 flops), grid (M8 47 and M9 35 VDD straps, M8 48
and M9 35 VSS), spare groups (92 whole, none in use, 23.71 um worst
against 25 um; every group where run 026 put it), clock report at every
mode and corner (above), clock nets above the leaf level (273, none with
wire on M1 to M5 beyond pin access), SLVT share (4.1% of 108,357 cells),
scan shift through all 16 chains of the routed netlist, the reset runs
(RTL, netlist and 16 random starts; the testbench's reset runs from random
starts 5, 6 and 8), equivalence of the RTL with the synthesized and routed
netlists, the hand-off checks (views against the layout, the three models
within 10 ps over 390 arcs each, the abstract LEF equal to release 1.2's
SHA-256) and the manifest (68 files, ``commit 045c1ad9c6c1... clean``).

Views: of the 68 files in the manifest, 54 have release 2.1's SHA-256 (the
abstract LEF, the constraints as kept, the technology script and the aged
Liberty it writes, the clock layer file and the libraries named). The GDS,
the netlist, the SPEF, the three timing models and the six resolved
constraint files are new, and the technology script's ``libs.mk`` (with
its hash in ``tech/manifest.json``) names the checkout's path. The models'
``clk`` pin now carries the root buffer's input: 1.40 fF at ``SS_eol``
(1.50 at ``TT``, 1.65 at ``FF``) against 0.75 fF with release 2.1's pin
buffer; ``pclk`` is unchanged at 0.77 fF.

Not run in this run: the drop at 875 MHz (run 038), power at any corner
but TT, glitch power, SRAM views other than the typical one, ``make
formal``.
