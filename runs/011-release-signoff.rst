Release sign-off from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
85fedd1, with an empty build folder, eight threads for the flow and four
jobs for the sign-off command. It rebuilt the technology files, synthesis,
the flow to GDS with the ECO stage, the hand-off views, the project's own
checks, the hand-off checks and the manifest, and then ran the whole
sign-off command, which wrote ``runs/signoff.csv``. It took 53 minutes.
Verdict::

   SIGNOFF PASS aim: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder, and
``signoff lock`` passed in the working tree. The record check wrote its 20
figures instead of comparing them. The final DEF, the routed netlist and
the SS_eol model equal run 010's byte for byte; against run 010 only the
assertions' qualification, the reset runs from random starts, the
hand-off checks and the manifest are new, and none of them touches the
netlist.

Own checks
----------

All passed before the sign-off command started: floorplan and keep-out (27
items), power grid, clock report over both modes and three corners (120
clock nets above the leaf level, none with wire on M1 to M5 beyond pin
access), SLVT share (2.7% of 105,812 cells), scan shift through all 16
chains of the routed netlist, the reset bench from unknowns on the RTL and
the synthesized netlist and from 16 random starts, the testbench's
``resets`` and ``reset_min`` runs from random starts 5, 6 and 8,
equivalence of the synthesized and placed netlists with the RTL, and the
hand-off checks::

   abstract: 0 failures
   MODELS PASS SS_eol: 390 arcs within 10.0 ps
   MODELS PASS TT: 390 arcs within 10.0 ps
   MODELS PASS FF: 390 arcs within 10.0 ps
   PASS  GDS top cell aim, extent and die outline 229.176 x 208.44 um as the LEF
   manifest: 68 files, commit 85fedd142998 clean, built 2026-12-26T04:23:18Z

Worst paths
-----------

=============== ====== ============================================================= ==========
Check           Corner Path                                                          Slack
=============== ====== ============================================================= ==========
setup, func     SS_eol ``u_heap.u_owed.candidate_row[27]`` to ``candidate_row[26]``, +83.4 ps
                       25 gates of the owed map's row search, one leaf buffer
hold, func      FF     ``paddr[2]`` to ``u_apb.hold_addr[0]``, through the input      +11.7 ps
                       buffer and one hold buffer, against the gated ``pclk``
setup, func     FF     ``db_valid`` to ``u_ingress.spare_pair[6]``, 570 ps budget     +327.2 ps
hold, func      SS_eol ``u_vstate.g_bank[2].u_bank.youngest[1]`` to the scan input   +29.1 ps
                       of ``queue[65]``, same leaf, 51 ps of reconvergence credit
=============== ====== ============================================================= ==========

The setup path starts at 307 ps of clock insertion, arrives at 1301 ps and
is required at 1385 ps after 35 ps of uncertainty and 48 ps of
reconvergence credit on the shared tree. In shift mode the worst setup is
+627.9 ps (``rst_n`` into its synchronizer).

Figures
-------

Run 009 is the last clean-checkout run before the scan budgets and the
port buffers; run 008, on the same layout, gave its clock and port figures.

================================== ========================== =============================
Figure                             Run 009 (9c158b8)          Run 011 (85fedd1)
================================== ========================== =============================
setup, func, SS_eol / TT / FF      +59.0 / +249.7 / +325.3 ps +83.4 / +264.9 / +327.2 ps
hold, func, FF / TT / SS_eol       +12.2 / +19.8 / +28.0 ps   +11.7 / +20.3 / +29.1 ps
clock arrival, skew (SS_eol)       287.8 ps mean, 24.4 ps     281.9 ps mean, 23.4 ps
clock slew at register pins (TT)   30.8 ps                    35.0 ps
worst clock slew, own report       57.9 ps (pclk root)        54.3 ps (an SRAM leaf buffer)
port skew (clk, SS_eol)            11.9 ps                    7.0 ps
static drop, VSS / VDD             1.87% / 1.30%              1.87% / 1.30%
power on the workload (TT)         59.0 mW, 41.7 in the SRAMs 58.9 mW, 41.7 in the SRAMs
line and branch coverage           99.9%, 98.4%               99.9%, 98.5%
mutants caught                     100% of 30, 90.0% of 20    100% of 30, 90.0% of 20
bench runs, total                  49 s                       46 s
placed cells, utilization          104,433, 57.3%             105,812, 57.5%
die area                           47,769 um2                 47,769 um2
router markers, judged DRC markers 0, 0                       0, 0
verdict                            SIGNOFF OPEN (sdc)         SIGNOFF PASS
================================== ========================== =============================

Timing, drop and power rest on the SRAMs' typical-only views and their
specified powers, so they are estimates. The DRC deck ran on 97 of the
die's 483 windows, as the command draws them; 50,498 markers lie in the
16 rules that stock blocks break too and were not judged. The two control
survivors are those of run 009. Bit 4 of the heap queue's read pointer
inverted at the register's output is proved equal from reset by
``make formal``, and the request turn held at bank 0 is review finding
R18: it moves fires only in ways that the interface leaves free.

Report excerpt
--------------

The command's summary lines (the lock check's line, not applicable in the
clone, is left out)::

   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  electrical   13 of 13 items passed, 691 s
   PASS  parasitics   3 of 3 items passed, 692 s
   PASS  slack        36 of 36 items passed, 695 s
   PASS  corners      13 of 13 items passed, 695 s
   PASS  rtl          6 of 6 items passed, 750 s
   PASS  bench        13 of 13 items passed, 925 s
   PASS  macros       19 of 19 items passed, 967 s
   PASS  coverage     3 of 3 items passed, 1130 s
   PASS  exceptions   3 of 3 items passed, 1383 s
   PASS  clocks       16 of 16 items passed, 1383 s
   PASS  constrained  19 of 19 items passed, 1383 s
   PASS  sdc          23 of 23 items passed, 1384 s
   PASS  power        4 of 4 items passed, 1504 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  routing      6 of 6 items passed, 2030 s
   PASS  gatesim      18 of 18 items passed, 2037 s
   PASS  drc          3 of 3 items passed, 2464 s
   PASS  mutants      2 of 2 items passed, 2618 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aim: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
