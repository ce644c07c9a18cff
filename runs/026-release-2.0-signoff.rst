Release 2.0 sign-off: the 1 GHz grade
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit e3810b2, with the specification's lock beside the checkout and an
empty build folder. It rebuilt the technology files, synthesis at 1000 ps,
the flow to GDS, the hand-off views and the project's own checks, and then
the whole sign-off command, in 59 minutes (22:31 to 23:30). Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  coverage     1 of 2 items passed, 922 s
   OPEN  bench        12 of 13 items passed, 1031 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 168 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aim (not signed off): 27 passed; open: bench, coverage; not applicable: frozen, antenna, rebuilt, levels, record

Two rows of ``signoff/pending`` stand open, and nothing else fails. Both
come from the testbench's ``indirect`` run at 1.0 ns (the bench is locked
for this release): it writes rows 200 to 207 by indirect command, waits for
a window close and reads them back, but its reads, APB transfers at 10 ns,
take about 8,500 core cycles at 1 GHz against the 16-tick window of 8,192
cycles. The block's next window close, on time, then lowers row 207's
average again before the bench reads it. A probe of the vector bank's row
51 (vector 207) in the Verilator build showed the sequence: the row written
at cycle 29,774, the expected close at 33,082, the bench's first read at
41,111, the next close at 41,274 and the failing read at 41,601. The same
run passes at 1.1428 ns, at 1.02 ns and above, and in the four-state
simulator at 1.0 ns (``make bench-sim``), whose APB tasks run about 1,000
cycles faster. The coverage check's runs include it, so coverage measured
no figure at 1.0 ns; run 028 measures the same RTL at 1.1428 ns.

The goals check judged the power outside the SRAMs on the 1 GHz traffic
window, 10.506 mW against 17.620 mW, and the period, 1.0 ns against the
goal of at most 1.0 ns, with the throughput, latency and die area goals.
The faults check caught release 1.2's reverted change by the bench's
``error`` run, which passes on the design, so the failing ``indirect`` run
does not decide it. The run wrote ``runs/signoff.csv`` afresh.

The project's own checks all passed: floorplan (utilization 52.5%, aspect 1.101, keep-out, pin sides, macros, 16
chains), grid, spare groups (92 whole, none in use, 23.73 um worst against
25 um), clock report at every mode and corner (insertion 347.1 ps, skew
28.5 ps and worst slew 53.2 ps at ``SS_eol``; 257 nets above the leaf, none
with wire on M1 to M5), SLVT share (5.2% of 107,873 cells), scan shift
through all 16 chains of the routed netlist, the reset runs (16 of 16
random starts, 6 of 6 testbench reset runs), equivalence of the RTL with
the synthesized and routed netlists, the hand-off checks (the three models
within 10 ps over 390 arcs each, the abstract LEF equal to release 1.2's
SHA-256) and the manifest (68 files, commit e3810b2 clean).

Before and after
----------------

Release 1.3's figures are run 021's, on its own layout at 875 MHz. The
875 MHz column is run 028, the sign-off command's timing and power checks
on this run's final database with the 875 MHz part's constraints. Every
power figure rests on the SRAMs' typical views and is an estimate.

=========================================== =========== =========== =========== ========
Figure                                      Release 1.3 2.0, 1 GHz  2.0, 875    Change
                                            (run 021)   (run 026)   MHz (028)   at 1 GHz
=========================================== =========== =========== =========== ========
setup func SS_eol / TT / FF, ps             75.3 /      48.4 /      191.2 /     -36/-30/
                                            240.5 /     169.4 /     312.2 /     -30%
                                            310.3       217.8       360.6
setup shift SS_eol / TT / FF, ps            649.8 /     387.7 /     530.5 /     -40/-28/
                                            797.4 /     576.4 /     719.2 /     -23%
                                            867.4       664.8       807.6
hold func and shift FF / TT / SS_eol, ps    11.8 /      10.7 /      10.7 /      -10/-17/
                                            21.5 /      17.8 /      17.8 /      -12%
                                            31.2        27.4        27.4
power outside the SRAMs (judged), mW        9.271       10.506      9.307       +13.3%
power in all, mW                            33.229      35.756      33.211      +7.6%
internal / switching / leakage, mW          15.492 /    17.548 /    15.563 /    +13/+10/
                                            4.465 /     4.919 /     4.358 /     +1.1%
                                            1.671       1.689       1.689
clock / sequential / combinational, mW      3.238 /     3.735 /     3.292 /     +15/+15/
                                            2.282 /     2.616 /     2.312 /     +11%
                                            3.751       4.155       3.703
SRAM views and fixed, mW                    23.957      25.250      23.904      +5.4%
static drop VDD / VSS, %                    0.713 /     0.85 /      not run     +19/+8%
                                            0.721       0.78
clock insertion, own report, ps             336.8       347.1       347.1       +3.1%
clock skew, own report, ps                  29.1        28.5        28.5        -2.1%
worst clock slew, own report, ps            50.2        53.2        53.2        +6.0%
mean clock arrival (sign-off), ps           295.4       306.8       306.8       +3.8%
port skew / clock slew (sign-off), ps       5.8 / 31.9  6.7 / 33.9  6.7 / 33.9  +15/+6.5%
placed cells                                110,521     107,873                 -2.4%
LVT / RVT / SLVT cells                      8,138 /     10,875 /                +34/-6.8/
                                            98,128 /    91,414 /                +31%
                                            4,255       5,584
repair buffers and inverters                25,144      23,338                  -7.2%
hold buffers                                4,904       4,345                   -11.4%
cells rebuilt by setup repair               4,057       2,091                   -48.5%
clock tree buffers / gates                  801 / 261   797 / 261               -0.5%
synthesized cells, all / logic              78,726 /    78,929 /                +0.3%
                                            77,721      77,962
cell area, um2                              14,860      14,765                  -0.6%
wire length, um                             744,877     728,027                 -2.3%
wire on M6 / M7, um                         60,003 /    57,790 /                -3.7/-4.6%
                                            66,766      63,720
wire capacitance, pF                        120.2       115.2                   -4.2%
bench runs, s / workload cycles             51.4 /      54.6 /                  +6.1/+4.5%
                                            78,490      81,985
coverage, lines / branches                  99.9 / 98.1 open row    99.9 / 98.1
mutants caught, all / control               96.7 / 90.0 96.7 / 90.0             0
=========================================== =========== =========== =========== ========

Causes of the moves over 2%:

- Setup. The period is 142.8 ps shorter, so every register path lost
  about that much; the layout at the new period won back 115 ps on the
  worst path (run 024 gave -67.5 ps on release 1.3's layout). The worst
  path is now the doorbell port into the ingress spare pair, +48.4 ps, and
  the context bank's forwarded update has +53.2 ps (run 025). The shift
  mode's worst path is the reset input into its synchronizer, bounded by
  one core period (1000 ps, 1142.8 before), and the bound's 142.8 ps
  and the synchronizer's new place make its -262 ps. At 875 MHz the same
  layout has +191.2 ps, 116 ps more than release 1.3.
- Hold. The layout is new and hold repair aims at 10 ps of margin at every
  corner. It needed 4,345 hold buffers against 4,904, and the FF, TT and
  SS_eol minima fell by 1.1, 3.7 and 3.8 ps, all above the margin.
- Power. At 1 GHz the same work per cycle takes 12.5% less time, so the
  dynamic power per cycle is drawn 14% faster: internal power +13%,
  switching +10%, clock +15%, the SRAM views +5% (their fixed 1.2 mW and
  0.5 mW do not scale). Leakage holds (+1.1%). At 875 MHz the new layout
  draws 9.307 mW outside the SRAMs against release 1.3's 9.271 (+0.4%).
- Drop. It follows the power: 0.85% on VDD and 0.78% on VSS against 0.71%
  and 0.72%.
- Clock. The tree's insertion rose 10.3 ps to 347.1 ps (own report), set
  by the tree's depth and by the gates that repair upsized after the tree
  (run 025); its skew fell 0.6 ps. The sign-off command's mean arrival
  rose 11.4 ps with it, and its port skew and clock slew figures rose by
  under 1 ps and 2.1 ps.
- Cells. Synthesis at 1000 ps gave 0.3% more cells, but placement and
  repair at the new period inserted fewer cells: 2,648 fewer placed cells
  (1,806 fewer repair buffers and inverters, 559 fewer hold buffers, 1,966
  fewer rebuilt cells), with 1,329 more SLVT and 2,737 more LVT cells and
  6,714 fewer RVT.
- Wire. 2.3% less wire and 4.2% less wire capacitance with the fewer
  repair cells; the clock nets above the leaf fell from 257 to 254.
- The bench's runs took 54.6 s against 51.4 s and 3,495 more cycles, because
  the locked bench's APB waits are in ns and take more core cycles at
  1 GHz.

Not run: power at any corner but TT, glitch power, SRAM views other than
the typical one, coverage at 1.0 ns (see above).
