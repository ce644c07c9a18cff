Run 044: the 875 MHz part of release 2.3
========================================

Both steps ran on run 042's build (commit b95f7d5, the lock beside the
checkout) after its ``make signoff``, beside run 043, on 2026-12-27:
``make grade-875 THREADS=8`` from 14:55:04 to 15:15:52, then ``make
grade-875-drop THREADS=8`` to 15:28:32.

Timing, power and coverage
--------------------------

``make grade-875`` wrote a configuration whose design.json and SDCs carry
the 1.1428 ns period (``scripts/grade_config.py``,
``build/grade/grade.toml``) and ran the sign-off command's timing, power
and coverage checks on run 042's final database::

   figures: power_mw=32.898 period_ns=1.1428 setup_slack_ns=0.17562 hold_slack_ns=0.011624 timed_endpoints=66808 exceptions=32 excepted_endpoints=340 max_delays_ns=1.1428
   SIGNOFF PARTIAL grade (not signed off): 10 passed; not run: lock, design, bench, mutants, ...

Every check that ran passed: coverage, electrical, parasitics, slack,
corners, power, constrained, clocks, exceptions and sdc. PARTIAL is the
verdict of a run limited with ``--only``; the 1 GHz run 042 is the whole
sign-off of the same layout.

The drop
--------

``make grade-875-drop`` ran ``signoff run build/grade/grade.toml --only ir
-j 4 --out build/signoff/grade-ir``, with the drop check's own activity
from the workload run at ``+period_ns=1.1428`` and the clock at
1.1428 ns::

   PASS  ir           2 of 2 items passed, 756 s
   drop/VDD pass 0.80771 % (at most 2), 5.65 mV at clkbuf_2_0_0_clk (56.916, 82.89)
   drop/VSS pass 0.833 % (at most 2), 5.83 mV at clkbuf_leaf_9_clk (11.988, 119.88)

Figures
-------

=========================================== ====================== ======================
Figure at 875 MHz                           Release 2.2 (run 038)  Release 2.3 (run 044)
=========================================== ====================== ======================
setup, func, SS_eol / TT / FF               +172.7 / +296.0 /      +175.6 / +301.9 /
                                            +347.6 ps              +352.6 ps
setup, shift, SS_eol                        +568.9 ps              +574.0 ps
hold, FF / TT / SS_eol                      +10.1 / +19.6 /        +11.6 / +19.2 /
                                            +30.1 ps               +29.9 ps
power outside the SRAMs, traffic window     9.274 mW               8.903 mW
power in all, in the SRAM views             33.179, 23.905 mW      32.898, 23.995 mW
clock's share                               not read               3.091 mW
static drop, VDD / VSS                      0.77% / 0.86%          0.81% / 0.83%
coverage, lines / branches (1.1428 ns)      99.86% / 98.14%        99.86% / 98.14%
=========================================== ====================== ======================

Power and drop rest on the SRAMs' typical views (estimates). The figures
are of the same final database as run 042's; the moves against release
2.2 have run 042's causes and were not traced further at this period.
