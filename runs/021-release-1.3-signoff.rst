Release 1.3 sign-off: new base layout with clock gates
======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit e11fce6, with the specification's lock beside the checkout and
an empty build folder. It rebuilt the technology files, synthesis, the
flow to GDS, the hand-off views and the project's own checks, and then the
whole sign-off command, in 65 minutes. Verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 212 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check judged the power outside the SRAMs on the traffic window,
9.271 mW against the bound of 17.620 mW, with the throughput, latency and
die area goals. The run wrote ``runs/signoff.csv`` afresh (21 figures,
``logic_power_mw`` among them). The project's own checks all passed:
floorplan (utilization 52.4%, aspect 1.10, keep-out, pin sides, macros,
16 chains), grid, spare groups (92 whole, none in use, 23.7 um worst
against 25 um), clock report, SLVT share (3.8%), scan shift through all
16 chains, the reset runs (16 of 16 random starts), equivalence of the
RTL with the synthesized and routed netlists, the hand-off checks (the
three models within 10 ps, the abstract equal to release 1.2's SHA-256)
and the manifest (68 files). A first clean run of commit 99b3c60 without
the lock beside it gave the same final DEF byte for byte and SIGNOFF PASS
with the lock not applicable.

Before and after
----------------

Release 1.2's power, drop and class figures are run 019's on its own
layout over the same traffic window, its other figures run 017's. Every
power figure rests on the SRAMs' typical views and is an estimate.

=========================================== =========== =========== ========
Figure                                      Release 1.2 Release 1.3 Change
=========================================== =========== =========== ========
power outside the SRAMs (judged), mW        20.729      9.271       -55.3%
power in all, mW                            62.742      33.229      -47.0%
internal power, mW                          42.244      15.492      -63.3%
switching power, mW                         7.267       4.465       -38.6%
leakage power, mW                           1.631       1.671       +2.5%
clock power, mW                             5.231       3.238       -38.1%
sequential power, mW                        10.332      2.282       -77.9%
combinational power, mW                     5.167       3.751       -27.4%
macro power (SRAM views and fixed), mW      42.012      23.957      -43.0%
static drop VSS / VDD, %                    1.874/1.305 0.721/0.713 -62/-45%
setup func SS_eol / TT / FF, ps             85.5/246.6/ 75.3/240.5/ -12/-2.5/
                                            311.7       310.3       -0.4%
setup shift SS_eol / TT / FF, ps            614.9/776.8 649.8/797.4 +5.7/+2.6
                                            /851.0      /867.4      /+1.9%
hold func FF / TT / SS_eol, ps              11.8/20.9/  11.8/21.5/  0/+3.1/
                                            31.1        31.2        +0.3%
clock insertion at SS_eol (own report), ps  328.5       336.8       +2.5%
clock skew at SS_eol (own report), ps       25.4        29.1        +14.6%
worst clock slew (own report), ps           50.6        50.2        -0.8%
flops clocked every cycle                   9,224       502         -94.6%
flops behind a gate                         6,845       15,567      +127%
clock tree buffers                          510         801         +57%
clock gates                                 106         261         +146%
repair buffers                              25,484      25,144      -1.3%
hold buffers                                3,942       4,904       +24.4%
synthesized logic cells (class)             59,156      61,640      +4.2%
placed cells                                106,931     110,521     +3.4%
LVT / RVT / SLVT cells                      7,910/      8,138/      +2.9/
                                            96,077/     98,128/     +2.1/
                                            2,944       4,255       +44.5%
SLVT share                                  2.8%        3.8%        +1.0 pt
cell area, um2                              14,392      14,860      +3.3%
wire length, um                             670,627     744,877     +11.1%
wire on M6 / M7, um                         47,463/     60,003/     +26.4/
                                            57,091      66,766      +16.9%
wire capacitance, pF                        103.7       120.2       +15.9%
=========================================== =========== =========== ========

Causes of the moves over 2%:

- Power. The clock gates stop 15,567 flops in the cycles they do not
  load, so sequential power fell by 78%, and the gated subtrees' buffers
  stop with them (clock power -38%). The SRAM gates stop the views' clock
  pins outside accesses, so the heap SRAMs draw only leakage and their
  fixed figure and the bank SRAMs' internal power fell by about half.
  Combinational and switching power fell with the registers that no
  longer load unused values (the context banks' pipeline data loaded in
  every cycle before). Leakage rose 2.5%, with 3,590 more cells and 1,311
  more SLVT cells (the tree and the gates); it is 0.12 mW outside the
  SRAMs.
- Drop. It follows the total: 33.2 mW against 62.7 mW, and the peak moved
  from the heap's 64x28 SRAMs (no longer clocked) to leaf clock buffers.
- Setup at SS_eol. The worst path is now the context bank's forwarded
  count update (``s2_data`` to ``s3_context``, the design's known
  tightest path), whose launching and capturing registers both stand
  behind the new stage gates; in release 1.2 the worst was the doorbell
  port budget into the ingress spare pair. 75.3 ps is left. The shift
  mode's worst path is the same in both releases, the reset input into its
  synchronizer (``rst_n`` to ``u_rst_sync.stage1``); its slack follows the
  port budgets' reference, the mean clock arrival at the registers, and the
  synchronizer's new place.
- Hold at TT rose 0.6 ps, the FF and SS_eol figures hold.
- Clock. 155 new gates each have a subtree, so the tree grew from 510 to
  801 buffers and its insertion by 8.3 ps; the tree builder reaches gates
  earlier than flops and balances their subtrees less tightly, so skew
  rose by 3.7 ps. Both stay far inside the limits (350 and 80 ps).
- Cells and area. The gates, their subtrees and 962 more hold buffers
  (the gated registers' clocks arrive at other times than before) make
  3.4% more placed cells and 3.3% more cell area. The synthesized netlist
  grew 2.5% (78,726 cells), mostly the gates' enable logic.
- Wire. The 257 clock nets above the leaf level (122 before) run on M6
  and M7, which grew by 26% and 17%, and the gates' enable nets and the
  denser placement add wire on M2 to M5: 11.1% more wire and 15.9% more
  wire capacitance.

Not run: power at any corner but TT, glitch power, SRAM views other than
the typical one.
