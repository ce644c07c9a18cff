Run 033: the 875 MHz part of release 2.1
========================================

Both ran on run 031's build (commit 17cda93, the lock beside the checkout)
after its ``make signoff``, beside run 032, on 2026-12-27.

Timing, power and coverage
--------------------------

``make grade-875`` (05:21:13 to 05:47:39) wrote a configuration whose
design.json and SDCs carry the 1.1428 ns period (``scripts/grade_config.py``,
``build/grade/grade.toml``) and ran the sign-off command's timing, power
and coverage checks on run 031's final database::

   figures: power_mw=33.211 period_ns=1.1428 setup_slack_ns=0.1912 hold_slack_ns=0.01067 timed_endpoints=66808 exceptions=32 excepted_endpoints=340 max_delays_ns=1.1428
   SIGNOFF PARTIAL grade (not signed off): 10 passed; not run: lock, design, bench, mutants, ...

Every check that ran passed: coverage, power, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. PARTIAL is the
verdict of a run limited with ``--only``; the 1 GHz run 031 is the whole
sign-off of the same layout.

The drop
--------

``signoff run build/grade/grade.toml --only ir -j 4 --out
build/signoff/grade-ir`` (05:21:45 to 05:41:43), the command that ``make
grade-875-drop`` (commit 3bd34a9, added after the release commit) runs.
The drop check built its own activity from the workload run at
``+period_ns=1.1428`` and timed power with the clock at 1.1428 ns::

   PASS  ir           2 of 2 items passed, 1193 s
   drop/VDD pass 0.76614 % (at most 2), 5.36 mV at clkbuf_4_6__f_clk (144.774, 116.91)
   drop/VSS pass 0.69729 % (at most 2), 4.88 mV at clkbuf_6_0__f_clk (14.904, 126.36)

Figures
-------

=========================================== ============ ============ ============
Figure                                      2.0 at 875   2.1 at 875   2.1 at 1 GHz
                                            MHz (run     MHz (run     (run 031)
                                            028)         033)
=========================================== ============ ============ ============
setup func SS_eol / TT / FF, ps             +191.2 /     +191.2 /     +48.4 /
                                            +312.2 /     +312.2 /     +169.4 /
                                            +360.6       +360.6       +217.8
setup shift SS_eol / TT / FF, ps            +530.5 /     +530.5 /     +387.7 /
                                            +719.2 /     +719.2 /     +576.4 /
                                            +807.6       +807.6       +664.8
hold FF / TT / SS_eol, ps                   +10.7 /      +10.7 /      +10.7 /
                                            +17.8 /      +17.8 /      +17.8 /
                                            +27.4        +27.4        +27.4
power outside the SRAMs, traffic window, mW 9.307        9.307        10.506
power in all, traffic window, mW            33.211       33.211       35.756
static drop VDD / VSS, %                    not run      0.766 /      0.849 /
                                                         0.697        0.776
coverage, lines / branches, %               99.86 /      99.86 /      99.86 /
                                            98.14        98.14        98.31
=========================================== ============ ============ ============

Every figure of the command's report equals run 028's, which timed and
measured the same layout with release 2.0's testbench. The coverage is
measured with the fixed testbench at 1.1428 ns, all nine runs passing:
1,429 of 1,431 lines (not ``rtl/aim_regs.sv`` 156 and 157) and 580 of 591
branches, one branch fewer than at 1.0 ns. The power outside the SRAMs is
the power in all less the SRAM views' 23.904 mW. The drop follows the
power and is 10% below the 1 GHz traffic window's on both rails; it is the
first drop figure of the 875 MHz part.

Every power and drop figure rests on the SRAMs' typical views and is an
estimate. Not run: power and drop at any corner but TT, glitch power, the
heap power window at 875 MHz.
