Run 035: clock insertion stage by stage, and the layouts of release 2.2
=======================================================================

Release 2.1's layout meets the clock insertion limit of 350 ps with 2.9 ps
of room (347.1 ps at ``SS_eol``, own clock report, run 031). This run
measures where the 347.1 ps come from, lays out the changes that the
measurement points at, and takes the one that holds everything else.

What was run
------------

- ``make clock-stages STAGE=tree|route|final THREADS=4`` (new,
  ``scripts/clock_stages.tcl``, commit 8dfafbc) on release 2.1's build of
  17cda93, the build that runs 031 to 033 signed off: the tree database
  with placement estimates (the clock wires priced at M5, as the tree step
  prices them), the global-route database with global-route estimates, and
  the final database with the flow's extraction. The script walks the core
  clock from its port to every register and macro clock pin, and prints the
  path of the latest, the median and the earliest pin with the arrival at
  every pin, the step each cell and each wire adds, the slew, and the load
  and fan-out of every net; then each clock gate's cell, clock-pin
  capacitance and leaf net. Arrivals are late arrivals of the rising edge at
  ``SS_eol``, mode ``func``, as the own clock report takes them.
- Tree-step trials on release 2.1's placed database: the flow's tree step
  (``cts_pre.tcl``, the tree, ``cts_post.tcl``) with other tree options,
  measured by the same script at the tree stage. They are compared only with
  release 2.1's tree stage.
- Two whole layouts, A and B, each ``make finish`` from an empty build: A
  at ``THREADS=8``, B at ``THREADS=6``, both 2026-12-27. Each was measured
  by the same script at the tree, global-route and final stages, by the own
  clock report, and by the sign-off command's ``--only
  clocks,slack,electrical,power,timing`` (A) or ``--only power,slack`` (B),
  ``-j 4`` and ``-j 2``, on its final database. Neither partial run is a
  sign-off; release 2.2's sign-off is run 036.

Release 2.1's insertion, stage by stage
---------------------------------------

Final database, extraction, ``SS_eol``. Every one of the 15,809 clock pins
lies 9 cells from the port (56 lie 10), against the "about ten stages" that
run 025 estimated. The latest pin, a profile-table register behind its
gate (steps are the cell's delay; the wire into a cell's input is on its
own line where it is over 2 ps):

======================= ======================= ======== ======= ====== ======= ======
Stage                   Cell                    Arrival  Step    Slew   Load    Fan-
                                                (ps)     (ps)    (ps)   (fF)    out
======================= ======================= ======== ======= ====== ======= ======
port, chip's driver     BUFx2 (constraints)     18.7     18.7    41.0   4.7     1
pin buffer (ECO stage)  BUFx2_ASAP7_75t_SL      43.2     24.5    13.6   1.4     1
root                    BUFx12_ASAP7_75t_SL     69.7     26.5    28.4   19.2    1
first branch wire       (115 um, M6/M7)         85.2     15.5    53.2
level 1                 BUFx12_ASAP7_75t_SL     121.5    36.3    25.0   14.9    3
level 2                 BUFx12_ASAP7_75t_SL     157.4    35.9    26.4   17.6    2
level 3                 BUFx12_ASAP7_75t_SL     190.8    33.4    20.9   11.8    1
level 4                 BUFx12_ASAP7_75t_SL     228.2    37.4    24.0   15.3    4
level 5                 BUFx12_ASAP7_75t_SL     263.4    35.2    23.9   15.6    9
leaf                    BUFx12_ASAP7_75t_SL     307.1    43.7    47.8   41.4    7
gate                    ICGx8DC_ASAP7_75t_L     343.8    36.7    30.2   15.6    18
register clock pin      SDFHx1                  347.1    3.3     31.3
======================= ======================= ======== ======= ====== ======= ======

(Each step is the arrival less the one above it, so the steps of levels 2
to 5, the leaf and the gate include the wire into the cell: 3.7, 3.7, 6.0,
3.6, 2.2 and 4.0 ps.) The median pin (332.9 ps, a heap
token register) and the earliest (318.6 ps, a heap count register) share
the port, the pin buffer, the root, the first branch wire and level 1, so
the first 121.5 ps are common to every pin; below level 1 each takes six
more cells, five buffers and its gate or four buffers, a gate and a buffer
below it, at 24 to 44 ps a cell. The
skew of 28.5 ps is set below level 1; the insertion is set by the common
part and by the number of cells.

Clock gates. Before the tree (``placed.def``) every one of the 261 gates is
``ICGx1_ASAP7_75t_L`` (2.07 fF clock pin), as synthesis left them. After
the tree, 185 are DC cells (``ICGx4DC`` to ``ICGx8DC``, 5.50 to 5.87 fF) and
the rest ``ICGx1`` to ``ICGx5`` (2.01 to 2.13 fF): 1,219 fF of gate clock
pins on 63 leaf nets, against 540 fF had they stayed ``ICGx1``. The
heaviest leaf carries 43.4 fF, 41.1 fF of it seven DC gates; the latest
pin's leaf, 41.4 fF with seven DC gates, takes 43.7 ps where a leaf of
27 fF takes 36 to 39. Run 025 put the resizing down to timing repair after
the tree. The measurement says otherwise: the tree step with the
post-tree repair left out (a tree-step trial) gave the same cell on all 261
gates, and the tree and final databases have the same cell on every gate.
The tree builder sizes each gate by the load behind it while it balances
the tree, and no later step resizes one, so a size fixed before the tree
is changed by the builder unless the other sizes are barred (run 025's
fixed gate did that).

What sets the 347.1 ps, and what can move:

======================= ========== ========================================================
Stage                   ps on the  Can move
                        latest pin
======================= ========== ========================================================
chip's driver and port  18.7       no: the constraints' driving cell and 4 fF of chip wire
pin buffer              24.5       all 13.6 ps net: without it the root's input slew is
                                   45.8 ps (limit 60), and the root takes 34.7 ps, not 26.4
root and first branch   42.0       the root sits at the pin and level 1 at the die's centre,
                                   115 um away; the wire's 53.2 ps slew, the worst clock
                                   slew of the layout, makes level 1 take 36.3 ps
levels 1 to 5           178.2      five BUFx12, fan-outs 3, 2, 1, 4 and 9; one level fewer
                                   saves 30 to 37 ps
leaf                    43.7       about 5 ps with the DC gates' load off it
gate                    40.0       the gate's own delay; its size is the builder's
======================= ========== ========================================================

The tree has only one buffer size. With BUFx12 alone the five levels on
the latest pin's path drive 3, 2, 1, 4 and 9 loads, and level 3 is a
buffer for wire length alone; the tree step's log gives a depth of 8 to 9
levels from the root and 788 buffers for ``clk``.

Layouts tried
-------------

Tree-step trials on release 2.1's placed database, tree stage, placement
estimates (insertion is the latest clock pin; "depth" the cells from the
port):

=================================================== ========= ======= ======== ===== ==================================================
Tree options                                        Insertion Median  Earliest Depth Verdict
                                                    (ps)      (ps)    (ps)
=================================================== ========= ======= ======== ===== ==================================================
release 2.1: BUFx12 root and levels                 334.6     324.6   314.6    8-9   reference
the same, post-tree repair left out                 334.1     324.6   314.9    8-9   the same gate cells: the builder sizes the gates
BUFx12, -distance_between_buffers 100               337.9     329.3   320.2    8-9   later; dropped
BUFx12, DC gate cells barred from the tree          350.8     338.5   325.4    7-9   later; dropped
BUFx12/16f/24 levels, BUFx24 root                   321.6     310.6   297.2    7-9   root input slew 64.7 ps, over 60; dropped
BUFx12/16f/24 levels, BUFx12 root                   316.0     301.0   287.8    7-8   laid out as A
BUFx12/16f/24 levels, BUFx12 root, DC gates barred  314.1     304.0   293.2    7-9   laid out as B
=================================================== ========= ======= ======== ===== ==================================================

Every trial kept the flow's other options: ``-sink_clustering_enable
-repair_clock_nets -apply_ndr none -max_skew 50``.

Whole layouts, measured by the same script at each stage and, on the final
database, by the own clock report and the sign-off command (setup at
``SS_eol`` and hold at ``FF``, mode ``func``; power outside the SRAMs at
``TT`` on the traffic window; cells and SLVT by ``make slvt-share``; hold
buffers are the ``hold*`` cells of the final DEF):

============ ======= ======= ========= ===== ======== ======= ======= ====== ======== ===== =========
Layout       Tree    Global  Final     Skew  Worst    Setup   Hold FF Hold   Cells    SLVT  Outside
             (ps)    route   insertion (ps)  clock    SS_eol  (ps)    bufs                  SRAMs
                     (ps)    (ps)            slew     (ps)                                  (mW)
                                             (ps)
============ ======= ======= ========= ===== ======== ======= ======= ====== ======== ===== =========
release 2.1  334.6   342.7   347.1     28.5  53.2     +48.4   +10.7   4,345  107,873  5.2%  10.506
A            316.0   322.2   309.8     36.1  49.1     +29.9   +10.1   4,788  108,357  4.1%  10.472
B            314.1   323.3   320.8     25.6  58.3     +29.4   +11.4   4,325  107,952  5.2%  9.769
============ ======= ======= ========= ===== ======== ======= ======= ====== ======== ===== =========

A: three buffer sizes, BUFx12 root, no ``clk`` pin buffer. B: A with the
DC gate cells barred from the tree.

Release 2.1's row is run 031's sign-off (setup, hold, cells, SLVT, power)
and this run's script (insertion at each stage). A is commit 72d1f98's
flow, built from an empty build folder; B is the same with
``set_dont_use`` on ``ICG*DC`` cells in ``flow/scripts/cts_pre.tcl``.

Both layouts take the port buffer only where the root's input slew,
estimated at the slow corner, is over 50 ps (``ECO_PORT_SLEW``): in A,
``clk`` read 45.8 ps and got none, ``pclk`` 62.9 ps and kept its buffer.
In B the tree placed its root elsewhere, ``clk`` read 53.7 ps and got the
buffer back, and with it the 13 ps that A saves; B's tree stage was
1.9 ps earlier than A's, its global route 1.1 ps later and its final
database 11.0 ps later, most of that the port buffer; its gates carry
551 fF of clock pin against A's 1,188 fF, but on 47 leaves against 64, so
the leaves are no lighter. Its worst clock slew, 58.3 ps below a gate, lies 1.7 ps
under the 60 ps limit. B is not taken: it meets the target by 4.2 ps only,
and its clock slew leaves no room. A is taken.

Layout A
--------

A meets the target of 325 ps by 15.2 ps, 37.3 ps below release 2.1. Its
latest pin is now an SRAM clock (the context bank 3 macro, behind its gate
and its own leaf buffer), 8 cells from the port:

======================= ======================= ======== =======
Stage                   Cell                    Arrival  Step
======================= ======================= ======== =======
port, chip's driver                             21.2     21.2
root                    BUFx12_ASAP7_75t_SL     54.5     33.3
first branch wire                               66.1     11.6
level 1                 BUFx16f_ASAP7_75t_SL    94.2     28.1
levels 2 to 4           BUFx16f_ASAP7_75t_SL    183.2    89.0
leaf                    BUFx12_ASAP7_75t_SL     231.2    48.0
gate                    ICGx1_ASAP7_75t_R       270.1    38.9
SRAM leaf buffer        BUFx12_ASAP7_75t_SL     306.5    36.4
macro clock pin                                 309.8    3.3
======================= ======================= ======== =======

What A gives up, and what it holds, on its final database:

- Setup at ``SS_eol`` is +29.9 ps against +48.4, on the same class (the
  doorbell port budget, ``db_valid`` to an ingress spare register). The
  port budget counts from the mean clock arrival (270.1 ps against 306.8).
  The ingress spare registers' clock pins now sit 17.5 ps after the mean
  (median of 76), against 24.7 ps, which accounts for 7.2 ps; the rest is
  the path itself, which repair rebuilt after the new tree.
  The period goal of 1 GHz is met; setup at ``TT`` is +153.2 ps and at
  ``FF`` +204.8 ps.
- Skew rises from 28.5 to 36.1 ps (limit 80, tree bound 50), and hold
  repair added 443 buffers more (4,788). Hold at ``FF`` is +10.1 ps
  (+10.7).
- Clock slew: the worst is 49.1 ps (53.2): the root now drives level 1
  with a sharper edge.
- The clocks check passes (16 of 16): the 226 port registers of ``clk`` lie
  within 12.2 ps of the mean arrival at ``SS_eol`` (window 50 ps), and no
  clock pin is over 60 ps at any corner.
- Clock nets above the leaf: 273, none with wire on M1 to M5 beyond pin
  access (own clock report).
- Power outside the SRAMs at ``TT`` 10.472 mW (10.506; goal 17.620), the
  clock's share 3.691 mW (3.735). These rest on the SRAMs' typical-only
  views and are estimates as before.
- SLVT 4.1% (5.2%), 108,357 cells (107,873).

The floorplan, pins, spare groups and scan stitching come from the same
placement steps and are checked by release 2.2's sign-off (run 036), with
the drop, the abstract LEF and the rest.

Ideas not laid out
------------------

- Gate sizes chosen before the tree from each gate's fan-out and kept after
  it. The builder sizes every gate itself as it balances the tree, and no
  later step resizes one, so a size set before the tree holds only if the
  other sizes are barred from the builder; run 025 laid that out (every
  gate ``ICGx4`` SLVT) and B bars the DC cells. Neither was needed once A
  met the target.
- A trunk of larger buffers on M7 from the pin to the first branches.
  Every net above the leaf already routes on M6 and M7, and in A the first
  branch wire takes 11.6 ps at a 42.2 ps slew (release 2.1: 15.5 ps at
  53.2 ps); an own trunk would also leave the gated branches unbalanced
  unless each were listed.
- The root moved toward the first branch. The root stands at the pin so
  that the chip's driver sees a short port net; moving it up the die would
  lengthen the port net whose slew A keeps at 45.6 ps without a pin
  buffer.

Not run here: the whole sign-off of A (run 036), B's clocks and electrical
checks, and any useful skew (none is applied: the clocks check holds the
port registers within 50 ps of the mean arrival, and the tree is balanced
as before).
