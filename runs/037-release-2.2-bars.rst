Run 037: release bars of release 2.2
====================================

``signoff run signoff/aim.toml --release -j 4 --out build/signoff/release``
on run 036's build (commit 045c1ad, the lock beside the checkout), from
08:58 to 09:51:51 on 2026-12-27 (53 minutes, beside run 038 on the same
build). Its own output folder kept run 036's reports and mutant table.
Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 712 s
   PASS  coverage     3 of 3 items passed, 1170 s
   PASS  bench        13 of 13 items passed, 1186 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       16 of 16 items passed, 1228 s
   PASS  power        4 of 4 items passed, 1518 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  gatesim      18 of 18 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2527 s
   PASS  mutants      2 of 2 items passed, 2791 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 381 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars take no pending row, and nothing was open: every check
passed or had nothing to judge, and the report marks the run as a release
run. The lock check again found 0 of 6 locked files changed, and the record
check passed on all 23 figures against ``runs/signoff.csv`` as run 036
wrote it. Every figure of the report equals run 036's except the nine
runs' wall time in the bench check, 50 s against 42 s, taken while run 038
shared the machine. The mutant table equals run 026's mutant by mutant
(``make mutants-compare
MUTANTS_AFTER=build/signoff/release/mutants/mutants.csv``: 29 of 30 and 18
of 20, MUTANTS SAME OR BETTER).

Release 2.2 is signed off: run 036 passed and its bars passed.
