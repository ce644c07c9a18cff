Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 9c158b8, with an empty
build folder and an empty home, eight threads for the flow and four jobs
for the sign-off command. It rebuilt the technology files, synthesis, the
flow to GDS, the hand-off views and the project's own checks, then ran the
whole sign-off command. It took 53 minutes. Verdict::

   SIGNOFF OPEN aim (not signed off): 27 passed; open: sdc;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder; it passed in
run 008 in the working tree. The record check passed all 22 items against
``runs/signoff.csv``. The final DEF and the routed netlist came out
identical to run 008's byte for byte, and the GDS's records differ only in
their dates, so every layout figure repeats.

Against run 008 the testbench has two more checks, and the project's
clock report judges both modes at each corner.

============================== ================ ================
Figure                         Run 008          Run 009
============================== ================ ================
mutants caught, all / control  93.3% / 90.0%    100% / 90.0%
line and branch coverage       99.9% / 98.4%    99.9% / 98.4%
bench runs, total              46 s             49 s
setup, func, SS_eol            +59.0 ps         +59.0 ps
hold, func, FF                 +12.2 ps         +12.2 ps
static drop, worst rail        1.87%            1.87%
============================== ================ ================

The two survivors left are in the control draw: the heap's turn increment
(``request_turn + 2'd1`` with bit 0 inverted) and bit 4 of the heap
queue's read pointer inverted at the flop's output. The first gives one
bank's insert requests fixed priority. A refused insert waits in the
owed-insert map and still fires on time, and the specification does not
fix the order among banks, so no check can name the right one. The second
is, by reasoning, read correctly in every issue slot from reset on; the
command's proof did not decide it within its time.

The open sdc items are the scan ports in mode ``func``, which the
specification's limits budget in mode ``shift`` only.
