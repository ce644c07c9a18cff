First clock tree, routing and GDS
=================================

Commit 924214a, ``make finish`` from the placed database of the same
netlist, 8 threads, 3 minutes 19 seconds. Timing is on the extracted final
layout with propagated clocks, setup at ``SS_eol`` and hold at ``FF`` and
``SS_eol``, mode ``func``.

The tree was built with SLVT ``BUFx12`` cells and a skew bound, with clock
wires priced at M5's resistance. The twelve SRAM clock pins were taken off
the clock before the tree and each was hung on an SLVT leaf buffer of its
own, fed from the net of the nearest register leaf buffer. A first version
hung them directly on register leaf nets, which pushed the clock slew at
those nets to 87 to 93 ps; the own buffers brought it under 60 ps. The
constraints were read again with the tree built, setup was repaired at
``SS_eol`` and hold at ``FF`` with the early derate of ``SS_eol``
loaded, so hold at ``FF`` is repaired with some margin to spare.

Results
-------

::

   clk    15809 clock pins, 17053 tree pins,  118 nets above the leaf level
   clk   insertion 299.8 ps, skew 26.2 ps, worst slew 50.9 ps (SS_eol)
   121 nets above the leaf level, 0 with wire on M1 to M5 beyond pin access
   cells 107546: LVT 6755, RVT 96373, SLVT 4418 (4.1%)
   router markers 315
   antenna violations 0

================================ ============= =================
Figure                           placement     final (extracted)
================================ ============= =================
setup WNS, SS_eol                +10.5 ps      +112.6 ps
hold WNS, FF                     +2.7 ps       +12.2 ps
hold WNS, SS_eol                 +25.5 ps      +31.0 ps
clock insertion, SS_eol / TT/ FF               299.8 / 219.2 / 182.5 ps
clock skew, SS_eol                             26.2 ps
worst clock slew, SS_eol                       50.9 ps
hold buffers                                   3,480
global route overflow                          0
cell area, utilization           26,451 um2    26,973 um2, 58%
================================ ============= =================

Global routing first overflowed at 9 gcell edges in the mid-height gap
between the macro rows with a layer adjustment of 0.25 everywhere; 0.25 on
M2 and M3 and 0.15 on M4 to M7 routed with no overflow.

Open
----

The router's checker leaves 315 markers on M5, all on VSS, where two
rectangles of the grid's via stacks abut at the M9 strap columns. They are
in the grid, not in the routing, and the sign-off routing check allows
none. The flow's own IR estimate read 54.7 mV on VDD, which is over the 2%
limit; it fed the grid at the block's pins and reported SRAM supply pins
that were not joined, and its sources are not those of the sign-off run.
Both are the next work on the grid.
