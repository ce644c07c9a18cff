Run 032: release bars of release 2.1
====================================

``signoff run signoff/aim.toml --release -j 4 --out build/signoff/release``
on run 031's build (commit 17cda93, the lock beside the checkout), from
05:21:13 to 06:21:12 on 2026-12-27 (60 minutes, beside run 033 on the
same build). Its own output folder kept run 031's reports and mutant
table. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 1589 s
   PASS  coverage     3 of 3 items passed, 1619 s
   PASS  bench        13 of 13 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 1877 s
   PASS  gatesim      18 of 18 items passed, 2664 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  mutants      2 of 2 items passed, 3245 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 336 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars take no pending row, and nothing was open: every check
passed or had nothing to judge, and the report marks the run as a release
run with no check left out. The lock check again found 0 of 6 locked files
changed, and the record check passed on all 23 figures against run 026's.
Every figure of the report equals run 031's except the nine runs' wall
time in the bench check, 57.8 s against 49.2 s, taken while run 033 shared
the machine. The mutant table equals run 026's mutant by mutant (``make
mutants-compare MUTANTS_AFTER=build/signoff/release/mutants/mutants.csv``:
29 of 30 and 18 of 20, MUTANTS SAME OR BETTER).

Release 2.1 is signed off: run 031 passed and its bars passed. Release
1.3's bars (run 022) were the last to pass before them.
