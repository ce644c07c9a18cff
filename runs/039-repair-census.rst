Run 039: the repair census, and layouts with less repair
========================================================

Release 2.2 places 108,357 cells for 78,929 synthesized ones (and 12
macros). This run counts, stage by stage, what the layout adds to the
synthesized netlist, finds the causes of the repair cells, lays out the
changes that the measurement points at, and takes the layout that holds
everything else.

What was run
------------

- ``make census`` (new, ``scripts/census_dump.tcl`` and
  ``scripts/census.py``, commit 4f6413d) on release 2.2's build of 045c1ad,
  the build that runs 036 to 038 signed off: every stage's database from the
  floorplan to the final one, each instance classed against the synthesized
  netlist, and for the placed and final databases every tree of inserted
  buffers and inverters traced back to its driver.
- The steps' own logs of that build, read for what each repair call found
  and did.
- Trials in the layout tool on one placement (the global placement of
  layout E1 below, before its placement repair): the placement's repair
  alone, and the new sizing pass in front of it with margins of 0, 15 and 25%.
  Each trial reads the database, times it at ``SS_eol`` and reports the area
  that the repair adds; none is a layout.
- ``make power-breakdown POWER_THREADS=2`` on release 2.2's final database,
  with the census's classes (commit 515e4d3).
- Fifteen layouts, each ``make finish`` from the synthesized netlist of the
  release sources (synthesis is unchanged), at ``THREADS=4`` but C1 and the
  release build at ``THREADS=8``, 2026-12-27, each with ``make census``. C2,
  the layout taken, also ran the sign-off command's ``--only
  clocks,slack,electrical,power,timing -j 4`` on its final database; that is
  no sign-off; the sign-off of C2's flow is run 040.

Release 2.2's census
--------------------

Count and area (um2) by class at synthesis, after global placement, at the
placed database, after the tree, after global routing and at the final
database. Flops are judged against their scan twins, which the floorplan
step swaps in; resize growth is moved out of its class into its own row.
The cell area is the sign-off command's (no macros, fillers, decaps or
taps).

========================================= ============ ============= ============= ============= ============= =============
Class                                     Synthesis    Global place  Placed        Tree          Global route  Final
========================================= ============ ============= ============= ============= ============= =============
flops                                     15,885 4,635 15,885 5,793  15,885 5,793  15,885 5,793  15,885 5,793  15,885 5,793
synthesized logic                         61,728 6,139 61,235 6,113  61,235 6,113  59,111 5,892  58,976 5,881  58,976 5,881
clock tree buffers and inverters          0            0             0             704 171.7     704 171.7     704 171.7
hold buffers                              0            0             0             2,956 229.6   4,788 386.6   4,788 386.6
repair: buffers from synthesis            966 99.7     0             0             0             0             0
repair: port buffers of placement         0            146 11.9      146 11.8      143 11.4      143 11.9      143 11.9
repair: inserted buffers                  0            10,002 976.7  10,614 1,024  10,615 1,037  10,744 1,060  10,744 1,060
repair: inserted inverters                0            13,132 756.2  13,132 753.9  12,816 741.6  12,721 741.6  12,721 741.6
repair: rebuilt logic                     0            0             0             2,303 248.6   2,398 257.5   2,398 257.5
repair: growth of resized cells           0            +128.1        +127.8        +143.9        +149.8        +149.8
repair: synthesized cells taken out       0            -28.4         -28.4         -249.5        -261.2        -261.2
repair in all                             1,054 103.7  23,304 1,846   23,916 1,890  25,900 1,934  26,029 1,961  26,029 1,961
cell area                                 10,946       14,049        14,098        14,623        14,807        14,807
========================================= ============ ============= ============= ============= ============= =============

From the synthesized netlist with its scan twins (12,107 um2 of cells at
the floorplan) to the final database the layout adds 2,701 um2: repair
1,961 (net; 23,465 buffers and inverters inserted), hold buffers 387,
spare cells 199, the clock tree 172 and the sizes that the tree builder
gives the clock gates 80. Synthesis put in 966 buffers, which global
placement takes out with every other buffer.

Where the repair cells of the final database first appear:

================================== ================== ======== ==========
Step                               Kind               Cells    Area (um2)
================================== ================== ======== ==========
global placement (timing-driven)   buffers            8,595    855.1
global placement (timing-driven)   inverters          10,968   636.1
global placement                   port buffers       143      11.9
placement repair                   buffers            397      38.1
tree step, setup repair            buffers            1,286    118.5
tree step, setup repair            inverters          1,612    97.8
tree step, repair after the tree   buffers            262      30.1
tree step, setup repair            rebuilt logic      2,248    242.7
global route step                  buffers, inverters 345      26.0
global route step                  rebuilt logic      150      14.8
================================== ================== ======== ==========

Resize growth and cells taken out, by the stage that first shows them: the
first global placement's scan-enable repair resized 5,778 cells (-51.1
um2); timing-driven placement resized 28,987 (+143.6) and took out 557
(-26.2); the tree step resized 9,543 (+16.9) and took out 2,125 (-221.9, the
logic that the rebuilt cells replace); global routing 3,880 (+5.8) and 135
(-11.6).

Power by class
--------------

``make power-breakdown POWER_THREADS=2`` on release 2.2's final database
(1 GHz, TT, the sign-off command's power check on three windows of the
workload run; mW, the SRAMs' fixed figures not included; estimates on the
SRAMs' typical views). The traffic window's total outside the SRAMs is
10.472 mW, as in run 036.

================================= ====== ====== ======= =====
Class                             Cells  Whole  Traffic Idle
================================= ====== ====== ======= =====
clock tree                        704    2.732  3.322   2.381
flops                             15,885 1.513  2.608   0.865
synthesized logic                 58,976 0.721  1.678   0.119
repair: inserted buffers          10,744 0.596  1.378   0.105
repair: inserted inverters        12,721 0.318  0.740   0.052
repair: rebuilt logic             2,398  0.060  0.138   0.012
repair: port buffers              143    0.004  0.010   0.000
repair: inverter pairs, synthesis 23     0.001  0.002   0.000
repair in all                     26,029 0.979  2.268   0.169
clock gates                       261    0.297  0.368   0.254
hold buffers                      4,788  0.091  0.224   0.009
spare and tie cells               1,713  0.003  0.003   0.003
================================= ====== ====== ======= =====

The repair cells draw more than the synthesized logic in every window
(2.268 against 1.678 mW in the traffic window), as run 023 found on
release 1.3 at 875 MHz.

What the logs say
-----------------

- The first global placement (without ports) runs the scan-enable repair
  with the enable's case analysis lifted. The call repaired every net of the
  design at the enable's margins (30% of slew, 20% of capacitance), and the
  step had read no dont_use list: 10,167 slew and 23 capacitance
  violations, 13,752 buffers in 8,302 nets, 5,778 cells resized, 3,123 of
  them to sizes that the flow bars (xp33, xp5, xp67). The next step takes
  every buffer out again (14,724 with synthesis's), but the sizes stay: 171
  barred cells reached release 2.2's final netlist (82 OAI22xp33, 50
  NOR2xp33, 14 OAI21xp33, 9 NAND2xp33, 8 AOI21xp33, 4 AOI22xp33 and four
  more).
- Timing-driven global placement ran two trial repairs, at overflows of
  about 0.35 and 0.22, and kept them: 1,641.8 um2 (+13.7%) and 200.4 um2
  (+1.5%), 23,134 buffers and inverters before any cell had its final place.
  The placement's own repair then found 267 slew violations and added 612
  buffers.
- After the tree the setup repair found 117 failing endpoints; it took out
  3,752 buffers, inserted 3,257, resized 50,207 cells and rebuilt logic.

The trees of inserted cells
---------------------------

Every tree of inserted buffers and inverters at the placed database, traced
to the cell or port that drives it (10,289 trees, 23,892 cells, 1,789.9
um2). The kind is what the net tells: more than 16 loads at the tree's ends,
60 um or more between driver and loads, a register or a gate on a short
net, a port, an adder output.

====================== ====== ====== ======= ========= ========== ====== ======
Kind                   Trees  Cells  Buffers Inverters Area (um2) Loads  um
====================== ====== ====== ======= ========= ========== ====== ======
fan-out over 16        1,522  7,148  4,100   3,048     630.3      35     36.8
gate output, short net 4,207  5,633  1,987   3,646     348.0      4      21.4
wire of 60 um or more  1,261  3,908  1,591   2,317     301.9      6      75.2
flop output, short net 2,943  4,754  1,371   3,383     288.6      4      14.8
port net               130    2,027  1,685   342       201.7      2      0.4
adder output           226    422    26      396       19.4       1      1.6
====================== ====== ====== ======= ========= ========== ====== ======

(Loads and um are medians; a port's tree measures from its first load.)
By driver: scan flops of the smallest size drive 3,119 trees (6,438 cells,
432.0 um2, median 5 loads over 19.4 um); the smallest inverters 1,297
(154.2 um2). By driver size, x1 drivers account for 827.2 um2 and x2 for
453.5. The scan enable's tree (2,089 cells at the final database) is the
largest single tree.

What holds the repair up, measured on one placement
---------------------------------------------------

Layout E1 (below) keeps none of the trial repairs of timing-driven placement,
so its global placement holds no repair cell. On that placement, before the
placement's repair, 11,185 nets have a pin over the 100 ps slew limit at
``SS_eol``. After one round of sizing their drivers up (the smallest larger
size of the same function and threshold voltage that brings every pin of
the net under the limit), 8,355 were left: 6,104 of them (median 2 pins,
0.7 fF) only because their driver's input was over the limit, 1,072 behind
the barred sizes that the first scan-enable repair had chosen, 988 of more
than 16 loads, 234 others and 12 ports. The repair buffers each such net in
turn, also those whose cure lies on the net before. Trials on the same
placement, the barred sizes set back to the smallest allowed:

=========================================================== ================
Trial                                                       Area added (um2)
=========================================================== ================
placement repair alone                                      1,020.0
sizing from the sources, then the repair, margin 0%         967.0
sizing from the sources, then the repair, margin 15%        924.9
sizing from the sources, then the repair, margin 25%        958.4
=========================================================== ================

The sizing pass (``flow/scripts/size_drivers.tcl``) takes in each round only
root nets: those whose driver is a port or a register, or a gate whose data
inputs all meet the limit. Roots that no size cures go to the repair with
every other failing net held by dont_touch for the call. The repair keeps
room for the wires that routing adds, so the sizing aims under the limit by
the margin. It saves 95 um2 on this placement; most of the rest is buffering
that no size replaces (nets of many loads and long nets).

The causes, and how far each moves
----------------------------------

1. Trial repairs kept from a placement at an overflow of 0.3 (23,134 cells,
   1,491 um2 of inserted cells and 144 um2 of resizing). Kept none, the
   placement's repair starts from the final places: layout E1, 172 um2
   less repair, cell area -90.3 um2 (census).
2. The scan-enable repair repairing every net without the dont_use list:
   the barred sizes (171 in release 2.2's final netlist) and 5,778 resizes
   made at a rough placement. Repairing only the enable's tree with the list
   read removes both; the enable keeps its repairs and margins.
3. Nets buffered where their driver is weak or their input slow: the sizing
   pass, 95 um2 on one placement.
4. Long wires: at a placement density of 0.55 the placer spreads the cells
   over the whole core (674,214 um of half-perimeter). At 0.65 the repair
   fell by 278 um2 (L1 to L2), at 0.70 by 362 (L1 to L5).
5. The setup repair after the tree: its buffering row added 5,900 to 10,200
   buffers whenever it ran and was kept (six of the nine layouts without
   ``-skip_buffering``), for a few ps of slack.

Layouts
-------

Every layout is ``make finish`` of the release sources' synthesized netlist;
each row names what differs from the one it builds on. Repair is the
census's net repair (cells / um2); cell area is the sign-off command's
measure, by the census; placed cells the cells it counts. Setup is at
``SS_eol`` at 1 GHz, hold at ``FF``, both from the flow's final report; the
sign-off column is from the sign-off command where it ran. Insertion, skew
and clock slew are the own clock report's (``clk``, ``func``,
``SS_eol``). Power is outside the SRAMs at TT on the traffic window. Wire is
the router's; markers are the router's DRC markers.

====== ========================================= ============== ========= ======= ===== ===== ======== ===== ====== ==== ===== ==== ======= ======= =======
Layout Change                                    Repair         Cell area Placed  Hold  Setup Setup    Hold  Inser- Skew Clock SLVT Power   Wire    Markers
                                                 (cells / um2)  (um2)     cells   bufs  flow  sign-off FF    tion        slew  (%)  (mW)    (um)
====== ========================================= ============== ========= ======= ===== ===== ======== ===== ====== ==== ===== ==== ======= ======= =======
2.2    release 2.2 (run 036)                     26,029 / 1,961 14,807.2  108,357 4,788 +26.3 +29.9    +10.5 309.8  36.1 49.1  4.1  10.472  727,993 0
E1     trial repairs of placement not kept       18,236 / 1,789 14,603.4  101,511 4,439 +30.1 not run  +11.6 320.4  22.7 48.0  4.3  not run 685,930 0
L1     E1, scan-enable repair alone, sizing pass 16,258 / 1,804 14,652.7  101,441 4,901 +24.0 not run  +11.3 322.4  30.6 49.7  5.6  not run 724,582 0
L2     L1, density 0.65                          7,736 / 1,526  14,367.0  92,888  5,055 +24.6 not run  +10.8 315.8  43.8 51.4  4.5  not run 645,302 0
L3     L1, flow setup margin 0                   16,230 / 1,818 14,660.1  101,331 4,819 +23.6 not run  +12.9 323.0  30.9 49.7  5.0  not run 720,232 0
L4     L2, ``-skip_buffering`` after the tree    8,407 / 1,539  14,374.8  93,470  4,992 +17.4 not run  +11.8 313.7  41.4 51.7  3.1  not run 645,351 0
L5     L1, density 0.70                          7,348 / 1,442  14,197.3  91,452  3,946 +22.9 not run  +10.4 298.3  48.2 53.8  4.2  not run 620,486 0
L6     L1, ``-skip_buffering`` after the tree    14,087 / 1,721 14,598.2  98,936  5,364 +14.6 not run  +12.3 326.2  32.6 52.1  4.1  not run 725,305 0
L8     L2, slack beyond the target spent on area 9,915 / 1,467  14,314.4  94,863  5,156 +20.1 not run  +11.2 315.3  41.9 50.2  6.2  not run 641,418 0
L9     L1, density 0.75                          16,506 / 1,591 14,342.6  98,809  3,935 +44.1 not run  +11.9 322.1  57.3 50.9  5.0  not run 629,128 0
L11    L5, slack beyond the target spent on area 14,897 / 1,598 14,339.0  98,134  3,717 +31.4 not run  +10.8 295.7  45.1 52.7  3.5  not run 615,272 0
L12    L11, area worth less per period           14,236 / 1,542 14,286.7  98,168  3,770 +23.1 not run  +11.3 292.7  45.2 50.4  4.5  not run 614,639 0
C1     L5 at ``THREADS=8``                       7,348 / 1,442  14,197.3  91,452  3,946 +22.9 not run  +10.4 298.3  48.2 53.8  4.2  not run 620,486 0
C2     L5, ``-skip_buffering`` after the tree    11,618 / 1,396 14,149.7  94,767  3,897 +26.4 +36.2    +11.3 294.3  46.6 50.6  4.1  10.200  617,302 0
C3     C2, density 0.75                          12,021 / 1,460 14,227.5  95,241  4,058 +27.4 not run  +11.8 326.0  58.4 53.3  3.8  not run 635,891 0
C4     C2, flow setup margin 5                   10,703 / 1,423 14,170.3  94,703  3,843 +29.4 not run  +10.2 297.1  49.1 51.4  4.7  not run 612,957 0
====== ========================================= ============== ========= ======= ===== ===== ======== ===== ====== ==== ===== ==== ======= ======= =======

The sign-off columns were run only on C2, the layout taken (the partial
run takes 15 minutes a layout, and the others were dropped on the census and
the flow's figures). E1 keeps release 2.2's flow but for the first item;
L1 onwards also carry the second and third (the scan-enable repair alone,
with the dont_use list, and the sizing pass at a margin of 15%). L7 (L2
with the flow's power recovery on global routes) stopped in the flow's own
script, which reports power without naming a corner; L13 (L5 with a
power-recovery call of the tool on global routes) changed no cell and gave
L5's layout; L10 (density 0.80) was not laid out, since 0.75 already left
congestion after the first global routes. C1 and the release build at
``THREADS=8`` gave final DEFs equal byte for byte to L5's and C2's at
``THREADS=4``.

Starting utilization is unchanged in every layout: synthesis is not
touched, and ``make floorplan`` reports 52.5% (the synthesized netlist with
scan flops and the macros, against the bound of 53.0%).

C2 against release 2.2, by class (count / um2, final database):

========================================= ================ ================ ==========
Class                                     Release 2.2      C2               Change
========================================= ================ ================ ==========
synthesized logic (less resize growth)    58,976 / 5,880.5 60,805 / 6,042.1 +161.6
clock gates                               261 / 148.4      261 / 155.6      +7.2
clock tree buffers and inverters          704 / 171.7      588 / 144.5      -27.1
hold buffers                              4,788 / 386.6    3,897 / 316.3    -70.2
ECO stage's port buffers                  1 / 0.1          0 / 0.0          -0.1
repair: inverter pairs from synthesis     23 / 1.0         78 / 3.5         +2.5
repair: port buffers of placement         143 / 11.9       222 / 18.5       +6.5
repair: inserted buffers                  10,744 / 1,060.1 7,581 / 811.2    -248.9
repair: inserted inverters                12,721 / 741.6   2,961 / 189.9    -551.8
repair: rebuilt logic                     2,398 / 257.5    776 / 89.5       -168.0
repair: growth of resized cells           9,408 / +149.8   12,551 / +380.6  +230.8
repair: synthesized cells taken out       2,818 / -261.2   934 / -97.1      +164.0
repair in all                             26,029 / 1,960.8 11,618 / 1,396.0 -564.8
cell area                                 108,357 / 14,807 94,767 / 14,150  -657.6
========================================= ================ ================ ==========

Flops, SRAMs, spare, tie and tap cells are equal. C2's repair cells first
appear at the placement's repair (5,277 buffers, 587.9 um2), the tree step
(1,843 buffers and 2,961 inverters of its setup repair, 366.8 um2; 416
buffers of the repair after the tree, 42.4 um2; 776 rebuilt cells, 89.5 um2)
and global routing (45 buffers, 4.0 um2); resizing adds 209.8 um2 at the
placement's repair and 172.9 at the tree step. Its trees at the final
database: fan-out over 16, 1,403 trees and 521.7 um2; the scan enable's
tree and port nets 206.5; short gate nets 138.1; long wires 105.7; short
flop nets 44.4.

Verdicts
--------

- Repair area at most half of release 2.2's (980.4 um2): missed. C2 has
  1,396.0 um2 (71%), the best of the layouts; L5 and L2 1,442 and 1,526.
  What limits it: buffer trees of nets of many loads (521.7 um2 in C2),
  which no driver size replaces within the 100 ps limit at ``SS_eol``; the
  scan enable's tree (about 140 um2), which keeps its repairs and margins;
  and resizing for setup at 1 GHz (380.6 um2 of growth). The count fell by
  more than half (26,029 to 11,618 cells), mostly in inverter pairs, which
  is no area target.
- Cell area at most 97% of release 2.2's (14,363 um2): met, 14,149.7 um2
  (95.6%) by the census, which counts cells as the sign-off command does
  (14,367.0 on L2 in both, by a partial run of the command's placement check).
- Held, on C2's final database: starting utilization 52.5%; setup at
  ``SS_eol`` at 1 GHz +36.2 ps by the sign-off command (flow +26.4), over
  +15; hold at every corner; power outside the SRAMs 10.200 mW at TT,
  under release 2.2's 10.472; electrical, clocks, constraints and
  exceptions passed; insertion 294.3 ps, skew 46.6 ps, clock slew 50.6 ps;
  SLVT 4.1%; no router marker; scan shift through all 16 chains
  (``make scan-sim``). The hand-off views, the drop and the outline were
  not run here.
- Not taken: L2, L4, L8 (more cell area than C2 at the same or less setup);
  L3, L6, C4 (flow margins lowered, no gain); L9, C3 (density 0.75: more
  repair, C3's insertion 326.0 ps over the 325 ps aim, L9's skew 57.3 ps);
  L11, L12 (spending slack on area let the setup repair's buffering row run
  again: more repair than L5).

The release rule for a missed target: when three well-founded layouts miss
it, the best of them that holds everything else is released only if its
cell area is at least 2% under release 2.2's. Three layouts (L2, L5, C2)
miss the repair target; the best, C2, had 4.4% less cell area and held all
that this run measured, and its flow was to be release 2.3 (commits
d4da034 and 03975eb, hash files in bba8162). The hand-off views were not
judged here: the release's sign-off (run 040) stopped at the hand-off
models check. The layout with the port buffers at their pins (run 041,
3.7% less cell area than release 2.2, the repair target also missed)
passed it once the models were written with the layout tool timing inputs
one by one, and became release 2.3 (runs 042 to 044).

Ideas not laid out
------------------

- Synthesis that sizes drivers or builds fan-out trees: the starting
  utilization leaves about 230 um2 of growth, and its buffers count as
  repair; the sizing pass does the sizing on real loads instead.
- Clock gating of wide registers in place of enable multiplexers, which
  would take out most nets of many loads: a change of synthesis and of the
  clock tree, with its own equivalence and crossing checks, beyond this job.
- Restricting the repairs after the tree and after global routing to the
  scan enable too: they added 416 and 45 buffers in C2 and keep the slew
  margin that sign-off's electrical check rests on.
- A lower hold margin: hold buffers are no repair, and the chip reads the
  block's hold margin.

Weaknesses
----------

- Each layout is one draw; small changes moved the cell area by up to
  50 um2 either way (L5 to C4).
- The census takes a cell for inserted by its name's prefix; a step that
  named its cells otherwise would stop it, as it does on any unknown name.
- A port's tree is measured from its first load, not from the pin.
- The sign-off figures of the dropped layouts were not run.
