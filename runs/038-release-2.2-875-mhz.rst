Run 038: the 875 MHz part of release 2.2
========================================

Both steps ran on run 036's build (commit 045c1ad, the lock beside the
checkout) after its ``make signoff``, beside run 037, on 2026-12-27:
``make grade-875 THREADS=8`` from 08:58:46 to 09:16:28, then ``make
grade-875-drop THREADS=8`` to 09:28:58.

Timing, power and coverage
--------------------------

``make grade-875`` wrote a configuration whose design.json and SDCs carry
the 1.1428 ns period (``scripts/grade_config.py``,
``build/grade/grade.toml``) and ran the sign-off command's timing, power
and coverage checks on run 036's final database::

   figures: power_mw=33.179 period_ns=1.1428 setup_slack_ns=0.17271 hold_slack_ns=0.010147 timed_endpoints=66808 exceptions=32 excepted_endpoints=340 max_delays_ns=1.1428
   SIGNOFF PARTIAL grade (not signed off): 10 passed; not run: lock, design, bench, mutants, ...

Every check that ran passed: coverage, electrical, parasitics, slack,
corners, power, exceptions, clocks, constrained and sdc. PARTIAL is the
verdict of a run limited with ``--only``; the 1 GHz run 036 is the whole
sign-off of the same layout.

The drop
--------

``make grade-875-drop`` ran ``signoff run build/grade/grade.toml --only ir
-j 4 --out build/signoff/grade-ir``, with the drop check's own activity
from the workload run at ``+period_ns=1.1428`` and the clock at
1.1428 ns::

   PASS  ir           2 of 2 items passed, 748 s
   drop/VDD pass 0.76957 % (at most 2), 5.39 mV at clkbuf_leaf_2_clk (37.368, 125.55)
   drop/VSS pass 0.859 % (at most 2), 6.01 mV at clkbuf_leaf_14_clk (6.588, 112.86)

Figures
-------

=========================================== ============ ============ ============
Figure                                      2.1 at 875   2.2 at 875   2.2 at 1 GHz
                                            MHz (run     MHz (run     (run 036)
                                            033)         038)
=========================================== ============ ============ ============
setup func SS_eol / TT / FF, ps             +191.2 /     +172.7 /     +29.9 /
                                            +312.2 /     +296.0 /     +153.2 /
                                            +360.6       +347.6       +204.8
setup shift SS_eol / TT / FF, ps            +530.5 /     +568.9 /     +426.1 /
                                            +719.2 /     +744.7 /     +601.9 /
                                            +807.6       +827.8       +685.0
hold FF / TT / SS_eol, ps                   +10.7 /      +10.1 /      +10.1 /
                                            +17.8 /      +19.6 /      +19.6 /
                                            +27.4        +30.1        +30.1
power outside the SRAMs, traffic window, mW 9.307        9.274        10.472
power in all, traffic window, mW            33.211       33.179       35.723
clock power, traffic window, mW             not read     3.252        3.691
static drop VDD / VSS, %                    0.766 /      0.770 /      0.871 /
                                            0.697        0.859        0.961
coverage, lines / branches, %               99.86 /      99.86 /      99.86 /
                                            98.14        98.14        98.31
=========================================== ============ ============ ============

Setup at 875 MHz falls by 18.5 ps at ``SS_eol``, as at 1 GHz, on the same
doorbell port budget; the 142.8 ps of the longer period come on top of
the 1 GHz figure. The power outside the SRAMs is the power in all less
the SRAM views' 23.905 mW. The drop's worst points are the same leaf
buffers as at 1 GHz, and the VSS drop rose with the new tree as it did
there (run 036). The coverage is measured with the locked testbench at
1.1428 ns, all nine runs passing: 1,429 of 1,431 lines (not
``rtl/aim_regs.sv`` 156 and 157) and 580 of 591 branches.

Every power and drop figure rests on the SRAMs' typical views and is an
estimate. Not run: power and drop at any corner but TT, glitch power, the
heap power window at 875 MHz.
