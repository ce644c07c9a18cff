Scan budgets in func, clock port buffers
========================================

The specification's limits now budget ``scan_in`` and ``scan_out`` in mode
``func`` at 40% of their chain clock's period (457 ps on ``clk``, 4.0 ns on
``pclk``), and the die outline joins the goals (at most 47,800 um2). Run
010 is ``make signoff`` on a clean checkout of commit 42876dc, which
carries the new budgets and an ECO stage on the routed database. It took
53 minutes. Verdict::

   SIGNOFF FAIL aim (not signed off): 27 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed but record, whose one failing item is the setup slack
itself: it improved from the recorded +59.0 ps to +83.4 ps, beyond the 2%
of the period that the record allows. The run that follows writes the
record afresh.

Scan ports in func
------------------

The SDC had given the scan ports a zero delay in ``func``, which the sdc
check refused. With the budgets applied at the mean clock arrival, the
layout of run 008 already met them (worst ``scan_out`` setup +221 ps, hold
+49 ps at ``FF``), because the chains were stitched with both ends near the
south pins. The flow then saw the new budgets, and the layout was rebuilt
from the floorplan on. Nothing under the sdc pending rows failed, so the
rows were removed. In run 010 the worst output setup in ``func`` is a fire
output (+195 ps); the scan outputs' hold is +46.5 ps at ``FF``.

Clock port buffers
------------------

The worst clock slew of run 008 was 57.9 ps against 60 ps, at the input of
``pclk``'s root buffer. The port net carries the chip's BUFx2 driver, the
4 fF of chip wire that the SDC sets on every port, 1.8 fF of block wire and
the BUFx12 root's 1.2 fF input. Resizing the root changes little (BUFx8,
with 0.85 fF, gave 55.2 ps), because most of the load is the chip's. The
ECO stage (``flow/scripts/eco.tcl``) places a BUFx2 at each clock pin and
moves the root onto its output, so the port net carries only the chip's
load and the new buffer's input. It runs on the router's last database,
routes the two nets of each clock on M6 and M7, refills the rows and fails
on any routing violation it leaves.

======================================= ============= =============
Figure (SS_eol unless noted)            Run 008       Run 010
======================================= ============= =============
pclk root input slew                    57.9 ps       40.8 ps
worst clock slew, both modes, 3 corners 57.9 ps       54.3 ps
clk insertion, latest                   319.1 ps      321.8 ps
clk skew                                25.8 ps       27.2 ps
setup, func                             +59.0 ps      +83.4 ps
hold, func, FF                          +12.2 ps      +11.7 ps
hold, func, SS_eol                      +28.0 ps      +29.1 ps
static drop, VSS / VDD                  1.87% / 1.30% 1.87% / 1.30%
placed cells                            104,433       105,812
die area                                47,769 um2    47,769 um2
======================================= ============= =============

The worst clock slew is now at the leaf buffer of one vector-bank SRAM
(``clkbuf_sram_u_vstate_g_bank_3_u_bank_u_ram_u_macro/A``), 54.3 ps.

Static drop
-----------

The VSS drop stays at 1.87% (13.1 mV), at the two 64x28 SRAMs of heap
level 7. Each draws 3 mW on its typical view through eight M4 bars, and
every crossing of a bar with a VSS strap on M9 already carries a stack (16
per macro) with six cuts, the most that the M7 width rule allows there
(run 007 cut them from more for that reason). More cuts or straps over
these macros would have to displace routed signal wires on M5 to M7, so
no ECO was made for the drop; it passes with 0.13 points to spare, on
typical-only SRAM power.

Random start
------------

From a random start, the RTL's assertions fired on the first clock edges
in the simulator's two-state random mode (seeds 2, 6, 7 and 8) and under
Verilator's random reset (seeds 5 and 7), while the internal reset was
still the synchronizer's random start value. Each module with assertions
now has a simulation-only flag, set when the internal reset is seen high,
and its checks act once the flag is set and the reset is low. No check was
removed, and the synthesized netlist is unchanged byte for byte. The reset
bench now checks the control outputs, the registers and cleared rows after
both resets at their minimum length, and ``make reset-sim-random`` runs it
from 16 random starts, and the testbench's two reset runs from three, in
CI. Without the flag, 10 of the 16 starts fail.

Report excerpt
--------------

The command's summary lines (the lock check's line, not applicable in the
clone, is left out)::

   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  crossings    7 of 7 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 840 s
   PASS  parasitics   3 of 3 items passed, 846 s
   PASS  slack        36 of 36 items passed, 849 s
   PASS  bench        13 of 13 items passed, 849 s
   PASS  rtl          6 of 6 items passed, 850 s
   PASS  corners      13 of 13 items passed, 850 s
   PASS  coverage     3 of 3 items passed, 1028 s
   PASS  power        4 of 4 items passed, 1055 s
   PASS  constrained  19 of 19 items passed, 1637 s
   PASS  clocks       16 of 16 items passed, 1638 s
   PASS  exceptions   3 of 3 items passed, 1638 s
   PASS  sdc          23 of 23 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  routing      6 of 6 items passed, 1741 s
   PASS  macros       19 of 19 items passed, 1865 s
   PASS  gatesim      18 of 18 items passed, 2351 s
   PASS  drc          3 of 3 items passed, 2689 s
   PASS  mutants      2 of 2 items passed, 2841 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.083408, recorded as 0.059009 (within 0.0229)
