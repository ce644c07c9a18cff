Sign-off with spare groups, from a clean checkout
=================================================

``make signoff`` ran on a fresh clone of commit 39bb5f6, with an empty
build folder, eight threads for the flow and four jobs for the sign-off
command. It rebuilt the technology files, synthesis, the flow to GDS with
the spare groups and the ECO stage, the hand-off views, the project's own
checks, the hand-off checks and the manifest, and then ran the whole
sign-off command. It took 65 minutes. Verdict::

   SIGNOFF PASS aim: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder. The record
check compared the run's 22 figures with ``runs/signoff.csv`` (run 011)
and found every one within 2%, so nothing was recorded again. The final
DEF and the routed netlist equal those of the same flow run in a working
build before the clone, byte for byte.

Two earlier starts of this run stopped in the project's own checks, before
the sign-off command: the floorplan check and then the scan chain tracer
counted the spare groups' scan flops as flops left off the chains. Both
now leave out flops named ``spare_*`` and print how many they left out;
each change has a case that still fails when the same flops carry other
names.

Spare groups
------------

The flow step after global placement placed 71 groups on the staggered
36 um grid (7 points found no free span) and 21 more for reach: 92 groups,
1,656 cells, 198.5 um2, 1.4% of the cell area. ``make check-spares`` on
the final DEF::

   largest distance from any of 105240 logic cells (um, Manhattan, centre to centre):
     nearest tielo   23.14  (rebuffer43708)
     nearest sdff    21.33  (hold53314)
     nearest dff     22.55  (hold53314)
     whole group     23.57  (rebuffer32908), bound 25.00
   check_spares: PASS

Every spare cell and tie net is still fixed (FIRM) and dont_touch in the
final database (1,656 cells, 92 nets, read back from ``6_final.odb``).
The floorplan check counts 15,885 scan flops, all on the 16 chains, and
184 spare flops left off them. The sign-off command's structure, equiv,
rtl, constrained and clocks checks passed with the spares in the final
netlist, with nothing listed for them.

Own checks
----------

All passed before the sign-off command started: floorplan and keep-out,
power grid, spare groups, clock report over both modes and three corners
(122 clock nets above the leaf level, none with wire on M1 to M5 beyond
pin access), SLVT share (2.8% of 106,931 cells), scan shift through all 16
chains of the routed netlist, the reset bench from unknowns and from 16
random starts, the testbench's two reset runs from three random starts,
equivalence of the synthesized and placed netlists with the RTL, and the
hand-off checks::

   abstract: 0 failures
   MODELS PASS SS_eol: 390 arcs within 10.0 ps
   MODELS PASS TT: 390 arcs within 10.0 ps
   MODELS PASS FF: 390 arcs within 10.0 ps
   PASS  GDS top cell aim, extent and die outline 229.176 x 208.44 um as the LEF
   manifest: 68 files, commit 39bb5f61e2e6 clean, built 2026-12-26T08:41:59Z

Worst paths
-----------

=============== ====== ============================================================= ==========
Check           Corner Path                                                          Slack
=============== ====== ============================================================= ==========
setup, func     SS_eol ``u_vstate.g_bank[0].u_bank.u_ram.u_macro`` (SRAM read) to     +86.9 ps
                       ``u_vstate.g_bank[0].u_bank.fire_req_valid``
hold, func      FF     ``paddr[3]`` to ``u_apb.hold_addr[1]``, through the input      +11.8 ps
                       buffer and one hold buffer, against the gated ``pclk``
hold, func      SS_eol ``u_vstate.g_bank[0].u_bank.youngest[1]`` to ``queue[107]``    +31.1 ps
=============== ====== ============================================================= ==========

Before and after
----------------

Run 011 is release 1.0 (commit 85fedd1), the last clean-checkout run
without spare groups.

==================================== ============================= =============================
Figure                               Run 011 (85fedd1)             Run 013 (39bb5f6)
==================================== ============================= =============================
setup, func, SS_eol / TT / FF        +83.4 / +264.9 / +327.2 ps    +86.9 / +245.7 / +312.2 ps
hold, func, FF / TT / SS_eol         +11.7 / +20.3 / +29.1 ps      +11.8 / +20.9 / +31.1 ps
setup, shift, SS_eol                 +627.9 ps                     +616.3 ps
clock insertion, skew, own (SS_eol)  321.8 ps latest, 27.2 ps      328.5 ps latest, 25.4 ps
clock arrival, skew, cmd (SS_eol)    281.9 ps mean, 23.4 ps        291.3 ps mean, 23.5 ps
worst clock slew, own report         54.3 ps (an SRAM leaf buffer) 50.6 ps (a clock gate's pin)
clock slew at register pins (TT)     35.0 ps                       32.9 ps
port skew (clk, SS_eol)              7.0 ps                        8.4 ps
leaf buffers, all clock buffers      426, 504                      441, 522
utilization                          57.5%                         57.8%
placed cells                         105,812                       106,931, 1,656 of them spare
cell area                            14,233.7 um2                  14,391.5 um2
synthesized cells, all / logic       76,956 / 75,969               76,956 / 75,969
SLVT share                           2.7%                          2.8%
static drop, VSS / VDD               1.87% / 1.30%                 1.87% / 1.30%
power on the workload (TT)           58.9 mW                       59.0 mW
wire length                          668,265 um                    670,412 um
router markers, judged DRC markers   0, 0                          0, 0
line and branch coverage             99.9%, 98.5%                  99.9%, 98.5%
mutants caught                       100% of 30, 90.0% of 20       100% of 30, 90.0% of 20
bench runs, total                    46 s                          52 s
verdict                              SIGNOFF PASS (27, record N/A) SIGNOFF PASS (28, record)
==================================== ============================= =============================

Every figure that the record check keeps lies within its 2%: setup moved
+3.5 ps and hold +0.1 ps against 22.9 ps (2% of the period), the cell area
+157.8 um2 against 284.7, the wire length 0.3% and the power 0.3%. The
times that the check does not keep moved less than 22.9 ps too, the
largest being setup at TT (-19.2 ps) and FF (-15.0 ps), where no path is
near its limit. The clock's mean arrival rose 9.4 ps and its latest
insertion 6.7 ps (2.1% of its value): with the groups fixed among the
logic, the tree builder clustered the same 15,809 clock pins into 15 more
leaves, whose feeds carry more load. Insertion stays 21.5 ps under its
350 ps target, skew fell, and the worst clock slew fell from 54.3 to
50.6 ps, because each SRAM's leaf buffer now hangs on a feed of its own.
Nothing was re-recorded.

Of the 1,119 more placed cells, 1,656 are spares and 537 fewer are repair
and hold buffers; the spares' cell area is 198.5 um2 and the whole cell
area grew 157.8 um2. The bench's runs took 52 s in this run, against 46 s
in run 011, with the flow's jobs sharing the machine; the cycle counts
are the same.

Timing, drop and power rest on the SRAMs' typical-only views and their
specified powers, so they are estimates. The DRC deck ran on 97 of the
die's 483 windows, as the command draws them; 51,058 markers lie in the
17 rules that stock blocks break too and were not judged.

Report excerpt
--------------

The command's summary lines (the lock check's line, not applicable in the
clone, is left out)::

   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 731 s
   PASS  parasitics   3 of 3 items passed, 734 s
   PASS  slack        36 of 36 items passed, 737 s
   PASS  corners      13 of 13 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 907 s
   PASS  crossings    7 of 7 items passed, 1319 s
   PASS  bench        13 of 13 items passed, 1372 s
   PASS  exceptions   3 of 3 items passed, 1569 s
   PASS  constrained  19 of 19 items passed, 1570 s
   PASS  clocks       16 of 16 items passed, 1570 s
   PASS  sdc          23 of 23 items passed, 1571 s
   PASS  rtl          6 of 6 items passed, 1579 s
   PASS  power        4 of 4 items passed, 1974 s
   PASS  routing      6 of 6 items passed, 1981 s
   PASS  macros       19 of 19 items passed, 2231 s
   PASS  ir           2 of 2 items passed, 2443 s
   PASS  gatesim      18 of 18 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 3079 s
   PASS  mutants      2 of 2 items passed, 3244 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
