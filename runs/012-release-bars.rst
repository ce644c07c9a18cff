Release bars
============

``signoff run signoff/aim.toml --release`` ran on run 011's build folder,
in the clean checkout of commit 85fedd1 with run 011's ``signoff.csv`` in
place. A release runs every check and leaves nothing open; the record
check then compares the run's figures with ``signoff.csv``. It took 49
minutes with four jobs. Verdict::

   SIGNOFF PASS aim: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The record check passed all 22 items, so every main figure of run 011
repeated within 2%. The same command on run 010's layout (commit 42876dc)
before the record was written afresh failed only on record, whose setup
slack of +83.4 ps lay outside 2% of the old record's +59.0 ps.

The drc check of every run draws 97 of the die's 483 windows of 10 um. Two
more draws ran with ``--only drc`` on run 011's GDS, with seeds 2 and 3,
and passed with no judged marker (49,356 markers in rules that stock
blocks break too with seed 2). The draws may overlap, so the number of
distinct windows checked is not known.

Report excerpt::

   PASS  slack        36 of 36 items passed, 914 s
   PASS  bench        13 of 13 items passed, 1802 s
   PASS  gatesim      18 of 18 items passed, 2335 s
   PASS  drc          3 of 3 items passed, 2750 s
   PASS  mutants      2 of 2 items passed, 2928 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
