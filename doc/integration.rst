Integration notes
=================

The block ``aim`` is delivered as a hard macro for the NIC's top level. This
document gives what the chip team needs to place, feed, clock and time it.
Its ports and registers are specified in the interface document, and its
internal design in the design specification.

Outline and pins
----------------

The outline follows from the synthesized cell area and the twelve SRAM
macros at a starting utilization of 52% and an aspect ratio of 1.10 (see
the design specification, Floorplan). The die is 229.2 x 208.4 um with a
core margin of 1.08 um.

============================== ======= ===============================================
Pins                           Edge    Note
============================== ======= ===============================================
``cpl_*``, ``db_*``            west    facing the completion engine and doorbell block
``fire_*``                     east    below the monitor keep-out
``clk``, ``rst_n``             south   the clock rises from here to the mid-height gap
``pclk``, ``presetn``, APB     south
``scan_*``                     south
``VDD``, ``VSS``               M9      the block's straps, running to the die edge
============================== ======= ===============================================

Signal pins lie on the router's layers up to M7. No signal wire of the
block lies above M7.

Monitor keep-out
----------------

A 30 x 30 um square at the northeast corner of the die is kept free for the
chip's aging and temperature monitor. It holds no cell, no row and no block
wire on M1 to M7. The block's supply straps on M8 and M9 cross it, so the
monitor must take its own supply from them or route its connections on M1
to M7 only.

The abstract describes the square the same way. Its obstructions on M1 to
M7 and on the threshold-voltage layers cover the die less the keep-out,
while M8 and M9 stay obstructed over the whole die. The abstract is opened
only after the final DEF has been read and found to hold no cell, wire or
via below M8 in the square.

Power
-----

The block has follow-pin rails on M1 and M2 and supply straps on M8 and M9.

====== =========== ========== =========== ==================================
Layer  Direction   Width      Pitch       Connection
====== =========== ========== =========== ==================================
M9     vertical    1.6 um     6.4 um      stacks to every rail of its net
M8     horizontal  0.4 um     4.32 um     V8 arrays to the M9 straps of its net
====== =========== ========== =========== ==================================

Each M8 strap lies over a rail of its own net, narrow enough to pass
between the other net's rail stacks. The SRAM macros' M4 supply bars are
stacked up to the M9 straps, and every bar is joined to the grid. The short
SRAMs, which draw as much current through far fewer bars, have full via
arrays.

The chip's grid feeds the block from above through its M9 straps, at the
chip's supply bumps. Each rail has its own bumps on a 50 um grid. A VDD
bump is placed over the centre of the die, and the VSS bumps are offset
from the VDD bumps by 25 um in both directions. M9 is thin, so a bump's pad
spreads its current over the straps below it. The drop analysis of the
block therefore feeds each net on every strap of that net under a bump's
16 um pad, at three points along each strap. These points are the power
sources of the sign-off configuration, written by ``make ir-drop``. If the
chip's bumps fall elsewhere, the block's drop must be analysed again with
their positions. With these sources the block's own static drop is 1.05%
on VDD and 0.95% on VSS at the power of the 1 GHz part's traffic window
(release 2.4, run 046, an estimate on the SRAMs' typical power). The drop
inside the block adds to the chip's own, so the chip's budget must leave
the block its share of the 2% per rail.

At full load, one completion a cycle with the queues spread over the
banks, the block draws the power below at TT, on the workload run's
traffic window at each grade's clock (release 2.4, runs 046 and 048). The
figures are estimates: the SRAMs have typical views only, and their views
charge energy on every clock edge that reaches the macro, whatever the
enable, plus the specification's fixed 1.2 mW a 256x128 macro and 0.5 mW a
smaller one. Release 1.3 clocks each SRAM only in the cycles that access
it, so the views charge those cycles alone. The figures for the chip's
thermal and supply budgets are the traffic window's.

=============================== =============== ===============
Power at TT, traffic window     1 GHz part      875 MHz part
=============================== =============== ===============
outside the SRAMs               10.45 mW        9.24 mW
SRAMs                           25.42 mW        24.06 mW
in all                          35.87 mW        33.30 mW
=============================== =============== ===============

The heap's SRAM levels are not accessed on the traffic window. On the
busiest stretch of the review run's heap load, about 1,000 vectors waiting,
they are (22,009 accesses in 43.4 us at 1 GHz): there the block draws
5.56 mW outside the SRAMs and 21.78 mW in all, less than on the traffic
window because completions arrive at an eighth of the full rate, and the
heap's four SRAMs add 1.38 mW of internal power to their leakage (run
028, on release 2.0's layout; not measured again on release 2.4's).

Clocks and resets
-----------------

========= ========== ========================================================
Clock     Period     Note
========= ========== ========================================================
``clk``   1000 ps    core clock, 1 GHz (1142.8 ps in the 875 MHz part), from the NIC
                     transport clock
``pclk``  10 ns      APB clock, asynchronous to ``clk``
========= ========== ========================================================

In scan shift both clocks run at 100 MHz. The block's only clock crossing
is its APB bridge, which synchronizes a four-phase handshake in both
directions.

``clk`` and ``pclk`` each drive the root of their tree, a BUFx12 at the
pin, directly, with no buffer ahead of it (release 2.4). The timing
models give each pin's load: 1.53 fF on ``clk`` and 1.70 fF on ``pclk``
at ``SS_eol`` (1.63 and 1.80 fF at ``TT``, 1.78 and 1.95 fF at ``FF``). The block's
insertion delay includes every cell from the pin on.

Both resets are asynchronous inputs, synchronized inside the block and
applied synchronously, so a reset's clock must run while the reset is low.

=========== ==================== ==========================================
Reset       Minimum low time     After release
=========== ==================== ==========================================
``rst_n``   4 cycles of ``clk``  core out of reset within 3 cycles, then
                                 256 cycles of SRAM clearing with
                                 ``cpl_ready`` and ``db_ready`` low
``presetn`` 4 cycles of ``pclk`` APB side out of reset within 3 cycles
=========== ==================== ==========================================

Either reset may be applied alone, in mid-traffic. The interface document
gives what each one clears and how a transfer in flight ends.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers.

========================= ======= ======= ============== ==============
Ports                     Mode    Clock   Input delay    Output delay
========================= ======= ======= ============== ==============
``cpl_*``                 func    clk     460 ps         460 ps
``db_*``                  func    clk     570 ps         570 ps
``fire_*``                func    clk     515 ps         515 ps
APB                       func    pclk    5 ns           5 ns
``scan_*`` chains 0-14    func    clk     400 ps         400 ps
``scan_*`` chain 15       func    pclk    4 ns           4 ns
``scan_*``, every chain   shift   own     4 ns           4 ns
========================= ======= ======= ============== ==============

Each budget is the time the chip may spend outside the block, and every
minimum delay is 0. In functional mode the chip's test logic idles on each
chain's own clock, so the scan ports keep a link's budget, 40% of their
clock's period (457 ps in the 875 MHz part). With ``scan_en`` low,
``scan_in`` reaches only the deselected scan input of a chain's first flop,
and ``scan_out`` shows the chain's last flop.

Setup is signed at ``SS_eol``: the slow corner (0.63 V, 100 C) with every
cell delay of the kit scaled by 1.05 for end of life, and an early cell
derate of 0.905 so that early paths see fresh silicon with 5% OCV. Hold
is signed at ``FF`` and at ``SS_eol``. The SRAM macros have typical views
only and carry a 10% derate, so figures that rest on them are estimates.

A chip that times the block flat, with its own clock tree and one
extraction of both levels, can read hold inside the block a few
picoseconds worse than the block alone. The block is repaired to a hold
margin of 10 ps and signs off with +12.2 ps at ``FF`` (release 2.4, run 046), so
flat timing should keep at least 6 ps of hold margin on the block's
internal paths and on the paths into its port registers.

Scan
----

Every flop of the design is a scan flop. Sixteen chains are stitched by location: chains
0 to 14 on ``clk`` and chain 15 on ``pclk``, none mixing clocks. The flops
have only an inverting output, so each chain inverts at some stages; a
pattern must be loaded as the chain's stitched order gives it. In shift
mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz.
The spare groups' 184 flops (92 scan, 92 plain) are on no chain and have
their clocks tied low (see Spare cells).

Spare cells
-----------

The base layers carry 92 spare groups for metal-only ECOs, 1,656 cells in
all (198.5 um2). Each group holds a tie-low and a tie-high cell, two
inverters, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an AOI22, an
OAI22, an AO22 (the bypass mux), two BUFx4, a scan flop and a plain flop,
all LVT, abutted in one row; the design specification (Spare cells) gives
why. Every logic cell has a whole group within 25 um, Manhattan, from its
centre to the centre of the group's farthest cell.

``doc/spare_groups.csv`` lists every group with its place and cells. It is
generated by ``scripts/check_spares.py`` (``make spare-list``) from the
final DEF of the run named in its first line, and the same script in
``make check-spares`` fails when a listed group is missing or incomplete,
stands elsewhere, is connected otherwise than below, or leaves a logic cell
farther than 25 um from a whole group. In release 2.2's layout the groups
stand where release 2.0 put them, all 92 are whole and no spare is in use,
as the list's header says.

In the delivered layout every input of a group's cells, the flops' clock,
data, scan-enable and scan-in pins included, is on the group's tie-low net
``<group>_lo``, and every output is open (the tie-high output too). The
spare flops are not on the clock tree and not on the scan chains; they
never clock, so they hold their power-up state, and for test they are
uncontrolled flops that drive nothing. Cells and tie nets are fixed
and dont_touch in the database.

A metal-only ECO uses a spare this way:

- Pick the nearest group that has the kinds the fix needs, from the list or
  the check's printout.
- Disconnect each input pin that the fix uses from ``<group>_lo``, and
  connect it to its signal; unused inputs stay on the tie-low net, or move
  to the tie-high cell where the function needs a 1 (a NAND2 used as an
  inverter, an AO22 term held on).
- Connect the spare's output to its loads, each taken off its old driver.
  A BUFx4 from the group repairs a wire that the new route makes too long.
- A spare flop takes its clock from the nearest leaf net of the clock tree
  (a net driven by a ``clkbuf_leaf_*`` buffer), so it is clocked with the
  registers around it; the added load on that leaf is one flop pin, and the
  leaf's slew and the skew are checked again. Its scan enable and scan
  input stay on the tie-low net unless the fix also stitches it into a
  chain.
- Route with the incremental global router and the detailed router on the
  routed database, the wires of every touched net removed first, as the
  flow's ECO stage does for the clock port buffers, and write the final
  views again.

Such an ECO changes only the routing: V1, M2 to M7 and the vias between
them. Every front-end layer and M1 (the cells and their pins), the M1 and
M2 supply rails, the M8 and M9 straps and their via stacks, the outline,
the pins and the keep-out stay as they are, and so does every cell's place.
The sign-off command's frozen check, started from the released DEF with
``keep = ["base_layers", "pins", "outline"]``, shows that. The abstract LEF
stays valid; the netlist, the SPEF, the timing models and the GDS are
delivered again.

Release 1.3: new base layout
----------------------------

Release 1.3 is a new layout of the same block for power, with the same
function, outline, pins and abstract. The RTL adds clock gates to the
register groups that hold in most cycles and a gate to every SRAM, enabled
by its chip enable (design specification, Clock gates). Release 1.2's
change to error completions stays in the RTL. The layout is placed and
routed afresh on release 1.0's floorplan, every pin at its release 1.2
position from ``flow/pins_release_1_2.tcl``, and the abstract LEF is
release 1.2's byte for byte (``make check-abstract-release``). Release 1.2's
metal-only patch and its eight used spares are gone with the old layout.
The new base carries 92 fresh spare groups, all whole, and no spare is in
use.

A chip team that holds release 1.2 keeps its abstract LEF and its
floorplan, pin and power planning. It takes again the netlist, the SPEF,
the three timing models, the resolved constraints and the GDS. The
constraints as kept with the sources did not change. The block's clock
latency and the port timing moved with the new tree, and the models carry
the new figures.

Release 2.0: two speed grades
-----------------------------

Release 2.0 is a new layout of the same block, closed at 1 GHz, with the
same function, outline, pins and abstract (release 1.2's, byte for byte).
One layout serves the 1 GHz part and the 875 MHz part; a chip takes the
same views for both and times them at its own clock.

================================= ======================== ========================
Figure                            1 GHz part (run 026)     875 MHz part (run 028)
================================= ======================== ========================
core period                       1000 ps                  1142.8 ps
setup, func, SS_eol / TT / FF     +48.4 / +169.4 / +217.8  +191.2 / +312.2 / +360.6
                                  ps                       ps
hold, func, FF / TT / SS_eol      +10.7 / +17.8 / +27.4 ps +10.7 / +17.8 / +27.4 ps
power outside the SRAMs, TT       10.51 mW                 9.31 mW
power in all, TT                  35.76 mW                 33.21 mW
tick (512 cycles)                 512 ns                   585.1 ns
================================= ======================== ========================

The port budgets, the uncertainty and the derates are the same absolute
figures in both grades, so the chip's side of every link keeps its budget.
The crossing bounds and the scan ports' functional budget follow the core
period, and ``GRADE_PERIOD_NS`` of ``make grade-875`` writes the 875 MHz
part's constraints. Time thresholds and the window length count ticks, so a
driver sets them for the part it runs on (interface specification, Time):
the 875 MHz part's settings on the 1 GHz part give windows and thresholds
12.5% shorter.

Release 2.1: release 2.0's layout, signed off
---------------------------------------------

Release 2.1 signs off release 2.0's layout for both grades (runs 031 to
033); its figures equal release 2.0's. Of the 68 views in the manifest, 65
are release 2.0's byte for byte. The GDS holds the same records apart from
the dates it was written, and the technology script's ``libs.mk`` (with its
hash in ``tech/manifest.json``) differs only in the build folder that it
names. A chip team that holds release 2.0's views keeps them all; it
takes again only the manifest, which names release 2.1's commit.

Release 2.2: a new clock tree
-----------------------------

Release 2.2 is a new layout of the same block with a new clock tree, for
both grades (runs 035 to 038). Function, outline, pins, abstract (release
1.2's, byte for byte), placement, spare groups and scan chains are release
2.1's; the tree is built of three buffer sizes, and ``clk`` has no buffer
ahead of its root. The chip balances its own tree against these figures
(own clock report, latest and earliest register or SRAM clock pin of
``clk``; the sign-off command's mean arrival, against which the port
budgets count):

=============================== ================= ================= =================
``clk`` arrival, ps             ``SS_eol``        ``TT``            ``FF``
=============================== ================= ================= =================
latest (insertion)              309.8 (347.1)     225.4 (254.1)     190.5 (211.1)
earliest                        273.7 (318.6)     201.9 (231.9)     170.6 (191.9)
skew                            36.1 (28.5)       23.5 (22.2)       19.9 (19.2)
mean arrival                    270.1 (306.8)     203.3 (229.2)     171.9 (190.9)
=============================== ================= ================= =================

(Release 2.1's figures in brackets.) The insertion at
``SS_eol`` is 40.2 ps under the limit of 350 ps. ``pclk``'s tree is
release 2.1's in kind: 117.9 ps at ``SS_eol``, skew 3.0 ps.

Hold inside the block signs off at +10.1 ps at ``FF`` (+10.7), so the 6 ps
of margin that flat timing should keep still stands. Setup at ``SS_eol``
is +29.9 ps (+48.4) on the doorbell port budget: the chip's side of every
link keeps its budget, and the block's margin behind it is smaller. Power
outside the SRAMs at 1 GHz is 10.47 mW (10.51), the clock's share 3.69 mW
(3.73); the drop is 0.87% on VDD and 0.96% on VSS (0.85% and 0.78%).

A chip team that holds release 2.1's views keeps the abstract LEF, the
constraints as kept (``func.sdc``, ``shift.sdc``), the technology script
and the aged Liberty it writes, and its floorplan, pin and power planning.
It takes again the GDS, the netlist, the SPEF, the three timing models and
the six resolved constraint files, and the manifest: 54 of the 68 files
are release 2.1's byte for byte (run 036). The ``clk`` pin's load in the
models rises from 0.75 to 1.40 fF at ``SS_eol``.

Release 2.3: less repair
------------------------

Release 2.3 is a new layout of the same block with less repair, for both
grades (runs 039 to 044). Function, outline, pins, abstract (release 1.2's,
byte for byte), spare groups and scan chains are release 2.2's; the cells
are placed at a higher density, in clusters by unit, and the port buffers
stand at their pins. The tree is built as in release 2.2, of three buffer
sizes, but ``clk`` now has a buffer ahead of its root again (the root's
input slew at ``SS_eol`` was 61.3 ps, over the 50 ps rule) and ``pclk``
has none (45.8 ps). The chip balances its own tree against these figures
(own clock report, latest and earliest register or SRAM clock pin of
``clk``; the sign-off command's mean arrival, against which the port
budgets count):

=============================== ================= ================= =================
``clk`` arrival, ps             ``SS_eol``        ``TT``            ``FF``
=============================== ================= ================= =================
latest (insertion)              319.3 (309.8)     232.8 (225.4)     193.6 (190.5)
earliest                        271.5 (273.7)     197.4 (201.9)     164.0 (170.6)
skew                            47.9 (36.1)       35.4 (23.5)       29.6 (19.9)
mean arrival                    278.9 (270.1)     208.1 (203.3)     173.9 (171.9)
=============================== ================= ================= =================

(Release 2.2's figures in brackets.) The insertion at ``SS_eol`` is 30.7
ps under the limit of 350 ps and 5.7 ps under the project's aim of 325 ps.
``pclk``'s tree: 147.5 ps at ``SS_eol``, skew 4.8 ps.

Hold inside the block signs off at +11.6 ps at ``FF`` (+10.1), so the 6
ps of margin that flat timing should keep still stands. Setup at
``SS_eol`` is +32.8 ps (+29.9), still on the doorbell port budget. Power outside the SRAMs at 1 GHz is
10.05 mW (10.47), the clock's share 3.51 mW (3.69); the drop is 0.92% on
VDD and 0.93% on VSS (0.87% and 0.96%).

A chip team that holds release 2.2's views keeps the abstract LEF, the
constraints as kept (``func.sdc``, ``shift.sdc``), the technology script
and the aged Liberty it writes, and its floorplan, pin and power planning.
It takes again the GDS, the netlist, the SPEF, the three timing models and
the six resolved constraint files, and the manifest: 54 of the 68 files
are release 2.2's byte for byte (run 042). In the models the ``clk`` pin's
load falls from 1.40 to 0.75 fF at ``SS_eol`` and the ``pclk`` pin's
rises from 0.77 to 1.42 fF, since the pin buffer moved from one clock to
the other. The models are written with the layout tool timing a signal on
two inputs of one gate input by input, as OpenSTA does; every arc agrees
with the block's own timing within 10 ps at every corner.

Release 2.4: the one-lane sweep
-------------------------------

Release 2.4 is a new layout of the same block after one RTL change, for
both grades (runs 045 to 048): with one lane, a vector bank sweeps in any
idle read slot that the other bank of its read phase leaves free, so
that spread traffic no longer holds a window sweep off (the interface's
rates table gives the sweep's length under traffic). No port, register or
reset changes. Outline, pins, abstract (release 1.2's, byte for byte),
spare groups and scan chains are release 2.3's; the placement differs
throughout, and neither clock pin has a buffer ahead of its root (root
input slew at ``SS_eol`` 46.7 ps on ``clk`` and 48.3 ps on ``pclk``,
under the 50 ps rule). The chip balances its own tree against these
figures (own clock report, latest and earliest register or SRAM clock pin
of ``clk``; the sign-off command's mean arrival, against which the port
budgets count):

=============================== ================= ================= =================
``clk`` arrival, ps             ``SS_eol``        ``TT``            ``FF``
=============================== ================= ================= =================
latest (insertion)              304.0 (319.3)     223.0 (232.8)     188.4 (193.6)
earliest                        275.7 (271.5)     201.9 (197.4)     169.0 (164.0)
skew                            28.2 (47.9)       21.1 (35.4)       19.4 (29.6)
mean arrival                    267.8 (278.9)     201.8 (208.1)     170.5 (173.9)
=============================== ================= ================= =================

(Release 2.3's figures in brackets.) The insertion at ``SS_eol`` is 46.0
ps under the limit of 350 ps and 21.0 ps under the project's aim of 325
ps. ``pclk``'s tree: 159.6 ps at ``SS_eol``, skew 3.5 ps, mean arrival
145.7 ps.

Hold inside the block signs off at +12.2 ps at ``FF`` (+11.6), so the 6
ps of margin that flat timing should keep still stands. Setup at
``SS_eol`` is +41.4 ps (+32.8), on the doorbell port budget. Power
outside the SRAMs at 1 GHz is 10.45 mW (10.05), the clock's share 3.84 mW
(3.51); the drop is 1.05% on VDD and 0.95% on VSS (0.92% and 0.93%).

A chip team that holds release 2.3's views keeps the abstract LEF, the
constraints as kept (``func.sdc``, ``shift.sdc``), the technology script
and the aged Liberty it writes, and its floorplan, pin and power planning.
It takes again the GDS, the netlist, the SPEF, the three timing models and
the six resolved constraint files, and the manifest: 54 of the 68 files
are release 2.3's byte for byte (run 046). In the models the ``clk`` pin's
load rises from 0.75 to 1.53 fF at ``SS_eol`` and the ``pclk`` pin's
from 1.42 to 1.70 fF, since neither pin has a buffer now.

Delivered views
---------------

``make`` writes the views into ``build/views/``, and ``make signoff`` on a
clean checkout builds them with the rest of the sign-off. ``MANIFEST`` in
the same folder lists every view with its SHA-256, the commit and the run
that built it.

============================ ================================================================
View                         Content and use
============================ ================================================================
``aim.gds``                  final layout with fill, SRAMs as their abstracts
``aim.lef``                  abstract: outline, pins up to M7, M9 supply pins, obstructions
                             on every layer with the keep-out open below M8
``aim_SS_eol.lib``           timing model at the aged slow corner, for setup
``aim_FF.lib``               timing model at the fast corner, for hold
``aim_TT.lib``               timing model at the typical corner, for power and checks
``aim.v``                    routed netlist, scan chains stitched
``aim.spef``                 parasitics of the routed layout, one extraction for every corner
``func.sdc``, ``shift.sdc``  the block's constraints as kept with its sources
``aim_MODE_CORNER.sdc``      the same constraints resolved for one mode and corner
``tech/``                    the technology script and the aged Liberty it wrote, on which
                             ``aim_SS_eol.lib`` and the setup figures rest
============================ ================================================================

Each timing model is written in a session with only its own corner loaded,
so its clock-to-output arcs are that corner's. The models are written from
the constraints without the ports' driving cell, so a top level that gives
its own drivers does not count the clock port's driver twice.

An input's setup and hold arcs are checks, which a top level takes as they
stand, so they include the block's own on-chip-variation derates. A
clock-to-output arc is a cell delay of the model, which the top level
derates with its own ``set_timing_derate`` like any other cell, so it is
written without the block's derates. A top level that derates cell delays
by the block's factors (late 1.05, early 0.95, and 0.905 for cells at
``SS_eol``) reproduces the block's own clock-to-output timing.

``make check-handoff`` compares the views with the layout and with each
other: the abstract's outline, pins, edges, layers and keep-out with the
final DEF, each model's port arcs with the routed block's own timing at the
same corner within 10 ps, and the GDS's top cell and size with the
abstract.

The block's own SDCs take each port budget's reference from the mean clock
arrival at its registers through a helper script of the sign-off command.
The resolved SDCs name that reference as a register clock pin of the final
layout and carry the corner's derates, so they need no helper. A top level
that times the block flat should read the resolved files for its corners.

Estimates
---------

The SRAM macros have typical views only. Their timing carries a 10% derate
at every corner and their power is the typical figure, so the block's
timing on SRAM paths, its power and its static drop are estimates. The
routed layout has one extraction, which every corner's timing reads.
