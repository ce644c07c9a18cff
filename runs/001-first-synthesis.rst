First synthesis of the whole RTL
================================

Commit cf2d9f1, LANES 1 and 2, at 1142.8 ps on the SS_eol libraries with
LVT and RVT cells. Timing was read with OpenSTA on the netlist with ideal
clocks and ``constraints/func.sdc``.

Results
-------

======= ======== ======= =========== ==================== ==============
LANES   cells    flops   clock gates cell area            WNS / TNS
======= ======== ======= =========== ==================== ==============
1       78,580   15,852  106         23,026 um2           -124 ps / -48.6 ns
2       79,903   15,886  107         about 23,400 um2     not timed
======= ======== ======= =========== ==================== ==============

The lane moves the count by 1.7%, so LANES is set to 1, the value nearest
the planned 50,000 cells. The cell count is 1.6 times the plan's estimate
while the flop count matches it. The heap and the vector banks hold most
of the logic.

Failing paths
-------------

================================================ ======= =========
Path group                                       worst   endpoints
================================================ ======= =========
vector bank queue merge (channel pick to entry)  -124    731
heap flop levels (node position to node write)   -114    487
heap grandchild capture                          -105    161
heap token count                                 -64     20
ingress merge into the youngest entry            -52     198
context bank bytes sum                           -36     25
heap level 9 read to level 8 word                -34     50
================================================ ======= =========

The path reports showed the cause in every group: synthesis built the
saturating sums and the 15-bit deadline compares as ripple chains of full
adders (about 600 ps for one compare), and the position decode of the
heap's flop levels drove wide write muxes after the compare.

Fix
---

Parallel-prefix sum functions in the banks and the lanes, deadline
compares against registered window bounds in the heap, heap node writes
one cycle after the decision for levels 2 to 6, a registered channel pick
in the vector banks, and the youngest context FIFO entry in its own
registers. ``fire_ready`` had also reached the fire queue's write enables
and its credit count through combinational logic; both now start at flops.

After the fix (commit 6edf87d) the netlist had 76,866 cells and 15,885
flops, and every path met the period with ideal clocks (WNS 0.0 ps,
TNS 0.0 ns). Latency rose from 7 to 8 cycles. Nothing was run at the
other corners at this stage.
