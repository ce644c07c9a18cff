Run 041: port buffers at their pins, and the hold model of one input
====================================================================

Run 040 stopped at the hand-off models check because the port buffers of
placement had moved into the logic. This run lays out the flow with those
buffers moved to the core point nearest their pins before the placement's
repair (``flow/scripts/port_buffers.tcl``, commit 53e68dc; the flow is
otherwise commit 03975eb's) and checks it.

What was run
------------

- ``make finish THREADS=8`` from an empty build folder, with the
  synthesized netlist of the same sources, 2026-12-27; then ``make
  views check-handoff``, ``make census``, ``make scan-sim`` on the final
  netlist and ``make power-breakdown POWER_THREADS=2`` (with the census's
  classes).
- The sign-off command's ``--only clocks,slack,electrical,power,timing -j
  4`` on the final database: no sign-off, since ``make signoff`` stops
  at the layout check, which names release 2.2.
- The failing arc's paths in sta on the block (``scripts/port_timing.tcl``
  with path reports added, in a scratch copy), and the arc's tables in the
  written model.

Results
-------

=============================================== =================== ===================
Figure                                          Release 2.2         Run 041
                                                (runs 036, 039)
=============================================== =================== ===================
repair cells / area (census, net)               26,029 / 1,960.8    14,279 / 1,470.5
cell area (census, the sign-off command's       14,807.2 um2        14,266.2 um2
measure)                                                            (96.3%)
placed cells                                    108,357             98,771
hold buffers                                    4,788               4,337
setup, func, SS_eol / TT / FF (sign-off)        +29.9 / +153.2 /    +32.8 / +159.1 /
                                                +204.8 ps           +209.8 ps
setup, shift, SS_eol                            +426.1 ps           +431.2 ps
setup at SS_eol, the flow's final report        +26.3 ps            +29.3 ps
hold, FF / TT / SS_eol                          +10.1 / +19.6 /     +11.6 / +19.2 /
                                                +30.1 ps            +29.9 ps
power outside the SRAMs, traffic window, TT     10.472 mW           10.051 mW
repair's power, traffic window                  2.268 mW            1.527 mW
clock insertion, skew, clock slew (SS_eol)      309.8, 36.1, 49.1   319.3, 47.9, 54.8
                                                ps                  ps
SLVT share                                      4.1%                4.8%
wire length, router markers                     727,993 um, 0       620,132 um, 0
port nets over 20 um, longest                   11, 27.6 um         0, 18.6 um
hand-off models at SS_eol, largest gaps         +7.22 ps hold,      +14.62 ps hold
                                                -7.45 ps output     (``db_data[7]``),
                                                                    -1.27 ps output
the same, models timed input by input (below)   not run             -0.15 ps hold,
                                                                    -1.27 ps output
=============================================== =================== ===================

The partial run passed electrical, parasitics, slack, corners, power,
clocks, constraints, exceptions and SDC (9 of 9). ``make scan-sim``: all 16
chains shift, no mismatch. The starting utilization is 52.5%, as before.
Power rests on the SRAMs' typical views (estimates).

The models check
----------------

The views check, the abstract checks and the GDS check pass; the models
check passes at ``FF`` (largest gap +7.34 ps) and fails at ``SS_eol``
(``db_data[7]`` hold: model 166.48 ps, block 151.86 ps) and at ``TT``
(134.65 against 124.42 ps). Every clock-to-output arc now agrees within
1.3 ps.

In the block, ``db_data[7]`` passes two hold buffers and its port buffer,
then drives two inputs of one AO32 gate (A2 and A3) on its way to
``u_ingress.spare_pair[25]``. The block's hold requirement is 151.86 ps
for the rising input and 125.21 ps for the falling one (data at the
register 142.58 ps after the edge, clock at 262.79 ps, hold 5 ps). The
model's falling hold at zero slews is 166.48 ps, as if the data arrived at
the port buffer's output (100.67 ps) and the AO32 stage were left out: 41 ps
over the block. In release 2.2 the same port drove A1 and A3 of that gate,
and its gap was +7.22 ps. The model is pessimistic here, so a chip timed on
it would pad this input more than it needs; but the check's tolerance is
10 ps either way, and it stays.

The cause, found after the run
------------------------------

The layout tool times a signal that reaches two inputs of one gate as
switching both at once, which makes the gate faster than its tables;
OpenSTA, which gives the block's figures for this check, takes the inputs
one at a time. On a two-gate case (a port driving A2 and A3 of an AO32
before a flop, ``SS_eol``) the tool's falling data arrived at 17.98 ps and
OpenSTA's at 31.94 ps; with the tool's ``set_joint_inputs 0`` it times
31.94 ps too. The models are now written with that setting
(``tools/views_timer.tcl``, sourced by ``flow/scripts/views.tcl``,
commits 9c57165 and eb4b84a). On this layout the three models then agree
with the block on all 390 arcs at every corner: largest hold gap -0.15
ps, largest output gap -1.27 ps. The layout itself does not change, so its
hash files were written from this run's build (commit b95f7d5), and
release 2.3's sign-off is run 042.

Verdict
-------

The layout meets the cell area target (96.3% of release 2.2's) and misses
the repair target (75%), and holds setup, hold, power, the electrical and
clock checks, scan and, with the views written as above, the hand-off
models. It is the candidate for release 2.3.

Weaknesses
----------

- The failing arc of run 040 (``cpl_data[29]``'s hold) was not traced to
  the same cause; its layout was not rebuilt with the new views.
- The flow's own timing still takes such inputs as switching together,
  which sign-off does not; the layouts' hold margins are the sign-off
  command's.
- The repair fell by 490 um2 where run 039's C2 had 565: with the port
  buffers at their pins, global routing's setup repair added 3,468 cells.
