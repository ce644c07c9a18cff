Run 029: the testbench at the core-to-APB clock ratio
=====================================================

Release 2.0's testbench failed its ``indirect`` run at 1.0 ns (run 026).
This run shows the cause, the testbench fixed at it (finding G8 in the
design review), and that no other verdict of the nine runs depends on the
ratio of the core clock to the 10 ns APB clock. RTL, constraints and
layout are release 2.0's.

Reproduction
------------

``make bench-trace TRACE_COMMIT=e3810b2`` builds release 2.0's testbench in
Verilator with the window probe beside it and runs ``indirect`` at 1.0 ns.
Its trace, each figure the bench's cycle at the end of the APB transfer::

   probe: window close at cycle 24890
   probe: command 2 on vector row 200 at cycle 26325
   probe: command 2 on vector row 207 at cycle 29755
   probe: window close at cycle 33082
   probe: command 0 on vector row 200 at cycle 34235
   probe: command 0 on vector row 207 at cycle 41095
   probe: window close at cycle 41274
   probe: command 0 on vector row 207 at cycle 41585
   BENCH FAIL indirect: vector 207 event average 37632, expected 43008 (cycle 41985, 419850000)

Row 207 was written at cycle 29,755, the close the bench models came at
33,082 and the next one at 41,274, 8,192 cycles later, before the second
read of row 207 (41,585). Each row is read twice, seven APB transfers a
read at about 70 core cycles each, so the checks of the eight rows take
about 8,900 cycles. The sign-off command's bench in run 026 failed on the
same line (``vector 207 event average 37632, expected 43008 (cycle 41985,
41985000)``). Run 026's record gave 29,774 and 41,601 for the write and
the failing read, as seen at the vector bank's row, a few cycles after the
command transfers end.

Periods
-------

``make bench-ratio BENCH_FAST_RUNS=all BENCH_RATIO_EXTRA=tests/bench/window_close_probe.sv``
ran the nine runs at five core periods, on release 2.0's testbench
(commit fe4a7aa) and on the fixed one (commit 9276998):

========= ============================ ============================
Period    release 2.0's testbench      fixed testbench
========= ============================ ============================
1.0 ns    8 of 9, ``indirect`` fails   9 of 9
0.997 ns  8 of 9, ``indirect`` fails   9 of 9
1.1428 ns 9 of 9                       9 of 9
0.9 ns    8 of 9, ``indirect`` fails   9 of 9
0.8 ns    8 of 9, ``indirect`` fails   9 of 9
========= ============================ ============================

At 0.8 ns release 2.0's testbench failed on row 206 (``vector 206 event
average 9408, expected 10752``), the close having come 8,192 cycles after
the modelled one at 41,288 while the reads ran to 51,007. With the fix the
raise to 65535 ended at 34,165 (1.0 ns) and 42,457 (0.8 ns), 1,083 and
1,169 cycles after the modelled close, and the write back to 16 was
followed by a close at the next tick (42,075 to 42,298 at 1.0 ns). The
design review's span table takes its figures from these traces. ``make
bench-sim`` ran the nine runs in the four-state simulator at 1.0 ns: 9 of
9 passed.

Premise check
-------------

``tests/test_bench_premise.py`` takes the raise out and runs ``indirect`` at
1.0 ns. The premise fires before any field is compared::

   BENCH FAIL indirect: bench: the read of vector row 206 ran to cycle 41005, past cycle 40707, where the next window close can start; the bench's own APB time broke the premise of its check

Faults, mutants and coverage at 1.0 ns
--------------------------------------

``signoff run signoff/aim.toml --only faults -j 4`` on commit 725dcf4's
sources (319 s)::

   PASS  faults       4 of 4 items passed, 319 s
   row_read_swapped: caught by bench:run/test=indirect: BENCH FAIL indirect: vector 200 loaded count 0 time 0 at the close, profile 0 band 0 holds count 226 time 506
   disabled_error_event: caught by bench:run/test=error: BENCH FAIL error: error event accepted at cycle 7910 never fired
   close_other_band: caught by bench:run/test=indirect: BENCH FAIL indirect: vector 201 loaded count 118 time 630 at the close, profile 1 band 1 holds count 81 time 599
   close_other_profile: caught by bench:run/test=indirect: BENCH FAIL indirect: vector 204 loaded count 190 time 206 at the close, profile 4 band 4 holds count 158 time 878

At 1.1428 ns the first two RTL faults fail the ``indirect`` run alone, and
the swapped words fail ``workload``, ``backpressure``, ``error`` and
``review`` too. No other run reads a profile entry of profiles 4 to 7 or of
bands 1, 3, 4 or 6 after a close, so a wrong band or profile address is
seen by ``indirect`` alone, which is listed as a weakness.

``signoff run signoff/aim.toml --only bench,mutants,coverage -j 8`` on the
fixed testbench ran while ``signoff/pending`` still held release 2.0's two
rows, so its bench and coverage checks failed only on those rows ("nothing
fails under the pending row"); every run passed, and the rows were removed
in commit 725dcf4::

   PASS  mutants      2 of 2 items passed, 398 s
   coverage lines:    99.86 % (at least 90), 1429 of 1431 covered
   coverage branches: 98.308 % (at least 90), 581 of 591 covered
   note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow

``make mutants-compare`` against run 026's table (``runs/026-mutants.csv``)::

   draw all: 29 of 30 caught before, 29 of 30 now (equivalent and set-aside mutants not counted)
   draw control: 18 of 20 caught before, 18 of 20 now (equivalent and set-aside mutants not counted)
   MUTANTS SAME OR BETTER

The draw is the same mutant by mutant and no verdict moved: 96.7% and
90.0%, as in run 026. Coverage at 1.0 ns stands beside run 028's at
1.1428 ns (99.86% lines, 98.14% branches). The nine runs took 60 s in the
bench check against run 026's 54.6 s, in which ``indirect`` stopped at its
failure after about 2 s; the advised 40 s is still exceeded.

Weaknesses
----------

The premise takes a close's start from the last STATUS read that found no
sweep running and, for a close that follows a known one, from the window
rule itself, so a design that closed early would show as a field mismatch
and not as a premise failure. The tick of guard is the bench's own margin.
The trace probe reaches inside the design for ``window_close`` and is a
diagnostic only; the testbench reaches nothing inside it.
