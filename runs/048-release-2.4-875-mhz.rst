Run 048: the 875 MHz part of release 2.4
========================================

Both steps ran on run 046's build (commit ed0fa65, the lock beside the
checkout) after its ``make signoff``, beside run 047, on 2026-12-28:
``make grade-875 THREADS=8 GRADE_THREADS=4`` from 06:21:06 to 06:43:30,
then ``make grade-875-drop THREADS=8 GRADE_THREADS=4`` to 06:59:16.

Timing, power and coverage
--------------------------

``make grade-875`` wrote a configuration whose design.json and SDCs carry
the 1.1428 ns period (``scripts/grade_config.py``,
``build/grade/grade.toml``) and ran the sign-off command's timing, power
and coverage checks on run 046's final database::

   figures: power_mw=33.304 period_ns=1.1428 setup_slack_ns=0.18421 hold_slack_ns=0.012218 timed_endpoints=66808 exceptions=32 excepted_endpoints=340 max_delays_ns=1.1428
   SIGNOFF PARTIAL grade (not signed off): 10 passed; not run: lock, design, bench, mutants, ...

Every check that ran passed: coverage, electrical, parasitics, slack,
corners, power, constrained, clocks, exceptions and sdc. PARTIAL is the
verdict of a run limited with ``--only``; the 1 GHz run 046 is the whole
sign-off of the same layout.

The drop
--------

``make grade-875-drop`` ran ``signoff run build/grade/grade.toml --only ir
-j 4 --out build/signoff/grade-ir``, with the drop check's own activity
from the workload run at ``+period_ns=1.1428`` and the clock at
1.1428 ns::

   PASS  ir           2 of 2 items passed, 943 s
   drop/VDD pass 0.93157 % (at most 2), 6.52 mV at clkbuf_leaf_16_clk (93.96, 123.39)
   drop/VSS pass 0.84829 % (at most 2), 5.94 mV at clkbuf_6_0__f_clk (11.394, 105.84)

Figures
-------

=========================================== ====================== ======================
Figure at 875 MHz                           Release 2.3 (run 044)  Release 2.4 (run 048)
=========================================== ====================== ======================
setup, func, SS_eol / TT / FF               +175.6 / +301.9 /      +184.2 / +305.3 /
                                            +352.6 ps              +354.6 ps
setup, shift, SS_eol                        +574.0 ps              +743.4 ps
hold, FF / TT / SS_eol                      +11.6 / +19.2 /        +12.2 / +19.0 /
                                            +29.9 ps               +24.3 ps
power outside the SRAMs, traffic window     8.903 mW               9.244 mW
power in all, in the SRAM views             32.898, 23.995 mW      33.304, 24.060 mW
clock's share                               3.091 mW               3.380 mW
static drop, VDD / VSS                      0.81% / 0.83%          0.93% / 0.85%
coverage, lines / branches (1.1428 ns)      99.86% / 98.14%        99.86% / 98.14%
                                                                   (1,432/1,434,
                                                                   581/592)
=========================================== ====================== ======================

Power and drop rest on the SRAMs' typical views (estimates). The figures
are of the same final database as run 046's; the moves against release
2.3 have run 046's causes (the power mostly in the clock tree) and were
not traced further at this period.
