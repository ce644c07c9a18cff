Second whole sign-off run
=========================

The sign-off command ran every check on the final layout of commit e1a78bb
(grid with 6.4 um M9 pitch and 0.4 um M8 straps, bump sources for the drop
check). It took 36 minutes with six jobs. Verdict::

   SIGNOFF FAIL aim (not signed off): 25 passed; failed: drc, electrical,
   record; open: sdc

Against run 005, structure, crossings, rtl and ir now pass.

Figures
-------

================================== =========================
Figure                             Value
================================== =========================
setup slack, func, SS_eol / TT/ FF +66.3 / +242.5 / +309.7 ps
hold slack, func, FF / TT / SS_eol +11.4 / +18.1 / +24.9 ps
setup slack, shift, SS_eol         +619.2 ps
clock latency, skew (SS_eol)       250.8 ps, 25.8 ps
clock slew at register pins (TT)   33.0 ps
port skew                          9.2 ps
static drop, worst net             1.55% (10.9 mV)
power on the workload (TT)         59.0 mW, of it 41.7 mW in the SRAMs
line and branch coverage           99.9%, 98.4%
mutants caught                     93.3% of 30, 90.0% of 20
placed cells, utilization          102,243, 57.3%
================================== =========================

The drop and power rest on the SRAMs' typical-only views and their
specified powers, so they are estimates.

Failures
--------

============ ============================================================ ===============================================
Check        Report                                                       Cause and next step
============ ============================================================ ===============================================
electrical   696 pins over 100 ps at SS_eol, worst 276 ps, all on the     The scan enable tree built after stitching
             scan enable tree                                             degrades through the later repairs, which pass
                                                                          the constant net by. It is repaired again after
                                                                          the tree (commit a24fafb); on that layout 20
                                                                          pins at SS_eol remain over, worst 272 ps, behind
                                                                          buffers that timing repair added later.
drc          3 markers of ``M7.W.2`` (M7 wider than 640 nm) at the        The full via arrays of the short SRAMs draw M7
             level 7 heap SRAMs                                           pads as wide as the 1.6 um M9 strap; the arrays
                                                                          are limited to six columns.
record       no ``runs/signoff.csv``                                      Recorded once the run is clean.
sdc          scan ports in mode ``func`` (pending)                        The limits budget them in ``shift`` only.
============ ============================================================ ===============================================
