Runs
====

Each row is a run that decided something. Timing is at ``SS_eol`` for setup
and ``FF`` for hold, in mode ``func``, with 5% OCV and the uncertainty.
Overflow and DRC count are blank until the design is routed.

===== ========== ============ =========== ========== ========= ======== ===== ========== ==============================================
Run   Commit     Stage        WNS (ps)    TNS (ns)   Hold (ps) Overflow DRC   Cell area  Record
===== ========== ============ =========== ========== ========= ======== ===== ========== ==============================================
001   cf2d9f1    synthesis    -124        -48.6      not run                  23,026 um2 001-first-synthesis.rst
001   6edf87d    synthesis    0.0         0.0        not run                  22,918 um2 001-first-synthesis.rst
002   cf2d9f1    placement    -138.1      -69.7      -4.1                     26,421 um2 002-first-placement.rst
002   7de98f1    placement    -15.6       -0.016     +2.1                     26,460 um2 002-first-placement.rst
003   db8c4b5    placement    +10.5       0.0        +2.7                     26,451 um2 (below)
004   924214a    final        +112.6      0.0        +12.2     0        315   26,973 um2 004-first-route.rst
005   924214a    sign-off     met         0.0        met       0        2,124 26,973 um2 005-first-signoff.rst
006   e1a78bb    sign-off     +66.3       0.0        +11.4     0        3     14,161 um2 006-second-signoff.rst
007   ad23916    final        +68.7       0.0        +13.2     0        0     not read   (below)
008   b3e10f7    sign-off     +59.0       0.0        +12.2     0        0     14,167 um2 008-third-signoff.rst
009   9c158b8    sign-off     +59.0       0.0        +12.2     0        0     14,167 um2 009-clean-signoff.rst
010   42876dc    sign-off     +83.4       0.0        +11.7     0        0     14,234 um2 010-scan-budgets-and-port-buffers.rst
011   85fedd1    sign-off     +83.4       0.0        +11.7     0        0     14,234 um2 011-release-signoff.rst
012   85fedd1    release      +83.4       0.0        +11.7     0        0     14,234 um2 012-release-bars.rst
013   39bb5f6    sign-off     +86.9       0.0        +11.8     0        0     14,392 um2 013-spare-cells-signoff.rst
014   39bb5f6    release      +86.9       0.0        +11.8     0        0     14,392 um2 014-release-1.1-bars.rst
015   e5ed91c    bench        not run                                                    015-error-completions-on-disabled-queues.rst
016   e5ed91c    sign-off     +85.5       0.0        +11.8     0        0     14,392 um2 016-metal-eco-first-signoff.rst
017   275aa07    sign-off     +85.5       0.0        +11.8     0        0     14,392 um2 017-release-1.2-signoff.rst
018   275aa07    release      +85.5       0.0        +11.8     0        0     14,392 um2 018-release-1.2-bars.rst
019   275aa07    power        not run                                                    019-power-breakdown.rst
020   99b3c60    final        +70.2       0.0        +11.5     0        0     not read   020-power-recovery.rst
021   e11fce6    sign-off     +75.3       0.0        +11.8     0        0     14,860 um2 021-release-1.3-signoff.rst
022   e11fce6    release      +75.3       0.0        +11.8     0        0     14,860 um2 (below)
023   e11fce6    power        not run                                                    023-power-breakdown-release-1.3.rst
024   e11fce6    1 GHz timing -67.5       -3.021     +11.9                    14,860 um2 024-release-1.3-at-1ghz.rst
025   4e15854    final        +47.1       0.0        +11.7     0        0     not read   025-1ghz-layouts.rst
025   ff7c680    sign-off     +48.4       0.0        +10.7     0        0     14,765 um2 025-1ghz-layouts.rst
026   e3810b2    sign-off     +48.4       0.0        +10.7     0        0     14,765 um2 026-release-2.0-signoff.rst
027   e3810b2    release      +48.4       0.0        +10.7     0        0     14,765 um2 027-release-2.0-bars.rst
028   e3810b2    875 MHz      +191.2      0.0        +10.7                    14,765 um2 028-875-mhz-grade-and-heap-power.rst
029   9276998    bench        not run                                                    029-testbench-clock-ratio.rst
030   bf0f8cd    sign-off     +48.4       0.0        +10.7     0        0     14,765 um2 030-development-signoff-fixed-testbench.rst
031   17cda93    sign-off     +48.4       0.0        +10.7     0        0     14,765 um2 031-release-2.1-signoff.rst
032   17cda93    release      +48.4       0.0        +10.7     0        0     14,765 um2 032-release-2.1-bars.rst
033   17cda93    875 MHz      +191.2      0.0        +10.7                    14,765 um2 033-release-2.1-875-mhz.rst
034   e3810b2    lock         not run                                                    034-release-locks.rst
035   72d1f98    final        +26.3       0.0        +10.5     0        0     not read   035-clock-insertion.rst
036   045c1ad    sign-off     +29.9       0.0        +10.1     0        0     14,807 um2 036-release-2.2-signoff.rst
037   045c1ad    release      +29.9       0.0        +10.1     0        0     14,807 um2 037-release-2.2-bars.rst
038   045c1ad    875 MHz      +172.7      0.0        +10.1                    14,807 um2 038-release-2.2-875-mhz.rst
039   d4da034    final        +26.4       0.0        +11.3     0        0     14,150 um2 039-repair-census.rst
040   bba8162    sign-off     not run                                                    040-first-release-2.3-signoff.rst
041   53e68dc    final        +32.8       0.0        +11.6     0        0     14,266 um2 041-port-buffers-at-pins.rst
042   b95f7d5    sign-off     +32.8       0.0        +11.6     0        0     14,266 um2 042-release-2.3-signoff.rst
043   b95f7d5    release      +32.8       0.0        +11.6     0        0     14,266 um2 043-release-2.3-bars.rst
044   b95f7d5    875 MHz      +175.6      0.0        +11.6                    14,266 um2 044-release-2.3-875-mhz.rst
045   aaeff1e    final        +39.3       0.0        +12.2     0        0     14,252 um2 045-one-lane-sweep.rst
046   ed0fa65    sign-off     +41.4       0.0        +12.2     0        0     14,252 um2 046-release-2.4-signoff.rst
047   ed0fa65    release      +41.4       0.0        +12.2     0        0     14,252 um2 047-release-2.4-bars.rst
048   ed0fa65    875 MHz      +184.2      0.0        +12.2                    14,252 um2 048-release-2.4-875-mhz.rst
===== ========== ============ =========== ========== ========= ======== ===== ========== ==============================================

Synthesis timing uses ideal clocks and no wires. Placement timing uses
estimated parasitics and ideal clocks, before clock tree synthesis and
timing repair.

Run 003 is the clean-checkout CI run of commit db8c4b5, whose synthesis
input changed only by the scan ports' delays in mode ``func``. Setup met at
``SS_eol`` (+10.5 ps), hold at ``FF`` was +2.7 ps and hold at ``SS_eol``
with the early derate of 0.905 was +25.5 ps. The 26 ps between runs 002
and 003 come from synthesis building the netlist anew, not from a change of
logic.

Cell area in the flow's rows (the flow's design area) counts the SRAMs' 12,475 um2;
the sign-off runs' figure counts standard cells alone, without fill or taps.

Run 007 is the layout of commit ad23916 (the scan enable repaired again
after the tree, the short SRAMs' via arrays limited to six columns),
judged by the sign-off command's drc, ir, routing, grid and macros checks
only: all five passed, with no DRC marker beyond a stock block's, no router
marker, and a drop of 1.87% (13.1 mV), up from 1.55% because the narrower
arrays carry the short SRAMs' current through fewer cuts. The electrical
check on commit a24fafb's layout still found 20 scan-enable pins over
100 ps at SS_eol, worst 272 ps, behind buffers that timing repair added at
global routing; with the scan enable repaired once more after global
routing (commit cb5e1d1, setup +43.3 ps, hold +12.4 ps, no router marker)
the electrical check passed.

Run 008 is the first run recorded in ``signoff.csv``, which the sign-off
command writes from a whole run with ``--record`` (``make record``). The
record check compares each later whole run's main figures with that file,
within 2% (a slack within 2% of the period).

Run 009 is ``make signoff`` on a clean checkout, whose verdict is
SIGNOFF OPEN with only the scan ports' budgets in mode ``func`` open.

Run 010 is ``make signoff`` on a clean checkout after the scan ports got
their budgets in mode ``func`` and the clock ports their buffers. Every
check passed but record, whose setup slack had moved from the recorded
+59.0 ps to +83.4 ps.

Run 011 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
the release commit 85fedd1. It ended SIGNOFF PASS and wrote
``signoff.csv`` afresh; its layout equals run 010's byte for byte.

Run 012 is the sign-off command with ``--release`` on run 011's build. It
ended SIGNOFF PASS, the record check among its 28 passes.

Run 013 is ``make signoff`` on a clean checkout of commit 39bb5f6, the
first with the spare groups for metal-only ECOs. It ended SIGNOFF PASS
with the record check passing against run 011, so ``signoff.csv`` was
kept as run 011 wrote it.

Run 014 is the sign-off command with ``--release`` on run 013's build. It
ended SIGNOFF PASS, the record check among its 28 passes.

Run 015 records why the RTL changed after the freeze for release 1.2
(error completions on a disabled queue reach the error vector) and the
testbench runs that fail on release 1.1's RTL and pass on the new one.

Run 016 is ``make signoff`` on a clean checkout of commit e5ed91c, the
first metal-only ECO on release 1.1's layout. It ended SIGNOFF PASS, but
CI on the same commit failed because a fresh layout of the new RTL grew
the die, which the frozen floorplan now prevents.

Run 017 is ``make signoff`` on a clean checkout of the release 1.2 commit
275aa07. It rebuilt release 1.1 from its commit, matched its final DEF
against ``release-1.1-final-def.sha256``, patched it and ended SIGNOFF
PASS, with the record check passing against run 011.

Run 018 is the sign-off command with ``--release`` on run 017's build. It
ended SIGNOFF PASS, the frozen, faults and record checks among its 30
passes.

Run 019 is the sign-off command's power check over three windows of the
workload run on run 017's build, and run 020 the four step layouts of the
power recovery, each measured with the power check on the traffic window.
Run 021 is ``make signoff`` on a clean checkout of the release 1.3 commit
e11fce6, with the specification's lock beside it; it ended SIGNOFF PASS
with 29 passes and wrote ``signoff.csv`` afresh. Run 022 is the sign-off
command with ``--release`` on run 021's build; it ended SIGNOFF PASS with
30 passes, the lock and the record check among them. Run 023 is the power check
over three windows on run 021's layout. Run 024 is release 1.3's
layout timed with the 1000 ps constraints of release 2.0. Run 025 is the first
layout at 1000 ps with two tree changes that were not taken, and the
development sign-off of the same design on ff7c680, which ended SIGNOFF
FAIL on coverage (its pending row came later) and on the record check
against release 1.3's figures. Run 026 is ``make signoff`` on a clean
checkout of the release 2.0 commit e3810b2 with the lock beside it; it
ended SIGNOFF OPEN with 27 passes, the testbench's indirect run and the
coverage check open, and wrote ``signoff.csv`` afresh. Run 027 is the
sign-off command with ``--release`` on run 026's build, and run 028 the
875 MHz part's timing, power and coverage and the heap power window on
the same build. Run 029 shows why release 2.0's testbench failed its ``indirect``
run at 1.0 ns and runs the fixed testbench at five core periods, and run
030 is ``make signoff`` on a clean checkout of commit bf0f8cd with the
fixed testbench and the lock beside it: SIGNOFF PASS with 30 passes, the
record check passing against run 026 with every figure equal, and the
final DEF and routed netlist release 2.0's byte for byte. It is a
development run and signs off no release.

Run 031 is ``make signoff THREADS=8`` on a clean checkout of the release
2.1 commit 17cda93 with the lock beside it, the lock now holding the fixed
testbench: SIGNOFF PASS with 30 passes, without ``--record``, the record
check passing against run 026 with every figure equal, and the layout
check passing on release 2.0's hashes. Run 032 is the sign-off command
with ``--release`` on run 031's build, and run 033 the 875 MHz part's
timing, power, coverage and drop on the same build. Run 034 tries the
lock check on clean checkouts of releases 2.0, 1.3 and 2.1 against
today's lock and against release 2.0's own; it times nothing.

Run 035 measures release 2.1's clock insertion stage by stage (``make
clock-stages``), tries tree options at the tree step on its placed
database, and lays out two layouts to GDS; its row is layout A, the one
taken, at the flow's final report. Run 036 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of the release 2.2 commit
045c1ad with the lock beside it: SIGNOFF PASS with 29 passes, the record
check not applicable in a run that writes the record, and the layout check
passing on the hashes committed before the run. Run 037 is the sign-off
command with ``--release`` on run 036's build, and run 038 the 875 MHz
part's timing, power, coverage and drop on the same build.

Run 039 counts release 2.2's repair cells stage by stage (``make census``)
and lays out fifteen layouts; its row is layout C2, the one taken, at the
flow's final report, and its cell area is the census's, counted as the
sign-off command counts it. Run 040 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of bba8162 with the lock beside
it: it rebuilt the layout and passed the layout check, then stopped at the
hand-off models check, so the sign-off command did not run. Run 041 lays out
the flow with the port buffers at their pins; its row gives the sign-off
command's setup and hold from a partial run (clocks, slack, electrical,
power, timing), and its models check failed on one hold arc until the
models were written with the layout tool timing inputs one by one. Run 042
is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout
of the release 2.3 commit b95f7d5 with the lock beside it: SIGNOFF PASS
with 29 passes, the record check not applicable in a run that writes the
record, and the layout check passing on the hashes committed before the
run. Run 043 is the sign-off command with ``--release`` on run
042's build, and run 044 the 875 MHz part's timing, power, coverage and
drop on the same build.

Run 045 adds the vector-state unit bench's sweep test under spread
traffic, sees it fail on release 2.3's RTL and pass on the changed RTL,
and lays out the changed design with ``make finish THREADS=8`` from an
empty build folder; its row is that build at the flow's final report, with
the census's cell area, and its build wrote the hash files. Run 046 is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
the release 2.4 commit ed0fa65 with the lock beside it: SIGNOFF PASS with
29 passes, the record check not applicable in a run that writes the
record, and the layout check passing on the hashes committed before the
run. Run 047 is the sign-off command with ``--release`` on run 046's
build, and run 048 the 875 MHz part's timing, power, coverage and drop on
the same build.
