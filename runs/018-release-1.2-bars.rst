Release bars for release 1.2
============================

``signoff run signoff/aim.toml --release`` ran on run 017's build folder,
in the clean checkout of commit 275aa07 with run 011's ``signoff.csv`` in
place, its output in a folder of its own. A release runs every check and
leaves nothing open. It took 47 minutes with four jobs. Verdict::

   SIGNOFF PASS aim: 30 passed; not applicable: lock, antenna, rebuilt,
   levels

The frozen check compared the patched layout with the rebuilt start
again (0 cells added, removed, resized or moved, 30 nets rerouted), the
faults check caught the reverted RTL change in the ``indirect`` run, and
the record check passed all 22 items. The lock check had nothing to
compare in the clone's folder. No other DRC draw was made on this GDS.

Report excerpt::

   PASS  frozen       4 of 4 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  slack        36 of 36 items passed, 593 s
   PASS  bench        13 of 13 items passed, 1091 s
   PASS  rtl          6 of 6 items passed, 1598 s
   PASS  drc          3 of 3 items passed, 2507 s
   PASS  mutants      2 of 2 items passed, 2647 s
   PASS  faults       1 of 1 items passed, 182 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: lock, antenna, rebuilt, levels
