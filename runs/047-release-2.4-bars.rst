Run 047: release bars of release 2.4
====================================

``signoff run signoff/aim.toml --release -j 4 --out build/signoff/release``
on run 046's build (commit ed0fa65, the lock beside the checkout), from
06:21:07 to 07:35:17 on 2026-12-28 (74 minutes, beside run 048 and a CI
run on the same machine). Its own output folder kept run 046's reports and
mutant table. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 864 s
   PASS  bench        13 of 13 items passed, 1828 s
           note: the runs took 102 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1838 s
   PASS  clocks       16 of 16 items passed, 1923 s
   PASS  power        4 of 4 items passed, 2176 s
   PASS  ir           2 of 2 items passed, 2767 s
   PASS  gatesim      18 of 18 items passed, 2818 s
   PASS  drc          3 of 3 items passed, 3612 s
   PASS  mutants      2 of 2 items passed, 3928 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 508 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(The other passing checks are placement, size, structure, design, grid,
crossings, equiv, lvs, parasitics, electrical, corners, rtl, macros,
constrained, sdc, exceptions and routing.) The release bars take no
pending row, and nothing was open. The record check passed on all 23
figures against ``runs/signoff.csv`` as run 046 wrote it. Every figure of
the report equals run 046's except the testbench's simulation time (102 s
with the CI run and run 048 on the same cores, against 71 s). The mutant
table equals run 046's mutant by mutant (``make mutants-compare
MUTANTS_BEFORE=build/signoff/aim/mutants/mutants.csv
MUTANTS_AFTER=build/signoff/release/mutants/mutants.csv``: 29 of 30 and 18
of 20, MUTANTS SAME OR BETTER); against run 026's it reports the same six
line-moved mutants as run 046 does.

Release 2.4 is signed off: run 046 passed and its bars passed.
