Run 030: development sign-off with the fixed testbench
======================================================

``make signoff THREADS=8`` ran on a clean checkout of commit bf0f8cd, with
the specification's lock beside the checkout and an empty build folder.
The commit is release 2.0's design with the fixed testbench (finding G8,
run 029), ``signoff/pending`` removed and three more planted faults. It
rebuilt the technology files, synthesis, the flow to GDS, the hand-off
views and the project's own checks, and then the whole sign-off command,
in 65 minutes (02:04 to 03:09). It is a development run: the testbench
was not locked, so it signs off no release. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 749 s
   PASS  bench        13 of 13 items passed, 1022 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      18 of 18 items passed, 2083 s
   PASS  mutants      2 of 2 items passed, 2712 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 356 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS aim: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands open. The bench check ran the nine runs at 1.0 ns, all
passing, and the coverage check measured the RTL at 1.0 ns for the first
time:

================== ======================== ==============================
Figure             1.0 ns (this run)        1.1428 ns (run 028)
================== ======================== ==============================
lines              99.86% (1,429 of 1,431)  99.86%
branches           98.31% (581 of 591)      98.14%
================== ======================== ==============================

The record check compared the run's 23 main figures with
``runs/signoff.csv`` as run 026 wrote it. Every one is equal, none merely
within 2%: setup +48.4 ps at ``SS_eol``, hold +10.7 ps, 10.506 mW outside
the SRAMs and 35.756 mW in all, 78,929 synthesized cells, 14,765 um2 of
cell area, 728,027 um of wire and the bench figures. The nine runs took
52 s in the bench check against run 026's 54.6 s, in which ``indirect``
stopped at its failure; the advised 40 s is still exceeded.

Same layout
-----------

``make signoff`` now stops after the flow unless the layout is release
2.0's (``make check-layout-release``)::

   final.def: OK
   results/6_final.v: OK
   GDS SAME: content without dates hashes to e2b65714b1982e3fcc3112e016a6a4f65ab02264211f1619b1e88ce8e4da1e58

The final DEF and the routed netlist hash as run 026's did
(``runs/release-2.0-layout.sha256``), and the GDS merged from them by the
same script holds the same records apart from its dates. Compared record
by record with run 026's GDS (``scripts/gds_compare.py``)::

   A .../r20/flow/final.gds: 16619184 records, BGNLIB modified 2026-12-26 22:34:20, accessed 2026-12-26 22:34:20
   B .../d30/flow/final.gds: 16619184 records, BGNLIB modified 2026-12-27 02:08:37, accessed 2026-12-27 02:08:37
   GDS SAME: 16619184 records, 338 structures, 339 date fields differ

The 339 date fields are the library's and the 338 structures' write
times. Every other byte is equal.

Faults and mutants
------------------

The faults check planted each fault in a copy of the project and caught
it with the run it names::

   row_read_swapped: caught by bench:run/test=indirect: BENCH FAIL indirect: vector 200 loaded count 0 time 0 at the close, profile 0 band 0 holds count 226 time 506
   close_other_band: caught by bench:run/test=indirect: BENCH FAIL indirect: vector 201 loaded count 118 time 630 at the close, profile 1 band 1 holds count 81 time 599
   close_other_profile: caught by bench:run/test=indirect: BENCH FAIL indirect: vector 204 loaded count 190 time 206 at the close, profile 4 band 4 holds count 158 time 878
   disabled_error_event: caught by bench:run/test=error: BENCH FAIL error: error event accepted at cycle 7910 never fired

``make mutants-compare MUTANTS_AFTER=build/signoff/aim/mutants/mutants.csv``
against run 026's table::

   draw all: 29 of 30 caught before, 29 of 30 now (equivalent and set-aside mutants not counted)
   draw control: 18 of 20 caught before, 18 of 20 now (equivalent and set-aside mutants not counted)
   MUTANTS SAME OR BETTER

The draw is run 026's mutant by mutant, and no verdict moved: 96.7% of
all and 90.0% in control logic, with the same three survivors.

Own checks
----------

Every own check in ``make signoff`` passed: floorplan (utilization 52.5%,
aspect 1.101, keep-out, pin sides, macros, 16 chains), grid, spare groups
(92 whole, none in use, 23.73 um worst against 25 um), clock report
(insertion 347.1 ps, skew 28.5 ps and worst slew 53.2 ps at ``SS_eol``;
257 nets above the leaf, none with wire on M1 to M5), SLVT share (5.2% of
107,873 cells), scan shift through all 16 chains of the routed netlist,
the reset runs (16 of 16 random starts, and 6 of 6 testbench reset runs
from random starts), equivalence of the RTL with the synthesized and routed
netlists, the hand-off checks (the abstract LEF equal to release 1.2's)
and the manifest (68 files, commit bf0f8cd clean).

Not run
-------

``--release`` and ``--record`` were not run: the release of the 1 GHz
grade is signed off from a recorded run once the fixed testbench is locked
again. ``make formal``, the drop at 875 MHz and power at corners other
than TT were not run, as in run 026. CI (``.ci/run`` with an empty home)
passed on commit d596630, the same sources with one more line in the tools
notes: 16 passed, 0 failed, in 22 minutes.

Weaknesses
----------

``scripts/gds_compare.py`` ignores bytes after ENDLIB, checks the order of
records only at the start of the stream, and does not check each record's
data type against its record type; two streams that share such a fault
compare equal. ``scripts/compare_mutants.py`` matches mutants by their draw
and change text, so a redrawn mutant with the same text is taken as the
same one.
