Run 028: the 875 MHz part and the heap's power on run 026's layout
==================================================================

Both ran on run 026's build (commit e3810b2) after its ``make signoff``.

The 875 MHz part
----------------

``make grade-875`` wrote a configuration whose design.json and SDCs carry
the 1.1428 ns period (``scripts/grade_config.py``; crossing bounds 1142.8
ps and scan budget 457 ps, as release 1.3's) and ran the sign-off command's
timing, power and coverage checks on run 026's final database::

   figures: power_mw=33.211 period_ns=1.1428 setup_slack_ns=0.1912 hold_slack_ns=0.01067
   SIGNOFF PARTIAL grade (not signed off): 10 passed; not run: lock, design, ...

The first try named its configuration ``aim.toml`` and the design's pending
row for coverage then stood over a run in which nothing failed, which the
command refuses; the configuration now has a name of its own (commit
ed025be, copied into the build's checkout for this run).

=========================================== ============ ============ ============
Figure                                      Release 1.3  2.0 at 1 GHz 2.0 at 875
                                            (run 021)    (run 026)    MHz
=========================================== ============ ============ ============
setup func SS_eol / TT / FF, ps             +75.3 /      +48.4 /      +191.2 /
                                            +240.5 /     +169.4 /     +312.2 /
                                            +310.3       +217.8       +360.6
setup shift SS_eol / TT / FF, ps            +649.8 /     +387.7 /     +530.5 /
                                            +797.4 /     +576.4 /     +719.2 /
                                            +867.4       +664.8       +807.6
hold FF / TT / SS_eol, ps                   +11.8 /      +10.7 /      +10.7 /
                                            +21.5 /      +17.8 /      +17.8 /
                                            +31.2        +27.4        +27.4
power outside the SRAMs, traffic window, mW 9.271        10.506       9.307
power in all, traffic window, mW            33.229       35.756       33.211
coverage, lines / branches                  99.9 / 98.1  not measured 99.86 / 98.14
=========================================== ============ ============ ============

The same layout meets the 875 MHz part with 115.9 ps more setup at
``SS_eol`` than release 1.3, and draws 0.4% more power outside the SRAMs at
that clock. Hold does not depend on the period. Coverage is that of the
same RTL, all nine testbench runs passing at 1.1428 ns; the two lines not
covered are in the register file (``aim_regs.sv`` 156 and 157). The drop was
not run at 875 MHz, whose power is 7% below the 1 GHz traffic window's, on
which run 026 measured it.

The heap's SRAM levels in use
-----------------------------

``make power-heap`` built the sign-off command's flat final netlist with a
monitor of the heap SRAMs' chip enables (``tests/power/heap_sram_monitor.sv``)
in Verilator, with the options and seed of the power check's activity run,
ran the review run at 1.0 ns and took its busiest stretch of heap SRAM
accesses (``scripts/heap_window.py``): 412,992.5 to 456,390.5 ns, 22,009
accesses in 9,705 cycles (level 7 left 5,392, right 5,135, level 8 6,309,
level 9 5,173), the review run's heap load at the minimum time threshold
with about 1,019 vectors waiting. The power check then ran over that window
of the review run and over the traffic window of the workload run::

   heap: 43398 ns, power outside the SRAMs 5.562 mW, in all 21.781 mW, heap SRAM accesses 22009, heap SRAM internal 1.375 mW
   traffic: 30003 ns, power outside the SRAMs 10.506 mW, in all 35.756 mW, heap SRAM accesses 0, heap SRAM internal 0.000 mW

The traffic window's figures equal run 026's. The heap window is not a
full-load figure: completions arrive there at about 125 a kilocycle, so the
banks and lanes draw less while the heap's SRAMs and its logic draw more.
These figures are reported and not judged.

Not run: the drop at 875 MHz and for the heap window, the heap window at
875 MHz, and any corner but TT.
