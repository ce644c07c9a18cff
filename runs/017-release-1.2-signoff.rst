Release 1.2 sign-off, a metal-only ECO on release 1.1
=====================================================

``make signoff`` ran on a fresh clone of commit 275aa07 with an empty build
folder, eight threads for the flow and four jobs for the sign-off command,
in 66 minutes. It rebuilt release 1.1 from its commit 39bb5f6 into
``build/start``, synthesized the RTL of release 1.2, found the patch,
proved it before routing, rewired the spares on release 1.1's routed
database, finished the layout, built the hand-off views, ran the project's
own checks and then the whole sign-off command. Verdict::

   SIGNOFF PASS aim: 30 passed; not applicable: lock, antenna, rebuilt,
   levels

The lock check had nothing to compare in the clone's folder. The record
check found all 22 figures within 2% of ``runs/signoff.csv`` (run 011).
No figure was recorded again: the synthesized cell count fell from 76,956
to 76,801 and setup and hold moved by under 2 ps, and keeping release
1.0's record keeps one reference for all three releases.

The start
---------

The rebuilt start's final DEF hashes as recorded in
``runs/release-1.1-final-def.sha256``
(``f70658be...4e3``), the SHA-256 of run 013's final DEF, so the start is
release 1.1's layout byte for byte and run 013's figures are its figures.
Runs 016 and 017 both rebuilt it and both matched.

The patch
---------

``scripts/eco_patch.py`` simulated release 1.1's routed netlist and the
new synthesized netlist on 2,048 random values of every register output,
macro output and input port (scan enable at 0). Of 17,277 registers, macro
inputs and output ports, 280 differ: in each context bank the event
buffer's 60 spare-entry bits, its output valid bit and its spare valid bit
(the push), and the 8 bits of the bank's held dropped count. Each bank
needed one rewired net for the push and one for the dropped condition::

   bank 0 event push: net _055844_ (1 loads) through spare_01_04_ao22_0 (ao22, 7.4 um from its pins)
   bank 0 dropped condition: net _034728_ (1 loads) through spare_01_04_and2_0 (and2, 10.1 um from its pins)
   bank 1 event push: net _066272_ (1 loads) through spare_01_08_ao22_0 (ao22, 7.5 um from its pins)
   bank 1 dropped condition: net _033423_ (1 loads) through spare_01_08_or2_0 (or2, 5.0 um from its pins)
   bank 2 event push: net _053011_ (2 loads) through spare_01_05_ao22_0 (ao22, 15.4 um from its pins)
   bank 2 dropped condition: net _052765_ (1 loads) through spare_01_05_or2_0 (or2, 15.6 um from its pins)
   bank 3 event push: net _060088_ (2 loads) through spare_01_07_ao22_0 (ao22, 6.5 um from its pins)
   bank 3 dropped condition: net _054900_ (1 loads) through spare_01_07_and2_0 (and2, 7.6 um from its pins)

Eight cells in all, two per bank, each bank from its nearest group. The
whole patch matched the new netlist at all 17,277 points on two more sets
of random values, and the patched netlist, written before routing, was
proved equal to the new RTL by the equivalence checker (``make
equiv-patch``). The router then took each spare's inputs off its tie-low
net, moved the loads to the new nets and rerouted the 30 touched nets with
the incremental global router and the detailed router in a few seconds:
0 router markers, 0 antenna violations. ``doc/spare_use.csv`` lists the
spares and their pins.

The frozen check, started from the rebuilt start's final DEF with
``keep = ["base_layers", "pins", "outline", "clock_tree"]``, passed with
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=30``.

Before and after
----------------

======================================= ============================== ==============================
Figure                                  Run 013 (release 1.1)          Run 017 (release 1.2)
======================================= ============================== ==============================
setup, func, SS_eol / TT / FF           +86.9 / +245.7 / +312.2 ps     +85.5 / +246.6 / +311.7 ps
setup, shift, SS_eol                    +616.3 ps                      +614.9 ps
hold, func, FF / TT / SS_eol            +11.8 / +20.9 / +31.1 ps       +11.8 / +20.9 / +31.1 ps
clock insertion, skew, SS_eol (own)     328.5 ps, 25.4 ps              328.5 ps, 25.4 ps
worst clock slew, both modes (own)      50.6 ps                        50.6 ps
command's mean arrival, port skew       291.3 ps, 8.4 ps               291.3 ps, 8.4 ps
static drop, VSS / VDD                  1.87% / 1.30%                  1.87% / 1.30%
power on the workload (TT)              59.02 mW                       59.02 mW
placed cells, cell area                 106,931, 14,391.5 um2          106,931, 14,391.5 um2
synthesized cells, all / logic          76,956 / 75,969                76,801 / 75,797
wire length                             670,412 um                     670,627 um
spare groups whole, worst distance      92, 23.6 um                    88, 40.7 um (23.6 as placed)
coverage, lines and branches            99.9%, 98.5%                   99.9%, 98.5%
mutants caught, all and control         100%, 90.0%                    100%, 90.0%
======================================= ============================== ==============================

Drop and power are estimates on the SRAMs' typical-only views. The
synthesized counts are the new RTL's netlist, against which equivalence is
proved; the layout keeps release 1.1's cells.

Setup at SS_eol fell 1.4 ps on the same path (``db_valid`` to
``u_ingress.spare_pair[63]``), which the patch does not touch. The port
budgets are set against the register whose clock arrives nearest the mean
arrival. The mean moved by 0.001 ps with the new extraction, the command
took ``u_heap.u_queue.entries[6][8]`` in place of
``u_heap.g_quad[1].g_member[0].count[1]``, and that register's clock is
1.4 ps later at SS_eol. No path's own delay changed, so nothing was
repaired.

Paths through the patched nets, worst setup at SS_eol and worst hold at FF
(``make eco-paths``; before: the same nets in run 013's layout)::

   net          setup SS_eol before -> after   hold FF before -> after
   bank 0 push  +217.0 -> +163.7 ps            +89.5 -> +91.5 ps
   bank 1 push  +240.2 -> +190.7 ps            +101.9 -> +99.6 ps
   bank 2 push  +210.2 -> +133.4 ps            +105.8 -> +119.5 ps
   bank 3 push  +224.8 -> +177.6 ps            +88.8 -> +90.2 ps
   bank 0 drop  +233.0 -> +202.6 ps            +126.6 -> +79.6 ps
   bank 1 drop  +407.9 -> +361.3 ps            +107.2 -> +104.6 ps
   bank 2 drop  +396.0 -> +330.8 ps            +89.6 -> +109.6 ps
   bank 3 drop  +462.4 -> +422.6 ps            +139.9 -> +135.9 ps

The push paths start at the bank's forwarding select and end at its event
buffer. Each lost 47 to 77 ps to the AO22 and its wire, and keeps over
130 ps. No spare buffer was needed.

Own checks
----------

All passed before the sign-off command started: the patch and its proof,
paths through the patched nets at three corners, the clock report over
both modes and three corners (122 clock nets above the leaf level, none
with wire on M1 to M5 beyond pin access), the floorplan check on the
start's placed DEF (the patch keeps its placement), the power grid on the
final database, the spare check on the final DEF with the used list::

   8 spare cells in use, 88 of 92 groups whole:
     nearest and2    32.54  (hold52846)
     nearest or2     34.37  (u_qctx.g_bank[2].u_bank.u_events.out_event[54]$_DFFE_PP_)
     nearest ao22    36.72  (hold55536)
     whole group as placed  23.57  (rebuffer32908), bound 25.00
     whole group left      40.72  (hold53343), bound 50.00
   check_spares: PASS

the SLVT share (2.8%), scan shift through all 16 chains of the patched
netlist, the reset bench from unknowns and 16 random starts and the
testbench's reset runs from three, equivalence of the new RTL with the
synthesized and the patched routed netlists, and the hand-off checks
(abstract, models within 10 ps at three corners, GDS).

Views
-----

The abstract LEF equals release 1.1's (run 013) byte for byte. The
netlist, SPEF, GDS, the three timing models and the six resolved
constraint files differ, and so do ``tech/libs.mk`` and
``tech/manifest.json``, which name the build folder; the aged Liberty
files are the same. The manifest lists 68 files.

Not run or not judged
---------------------

The patch finder is written for this change: it knows the two functions
the RTL change touched and searches one net for each. Its random
simulation is a screen, and the proofs are the equivalence checker's and
the sign-off command's equiv and rtl checks. The spare check's bound after
an ECO, 50 um to a group left whole, is the project's own. The new RTL is
laid out afresh only through placement, in CI.
