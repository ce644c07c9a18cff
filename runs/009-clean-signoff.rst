Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 9c158b8, with an empty
build folder and an empty home, eight threads for the flow and four jobs
for the sign-off command. It rebuilt the technology files, synthesis, the
flow to GDS, the hand-off views and the project's own checks, then ran the
whole sign-off command. It took 53 minutes. Verdict::

   SIGNOFF OPEN aim (not signed off): 27 passed; open: sdc;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder; it passed in
run 008 in the working tree. The record check passed all 22 items against
``runs/signoff.csv``. The final DEF and the routed netlist came out
identical to run 008's byte for byte, and the GDS's records differ only in
their dates, so every layout figure repeats.

Against run 008 the testbench has two more checks, and the project's
clock report judges both modes at each corner.

============================== ================ ================
Figure                         Run 008          Run 009
============================== ================ ================
mutants caught, all / control  93.3% / 90.0%    100% / 90.0%
line and branch coverage       99.9% / 98.4%    99.9% / 98.4%
bench runs, total              46 s             49 s
setup, func, SS_eol            +59.0 ps         +59.0 ps
hold, func, FF                 +12.2 ps         +12.2 ps
static drop, worst rail        1.87%            1.87%
============================== ================ ================

The two survivors left are in the control draw: the heap's turn increment
(``request_turn + 2'd1`` with bit 0 inverted) and bit 4 of the heap
queue's read pointer inverted at the flop's output. The first gives one
bank's insert requests fixed priority. A refused insert waits in the
owed-insert map and still fires on time, and the specification does not
fix the order among banks, so no check can name the right one. The second
is, by reasoning, read correctly in every issue slot from reset on; the
command's proof did not decide it within its time.

The open sdc items are the scan ports in mode ``func``, which the
specification's limits budget in mode ``shift`` only.

Report excerpt
--------------

The command's summary lines, in the order the checks ended (the lock
check's line, not applicable in the clone, is left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 693 s
   PASS  power        4 of 4 items passed, 754 s
   PASS  bench        13 of 13 items passed, 1133 s
   PASS  electrical   13 of 13 items passed, 1176 s
   PASS  parasitics   3 of 3 items passed, 1179 s
   PASS  slack        36 of 36 items passed, 1184 s
   PASS  corners      13 of 13 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  macros       19 of 19 items passed, 1218 s
   PASS  rtl          6 of 6 items passed, 1575 s
   PASS  exceptions   3 of 3 items passed, 1867 s
   PASS  constrained  19 of 19 items passed, 1867 s
   PASS  clocks       16 of 16 items passed, 1868 s
   OPEN  sdc          21 of 23 items passed, 1868 s
   PASS  routing      6 of 6 items passed, 2104 s
   PASS  gatesim      18 of 18 items passed, 2157 s
   PASS  drc          3 of 3 items passed, 2644 s
   PASS  mutants      2 of 2 items passed, 2794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s

The binding slack items of both modes::

   setup/func/SS_eol    0.059009 ns
   hold/func/SS_eol     0.027989 ns
   hold/func/FF         0.01223 ns
   setup/shift/SS_eol   0.62515 ns
   hold/shift/FF        0.01223 ns
