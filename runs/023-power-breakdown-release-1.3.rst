Power of release 1.3 on the workload run, by window, unit, class and SRAM
=========================================================================

``make power-breakdown`` on run 021's layout (the first clean run's build,
whose final DEF equals run 021's byte for byte) ran the sign-off
command's power check over the whole workload run, its traffic window and
the stretch before it, as run 019 did on release 1.2's layout. The three
windows ran side by side at three threads each, in about ten minutes.
Every figure rests on the SRAMs' typical-only views and is an estimate.

=========================== ============ ============ ============
Window                      Whole run    Traffic      Before traffic
=========================== ============ ============ ============
power outside the SRAMs     5.591 mW     9.271 mW     3.113 mW
SRAM views and fixed        17.922 mW    23.957 mW    13.996 mW
in all                      23.513 mW    33.229 mW    17.109 mW
release 1.2, outside SRAMs  17.342 mW    20.729 mW    15.243 mW
release 1.2, in all         59.022 mW    62.742 mW    56.683 mW
=========================== ============ ============ ============

Outside the SRAMs on the traffic window the clock tree's buffers draw
2.84 mW, the 15,567 gated flops 1.67 mW and the 502 flops still clocked in
every cycle 0.61 mW; repair buffers draw 1.95 mW and the synthesized
logic 1.58 mW. The vector state is the largest unit (4.79 mW with its
share of the tree), then the context banks (2.28 mW). The heap draws
0.92 mW, the same on every window, since on the traffic window it is not
accessed. Before the traffic the block draws 3.11 mW outside the SRAMs,
a fifth of release 1.2's, because almost every register stops when no
completion moves.

Each SRAM's view now charges only the cycles that reach its clock pin: on
the traffic window the context banks' SRAMs 1.27 to 1.28 mW of internal
power at a chip enable share of 0.54, the vector banks' 1.19 to 1.56 mW
at 0.50 to 0.66, and the heap's none, so each draws its leakage
(0.129 mW) and the specification's fixed figure. The ``power_mw`` that
run 021 recorded is the traffic window's, which the configuration's
``[power]`` table names.

The full tables are written by ``scripts/power_breakdown.py`` into
``build/power/breakdown.rst``; run 019 has release 1.2's.
