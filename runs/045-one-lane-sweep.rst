Run 045: the one-lane sweep under spread traffic, and release 2.4's layout
==========================================================================

With one lane (``LANES`` = 1, the released configuration) a vector bank
could sweep only in one of its two read slots, one cycle in four, so that
the two banks of a read phase never offered the lane two rows at once.
Events always take a read slot first. Spread traffic that reached each
bank in the phase of that slot took every sweep slot while the bank's
other read slot stood idle, and the sweep ran until the traffic stopped:
every later window close was an overrun and no vector's thresholds
followed its traffic. This run adds a failing test, changes the RTL, and
lays out the changed design.

What was run
------------

- The vector-state unit bench (``tests/unit/run_vstate.sh``, one and two
  lanes) with its new test, on the RTL of commit 837029f (release 2.3's)
  and on the changed RTL of commit aaeff1e, 2026-12-28.
- ``make finish THREADS=8`` from an empty build folder on aaeff1e's
  sources, then ``make views check-floorplan check-grid check-spares
  clock-report slvt-share check-handoff``, ``make census`` and ``make
  power-breakdown POWER_THREADS=2`` on the same build; ``make layout-release-hashes`` wrote the hash files of commit
  ed0fa65 from it.
- The sign-off command's ``--only placement,slack,electrical,clocks,
  routing,power,ir -j 4`` on the same build, beside run 046's sign-off,
  to see early whether the layout holds.
- On a separate build folder: ``make test-python unit function-mutants
  bench-sim reset-sim-rtl reset-sim-random bench-periods``.

The test
--------

One plain event every fourth cycle into each vector bank, each bank on
one cycle of four, for all 24 assignments of the four cycles to the four
banks; a window close 200 cycles into the traffic; the sweep must end
within the bound while the traffic runs, and no event channel may stall.
The bounds are the specification's figures plus 64 cycles: 1,024 + 64
with two lanes, 2,048 + 64 with one. The rows that take the traffic are
read back afterwards, since which window each event fell in depends on
when its row was swept; every other row is still compared with the
bench's model at the end.

=================================== ============================ ============================
Build                               RTL of 837029f (release 2.3) RTL of aaeff1e
=================================== ============================ ============================
one lane: assignments failed        22 of 24, the sweep still    0 of 24
                                    running 2,113 cycles after
                                    the close
one lane: longest sweep             not ended within the bound   2,049 cycles
two lanes: assignments failed       0 of 24                      0 of 24
two lanes: longest sweep            1,025 cycles                 1,025 cycles
=================================== ============================ ============================

The two assignments that passed before the change (banks 0, 2, 1, 3 and
3, 0, 2, 1 on cycles 0 to 3) give the two banks of each read phase their
events in different read slots; by the slot rule each then met its events
in the other's sweep slot and swept in its own. With one lane after the
change, the longest sweep comes where the two banks
of a read phase meet their events in the same cycle: the pair then has
one free lane start in four cycles for its 512 rows.

The change
----------

Each read cycle is the home slot of one bank of its pair (the slot in
which it alone could sweep before). The home bank sweeps there first, and
the other bank of the pair sweeps in that slot when the home bank makes no
sweep claim. The claim is made from the home bank's own state (its idle
slot, the rotation over checks, sweep and indirect commands, its fetch and
indirect requests), so the two banks' choices never depend on each other,
and the lane still starts at most one row a cycle. New assertions: a bank's
sweep in its home slot equals its claim, no bank sweeps in a slot that its
pair claimed, and each lane is offered at most one sweep row a cycle; none
fired in the unit bench, the testbench's runs in the four-state simulator
or the reset runs. Two lanes behave as before. The sweep state's clock gate
now opens in every idle read slot while a sweep is pending.

The bench's cycle limit rose from 50,000 to 140,000 (a passing run ends at
68,161 cycles with one lane, 49,257 with two), and the watchdog test of
the bench (``tests/test_vstate_watchdog.py``), which named 50,000, failed
in ``make test-python`` until it read the limit from the bench (commit
22866dd). The release commit ed0fa65 still holds the test that names
50,000; no layout or sign-off step runs it.

Layout
------

Synthesis gave 78,999 cells (release 2.3: 78,929), 23,110 um2 before the
layout, 15,885 flops. The flow is release 2.3's, unchanged; the placement
differs from release 2.3's throughout, since the netlist does.

=============================================== =================== ===================
Figure                                          Release 2.3         Run 045
                                                (runs 041, 042)
=============================================== =================== ===================
repair cells / area (census, net)               14,279 / 1,470.5    12,218 / 1,439.3
cell area (census, the sign-off command's       14,266.2 um2        14,251.8 um2
measure)
hold buffers (census)                           4,337               4,610
setup at SS_eol, the flow's final report        +29.3 ps            +39.3 ps
hold at FF, the flow's final report             not read            +12.2 ps
clock insertion, skew, clock slew (SS_eol,      319.3, 47.9, 54.8   304.0, 28.2, 48.7
the own clock report)                           ps                  ps
clock nets above the leaf level                 242 (236 + 6)       262 (255 + 7)
port buffers on clk / pclk                      one / none          none / none
SLVT share (flow report)                        4.8%                4.0%
router markers, antenna                         0, 0                0, 0
=============================================== =================== ===================

Neither clock pin gets a buffer under the ECO stage's rule (root input
slew 46.7 ps on ``clk`` and 48.3 ps on ``pclk`` at ``SS_eol``, within
50 ps), so both pins drive their tree's root, a BUFx12 at the pin. Every
own check passed: floorplan, grid, spare groups, clock report, SLVT, and
the hand-off checks with the abstract equal to release 1.2's and all 390
model arcs within 10 ps at every corner. The partial sign-off run passed
all seven checks it ran (placement, electrical, slack, clocks, routing,
power, ir), with the figures that run 046 then gave.

Separate build: the model and script tests passed but for the watchdog
test above (251 of 252; it passed after 22866dd), the unit benches, the
sign-off command's lock, design, bench and mutants checks, the testbench
in the four-state simulator, the reset runs, and the benches at three
periods all passed.

Figures rest on the SRAMs' typical views (estimates). Run 046 signs off
the layout.
