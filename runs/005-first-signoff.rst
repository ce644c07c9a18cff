First whole sign-off run
========================

The sign-off command ran every check (``signoff run signoff/aim.toml -j 4``)
on the layout of run 004 (commit 924214a, final DEF and GDS of 20:42). It
took 48 minutes. Verdict::

   SIGNOFF FAIL aim (not signed off): 21 passed; failed: rtl, structure,
   crossings, ir, drc, electrical, record; open: sdc

Passed: lock, size, placement, design, grid, lvs, parasitics, slack (setup,
hold, recovery, removal and pulse width in modes ``func`` and ``shift`` at
``SS_eol``, ``TT`` and ``FF``), corners, coverage, equiv, power, exceptions,
clocks, constrained, bench, routing, macros, gatesim, mutants and goals.

Failures and what followed
--------------------------

============ ============================================================ ===============================================
Check        Report                                                       Cause and fix
============ ============================================================ ===============================================
electrical   1,038 pins over 100 ps at SS_eol, worst 247 ps, all on       Both modes hold ``scan_en`` constant by case
             the scan enable (``.../SE``)                                 analysis, which repair passes by. The enable is
                                                                          now repaired with the case analysis lifted,
                                                                          after the chains are stitched (commit 04dc719).
structure    28 unread inputs                                             Reserved field bits, ``paddr[1:0]``, ``pprot``
                                                                          and ``scan_mode``, as the interface specifies;
                                                                          listed under allowed unread inputs.
crossings    85 crossings with no entry                                   The bridge's levels (synchronizer), holding
                                                                          and response registers (qualified) and both
                                                                          resets are listed with their reasons.
rtl          2,037 registers differ; RTL registers of a second lane       The RTL's default ``LANES`` was 2 while the
             have no partner                                              netlist was built with 1; the default is now 1.
ir           VDD 4.94% (34.6 mV), VSS 5.39% (37.7 mV), worst at the       Fed only at the block's M9 pins; the grid and
             level 7 heap macros                                          the sources are the next work.
drc          194 ``M5.AUX.3`` (M5 may not bend), 1,930 ``V7.M7.EN.1``     In the grid's via stacks; the next work.
             (V7 enclosure by M7)
record       no ``runs/signoff.csv``                                      Recorded once the run is clean.
sdc          scan ports in mode ``func`` (pending)                        The limits budget them in ``shift`` only.
============ ============================================================ ===============================================

The bench's nine runs took 54 s in all in this run, against the 40 s the
command advises; the backpressure run's stall past 1,023 ticks alone is
about 560,000 cycles.
