Run 043: release bars of release 2.3
====================================

``signoff run signoff/aim.toml --release -j 4 --out build/signoff/release``
on run 042's build (commit b95f7d5, the lock beside the checkout), from
14:50 to 15:50:31 on 2026-12-27 (60 minutes, beside run 044 and a CI run on
the same machine). Its own output folder kept run 042's reports and mutant
table. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1054 s
   PASS  coverage     3 of 3 items passed, 1220 s
   PASS  power        4 of 4 items passed, 1685 s
   PASS  bench        13 of 13 items passed, 1835 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       16 of 16 items passed, 1915 s
   PASS  ir           2 of 2 items passed, 2170 s
   PASS  gatesim      18 of 18 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 3076 s
   PASS  mutants      2 of 2 items passed, 3278 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 347 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(The other passing checks are placement, size, structure, design, grid,
lvs, equiv, crossings, macros, electrical, parasitics, corners, rtl,
constrained, exceptions, sdc and routing.) The release bars take no pending
row, and nothing was open. The record check passed on all 23 figures
against ``runs/signoff.csv`` as run 042 wrote it. Every figure of the
report equals run 042's except the testbench's simulation time. The mutant
table equals run 026's mutant by mutant (``make mutants-compare
MUTANTS_AFTER=build/signoff/release/mutants/mutants.csv``: 29 of 30 and 18
of 20, MUTANTS SAME OR BETTER).

Release 2.3 is signed off: run 042 passed and its bars passed.
