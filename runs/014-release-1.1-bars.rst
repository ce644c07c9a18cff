Release bars for release 1.1
============================

``signoff run signoff/aim.toml --release`` ran on run 013's build folder,
in the clean checkout of commit 39bb5f6 with run 011's ``signoff.csv`` in
place, its output in a folder of its own. A release runs every check and
leaves nothing open; the record check then compares the run's figures
with ``signoff.csv``. It took 59 minutes with four jobs. Verdict::

   SIGNOFF PASS aim: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The record check passed all 22 items, so every main figure of release 1.1
lies within 2% of release 1.0's. The lock check had nothing to compare in
the clone's folder. No other DRC draw was made on this GDS.

Report excerpt::

   PASS  slack        36 of 36 items passed, 926 s
   PASS  rtl          6 of 6 items passed, 2190 s
   PASS  bench        13 of 13 items passed, 2215 s
   PASS  gatesim      18 of 18 items passed, 2888 s
   PASS  drc          3 of 3 items passed, 3378 s
   PASS  mutants      2 of 2 items passed, 3553 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
