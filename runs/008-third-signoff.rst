Third whole sign-off run
========================

The sign-off command ran every check, with ``--record``, on the final layout
of commit b3e10f7 (scan enable repaired again after global routing, short
SRAMs' via arrays limited to six columns). The layout was rebuilt from
synthesis by ``make finish views`` and the project's own checks passed
before it. It took 36 minutes with six jobs, in up to 37 GB. Verdict::

   SIGNOFF FAIL aim (not signed off): 27 passed; failed: record; open: sdc;
   not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only on its own pending row: it wrote the twenty
main figures into ``runs/signoff.csv`` and found nothing failing under
``aim:record``, so the row was removed with the file's first commit. With
that, the only open item is ``sdc`` (the scan ports in mode ``func``).
Against run 006, drc and electrical now pass.

Figures
-------

=================================== ===================================
Figure                              Value
=================================== ===================================
setup slack, func, SS_eol / TT / FF +59.0 / +249.7 / +325.3 ps
hold slack, func, FF / TT / SS_eol  +12.2 / +19.8 / +28.0 ps
setup slack, shift, SS_eol          +625.1 ps
clock arrival, skew (SS_eol)        287.8 ps mean, 24.4 ps
clock slew at register pins (TT)    30.8 ps
port skew (clk, SS_eol)             11.9 ps
slew and capacitance                no pin over, worst slew 78.0 ps at SS_eol
static drop, VSS / VDD              1.87% (13.1 mV) / 1.30% (9.1 mV)
power on the workload (TT)          59.0 mW, of it 41.7 mW in the SRAMs
line and branch coverage            99.9%, 98.4%
mutants caught                      93.3% of 30, 90.0% of 20
placed cells, utilization           104,433, 57.3%
wire length, vias                   668,178 um, 983,436
router markers, judged DRC markers  0, 0
=================================== ===================================

Timing, drop and power rest on the SRAMs' typical-only views and their
specified powers, so they are estimates. The DRC deck ran on 97 of the
die's 483 windows, as the command draws them; 50,623 markers lie in the 17
rules that stock blocks break too and were not judged. The flow's own
report on the same layout gives +43.3 ps of setup at SS_eol; the sign-off
figure is higher because it extracts afresh.

Surviving mutants
-----------------

The draw left four survivors. The scores are above the bars, but each
survivor is owed a better test:

============= ============================================================
Survivor      Change
============= ============================================================
1 (all)       owed map of bank 2: one byte's OR term inverted in the
              first-group search (``aim_heap_owed``)
11 (all)      fire unit: bit 1 of the grant pointer stuck at 0
              (``aim_fire``)
95 (control)  heap: bit 0 of the turn increment inverted
              (``aim_heap``, ``request_turn``)
100 (control) heap queue: bit 4 of the read pointer inverted
              (``aim_heap_queue``)
============= ============================================================

The bench's nine runs took 46 s together, over the 40 s that the command
advises, so gate simulation and mutants are slower than they need be.
