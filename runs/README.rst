Runs
====

Each row is a run that decided something. Timing is at ``SS_eol`` for setup
and ``FF`` for hold, in mode ``func``, with 5% OCV and the uncertainty.
Overflow and DRC count are blank until the design is routed.

===== ========== ============ =========== ========== ========= ======== ===== ========== ===========
Run   Commit     Stage        WNS (ps)    TNS (ns)   Hold (ps) Overflow DRC   Cell area  Record
===== ========== ============ =========== ========== ========= ======== ===== ========== ===========
001   cf2d9f1    synthesis    -124        -48.6      not run                  23,026 um2 001-first-synthesis.rst
001   6edf87d    synthesis    0.0         0.0        not run                  22,918 um2 001-first-synthesis.rst
002   cf2d9f1    placement    -138.1      -69.7      -4.1                     26,421 um2 002-first-placement.rst
002   7de98f1    placement    -15.6       -0.016     +2.1                     26,460 um2 002-first-placement.rst
===== ========== ============ =========== ========== ========= ======== ===== ========== ===========

Synthesis timing uses ideal clocks and no wires. Placement timing uses
estimated parasitics and ideal clocks, before clock tree synthesis and
timing repair.
