Run 027: release bars of release 2.0
====================================

``signoff run signoff/aim.toml --release -j 4`` on run 026's build (commit
e3810b2, the lock beside the checkout), 39 minutes (23:34 to 00:13)::

   FAIL  bench        12 of 13 items passed, 897 s
   ERROR coverage     1 of 2 items passed, 603 s
   PASS  faults       1 of 1 items passed, 144 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL aim (not signed off): 28 passed; failed: bench, coverage; not applicable: frozen, antenna, rebuilt, levels

The release bars take no pending row, so the two rows that run 026 left
open fail here, and nothing else does: the testbench's ``indirect`` run at
1.0 ns (``run/test=indirect``) and the coverage check, whose runs include
it. The record check compared the run's figures with ``runs/signoff.csv``
as run 026 wrote it and passed on all 23. Release 2.0 is therefore not
signed off, and release 1.3 (run 022) is the last release whose bars
passed.
