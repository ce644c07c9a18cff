Run 031: release 2.1 sign-off, the 1 GHz grade on release 2.0's layout
=======================================================================

``make signoff THREADS=8`` ran on a clean checkout of commit 17cda93, the
release commit, with the specification's lock beside the checkout and an
empty build folder, from 04:13:46 to 05:19:03 on 2026-12-27 (65 minutes).
The lock now holds the fixed testbench (``tb/aim_tb.sv`` as this commit has
it, SHA-256 a233dc65..., review finding G8) with the limits file, the four
SRAM models and the pending row ``*``. The run rebuilt the technology
files, synthesis at 1000 ps, the flow to GDS, the hand-off views and the
project's own checks, and then ran the whole sign-off command without
``--record``, so that its record check compared every main figure with
``runs/signoff.csv`` as run 026 wrote it. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 949 s
   PASS  bench        13 of 13 items passed, 1148 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1539 s
   PASS  gatesim      18 of 18 items passed, 2344 s
   PASS  drc          3 of 3 items passed, 2744 s
   PASS  mutants      2 of 2 items passed, 2982 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 303 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check found 0 of 6 locked files missing or changed and no pending
row off the locked list; the project has no pending list.

Same layout
-----------

``make signoff`` went on past the flow only because the layout is release
2.0's (``make check-layout-release``, at eight threads)::

   cd .../build/flow && sha256sum -c .../runs/release-2.0-layout.sha256
   final.def: OK
   results/6_final.v: OK
   GDS SAME: content without dates hashes to e2b65714b1982e3fcc3112e016a6a4f65ab02264211f1619b1e88ce8e4da1e58

The final DEF and routed netlist hash as run 026's, and the GDS holds run
026's records apart from its dates. Of the 68 files in the manifest, 65 have
run 026's SHA-256; the GDS differs in its dates, and the technology
script's ``libs.mk`` (with its hash in ``tech/manifest.json``) in the
checkout's path that it names.

Figures
-------

The record check passed on all 23 recorded figures, each equal to run
026's, none merely within the 2% window:

================================== ==================== ====================
Figure                             Run 026 (release     Run 031 (release
                                   2.0)                 2.1)
================================== ==================== ====================
setup, func, SS_eol / TT / FF      +48.4 / +169.4 /     +48.4 / +169.4 /
                                   +217.8 ps            +217.8 ps
setup, shift, SS_eol               +387.7 ps            +387.7 ps
hold, FF / TT / SS_eol             +10.7 / +17.8 /      +10.7 / +17.8 /
                                   +27.4 ps             +27.4 ps
power outside the SRAMs (goal at   10.506 mW            10.506 mW
most 17.620)
power in all, in the SRAM views    35.756, 25.250 mW    35.756, 25.250 mW
static drop, VDD / VSS             0.849% / 0.776%      0.849% / 0.776%
synthesized cells, all / logic     78,929 / 77,962      78,929 / 77,962
placed cells                       107,873              107,873
cell area, wire length             14,765 um2,          14,765 um2,
                                   728,027 um           728,027 um
timed endpoints, exceptions        66,808, 32           66,808, 32
mean clock arrival, port skew,     306.8, 6.7, 33.9 ps  306.8, 6.7, 33.9 ps
clock slew (sign-off)
DRC markers judged, router markers 0, 0                 0, 0
bench workload, one bank, latency  1000, 956, 8         1000, 956, 8
coverage, lines / branches         not measured (open   99.86% (1,429 of
                                   row)                 1,431) / 98.31% (581
                                                        of 591)
mutants caught, all / control      29 of 30 / 18 of 20  29 of 30 / 18 of 20
the nine runs' time in the bench   54.6 s (indirect     49.2 s
check                              stopped at its
                                   failure)
================================== ==================== ====================

The only figure of the command's report that moved is the nine runs' time,
which is the simulator's wall time and not recorded (run 030, on the same
testbench, took 52 s). The coverage figures equal run 030's; the two lines
not covered are ``rtl/aim_regs.sv`` 156 and 157.

The bench check ran all nine runs at 1.0 ns, every one passing
(``workload``, ``one_bank``, ``latency``, ``resets``, ``reset_min``,
``backpressure``, ``indirect``, ``error``, ``review``). The faults check
caught all four planted faults: release 1.2's reverted change by the
``error`` run, and another band's profile entry, another profile's entry
and two row words swapped by the ``indirect`` run.

Mutants
-------

``make mutants-compare`` on this run's table against run 026's
(``runs/026-mutants.csv``)::

   draw all: 29 of 30 caught before, 29 of 30 now (equivalent and set-aside mutants not counted)
   draw control: 18 of 20 caught before, 18 of 20 now (equivalent and set-aside mutants not counted)
   MUTANTS SAME OR BETTER

The same mutants were drawn and no verdict moved. The three survivors are
release 2.0's: the reset term of heap level 8's SRAM gate stuck at 0, the
insert request turn's increment, and bit 4 of the heap queue's read
pointer inverted at the register's output.

The project's own checks
------------------------

All passed in the same ``make signoff``, with the figures of runs 026 and
030: floorplan (utilization 52.5%, aspect 1.101, keep-out, pin sides, 12
macros facing their channels, 16 scan chains of 88 to 1,054 flops), grid
(M8 47 and M9 35 VDD straps, M8 48 and M9 35 VSS), spare groups (92
whole, none in use, 23.73 um worst against 25 um), clock report at every
mode and corner (``clk`` at ``SS_eol``: insertion 347.1 ps at
``u_vstate.u_profile.entries[292]``, earliest 318.6 ps, skew 28.5 ps,
slew 53.2 ps at ``clkbuf_1_0_0_clk/A``, 254 nets above the leaf level,
none with wire on M1 to M5), SLVT share (5.2% of 107,873 cells), scan
shift through all 16 chains of the routed netlist (15,885 flops), the
reset runs (RTL, netlist and 16 random starts), equivalence of the RTL with
the synthesized and routed netlists, the hand-off checks (the three models
within 10 ps over 390 arcs each, the abstract LEF equal to release 1.2's
SHA-256) and the manifest (68 files, ``commit
17cda9392a674057798aed1818f7bae2cc0c12e9 clean``).

Not run in this run: the drop at 875 MHz (run 033), power at any corner
but TT, glitch power, SRAM views other than the typical one, ``make
formal``. Every timing, power and drop figure that touches an SRAM rests
on its typical-only view and is an estimate.
