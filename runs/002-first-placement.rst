First placement, before and after the RTL timing fixes
======================================================

The flow ran through global and detailed placement on the designed
floorplan (die 229 x 208 um, 52% starting utilization, aspect 1.10) with
scan flops swapped in after the floorplan and 16 chains stitched after
global placement. Timing was read on the placed database with estimated
parasitics, ideal clocks, the constraints of mode ``func``, 5% OCV and the
uncertainty: setup at ``SS_eol``, hold at ``FF``.

Before (netlist of commit cf2d9f1)
----------------------------------

::

   worst slack -138.1 ps at SS_eol
   total negative slack -69686.3 ps over 1764 endpoints
   -138.1  fire_ready                               u_fire.used[3]/D
   -136.0  u_heap.u_level7_right.u_macro/rd_out[1]  u_heap.g_flop[6].entry[15][6]/D

Of the 1,764 failing endpoints, 1,679 ran from the level 7 heap macro's read
data into the level 6 flops through a ripple chain of 14 full adders (the
deadline compare), 4 from ``fire_ready`` through an adder into the fire
credit count, and 48 from the context banks into the vector banks' steering.
Placement added little: the same paths failed with ideal wires at
synthesis (run 001). The cause was in the RTL and in how synthesis built
its sums, so the fix went there (run 001, Fix).

The placement also showed that the scan swap, which rebuilds every flop
under its own name, dropped the clock-crossing exceptions from the
floorplan stage's constraints. The floorplan now reads the constraints
again after the swap.

After (commit 7de98f1)
----------------------

::

   worst slack -15.6 ps at SS_eol
   total negative slack -15.6 ps over 1 endpoints
   -15.6   fire_ready   u_fire.count[3]/D
   worst slack 2.1 ps at FF
   u_vstate.g_bank[2].u_bank.row_q[18]/QN   u_vstate.g_bank[2].u_bank.u_ram.u_macro/wd_in[18]

======================== ============ ============
Figure                   before       after
======================== ============ ============
setup WNS, SS_eol        -138.1 ps    -15.6 ps
setup TNS, SS_eol        -69.7 ns     -0.016 ns
failing endpoints        1,764        1
hold WNS, FF             -4.1 ps      +2.1 ps
cell area after place    26,421 um2   26,460 um2
utilization after place  56%          56%
======================== ============ ============

The remaining miss is the fire port's ready, which arrives 515 ps into the
cycle and still reaches the fire queue's count through the output
register's free test. It is within the trial's bound of -57 ps (5% of
the period). Hold was not repaired at this stage. The placement gate
(constraints, unconstrained endpoints, macros, supply pins, legality) and
the floorplan check passed. The power grid's M8 straps are broken by the
grid builder (see ``make check-grid``), which this run did not change.
