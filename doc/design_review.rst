Design review
=============

The plan was reviewed before design work by working concrete cases
through it: traffic patterns against the bank schedule, budgets across
boundaries and corners, and the design's own hazards. Each finding below
gives the failing case, its severity, the fix adopted in the design
specification and the test or run that covers it. Findings R14 to R25 are
later cases handled in the same way, G1 to G8 the cases of the 1 GHz
grade (release 2.0), G9 the clock tree of release 2.2, and G10 to G15 the
repair cells and hand-off models of release 2.3.

Bench runs are named by their testbench run (``workload``, ``one_bank``,
``latency``, ``resets``, ``reset_min``, ``backpressure``, ``indirect``,
``error``, ``review``). Unit tests are the scripts in ``tests/unit``.
Model tests are the reference model's tests of the same number. Timing runs
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queues 0 to 3, one per context bank, all on vector 4, one
       completion a cycle. Each event is a read-modify-write of the same
       vector row, which its bank does only every second cycle, so
       acceptance drops to 500 per kcycle.
     - serious
     - Events waiting in a vector bank for the same row are merged into
       one operation (counts and bytes added, solicited ORed).
     - ``workload`` run with shared vectors (1,000 per kcycle),
       ``tests/unit/run_vstate.sh``, model test ``r1``
   * - R2
     - All completions in one context bank and their vectors in one vector
       bank. Reserving slots for lanes and expiry checks left 437 to 469
       completions per kcycle, below the floor of 500.
     - serious
     - Events always win a vector bank, completions and doorbells take
       turns in a context bank, and other operations use idle slots. A
       deferred sweep is counted as an overrun and the lateness of a
       deferred check is stated.
     - ``one_bank`` run with a window close and expiries due during it
       (at least 500 per kcycle), model test ``r2``
   * - R3
     - A lane held its row from read to write. An event for that row, or a
       lone completion meeting the lanes' reserved slots, took 11 cycles
       against the limit of 10.
     - serious
     - No row is ever held. Every bank operation is one read-modify-write
       (read at t, update in t+1 and t+2, write at t+3) with one level of
       row forwarding, and the lanes work inside the update stage.
     - ``latency`` run with sweeps running (at most 10 cycles), model
       test ``r3``
   * - R4
     - With the lane hold, an expiry check on the held row fired count 3
       and cleared the in-heap bit, then the lane wrote back pending 3 and
       in-heap 1. The events were reported twice and the vector kept an
       in-heap bit with no entry.
     - serious
     - As for R3. The sweep operation replaces only its own fields, so it
       never undoes a check.
     - ``review`` run (expiry and window close on one vector in adjacent
       slots), ``tests/unit/run_vstate.sh``, model test ``r4``
   * - R5
     - Software changed a vector's profile by reading the row and writing
       it back over the indirect registers. An expiry in between fired
       count 5 and cleared in-heap, and the write restored pending 5 and
       in-heap 1, so the vector never fired again. The same race on a
       context restored the arm bit and pending count.
     - serious
     - Indirect writes change fields only (context enable and vector,
       vector profile select), as a read-modify-write in the bank.
       Whole-row writes are accepted only while the unit is disabled.
     - ``indirect`` run (field write racing an expiry and an arm
       doorbell), ``tests/unit/run_regs.sh``, model test ``r5``
   * - R6
     - 1,023 vectors each took one armed completion within 1,023 cycles
       after an idle period. The 32-entry insert queue refused about 480
       inserts, which were retried only by a later event or window close,
       so a lone completion fired up to a window late.
     - serious
     - A refused insert sets the vector's bit in a 1,024-bit owed-insert
       map, drained by a deadline check whenever the insert queue has room
       (about 2,000 cycles for the whole burst).
     - ``review`` run (every vector fires within its threshold plus
       4 ticks), ``tests/unit/run_heap.sh``, model test ``r6``
   * - R7
     - With a 512-tick window and all completions on one vector, the
       16-bit window event count reached 131,072 and read 0, so the busiest
       vector fell into the lowest band. One 16 MB completion wrapped the
       24-bit byte count.
     - serious
     - Window counts, their sum over an overrun, pending bytes and the
       vector pending count saturate at all ones.
     - ``review`` run (long window on one vector and a 16 MB completion),
       model test ``r7``
   * - R8
     - Gated flops have a synchronous reset, but their gate enable was 0
       during reset, so the heap levels, profile entries and lanes never
       reset and the heap root was unknown after initialization.
     - serious
     - Every clock gate's enable includes the synchronous reset.
     - four-state reset simulation (no control output unknown after
       reset), ``resets`` run, model test ``r8``
   * - R9
     - Queue 8 armed, completion c1 counted on vector 5, then an arm
       doorbell with consumed 0. The doorbell saw a pending completion and
       sent a second moderated event, so c1 was counted twice.
     - serious
     - A notify bit in the context is set by a completion while the queue
       is disarmed and cleared by arm. Arm sends its event only when the
       bit was set and completions remain.
     - ``review`` run (arm on an armed queue, arm after completions while
       disarmed), ``tests/unit/run_qctx.sh``, model test ``r9``
   * - R10
     - A deadline that aged past half the 15-bit tick range during a long
       ``fire_ready`` stall read as future, which held up pops for up to
       9.6 ms more.
     - minor
     - A deadline has passed unless it lies 1 to 1,023 ticks ahead.
     - ``backpressure`` run with a stall past the threshold range, model
       test ``r10``
   * - R11
     - A stale entry that pops and is inserted again, then the real
       expiry, is two pops and two inserts per vector and threshold. At
       16 ticks that is 0.48 operations a cycle, 97% of the heap's rate.
     - minor
     - The minimum time threshold is 32 ticks, which halves the worst load
       to 0.25 operations a cycle.
     - ``tests/unit/run_heap.sh`` heap load at the minimum threshold
   * - R12
     - A window close lowered vector 7's threshold from 512 to 16 ticks.
       Its new batch waited behind the old entry and fired 396 ticks late,
       and the expiry rule gave no outcome for a row deadline earlier than
       the popped one.
     - minor
     - A check fires whenever the row's own deadline has passed. The
       lateness bound (the old threshold) is stated in the interface
       specification.
     - ``review`` run (threshold decrease), model test ``r12``
   * - R13
     - The slot rule put the write two cycles after the read, which lands
       in a read slot. Kept at read plus two, the lane update had one cycle
       and needed 1,120 to 1,320 ps.
     - minor
     - The write is at read plus three, giving every update two cycles.
     - timing runs: placed timing of the lane and bank update paths
   * - R14
     - A saturating context pending count lost the wake-up when a polled
       queue was armed again. After 65,537 completions while disarmed, arm
       with consumed 65,535 computed 0 and sent nothing.
     - serious
     - Pending completions are counted modulo 65,536 and arm subtracts
       modulo 65,536. Software keeps fewer than 65,536 unread completions.
     - ``review`` run, ``tests/unit/run_qctx.sh``, model test ``r14``
   * - R15
     - One busy vector bank stopped timed interrupts in all four banks. A
       popped vector waited for its bank's idle slot and blocked every
       later pop.
     - serious
     - Every popped root and every refused insert goes into the owed-insert
       map, served by one round-robin fetch per bank. The fetched deadline
       check fires a row whose deadline has passed, so only the busy bank's
       own checks wait.
     - ``review`` run case (b), ``backpressure`` run (owed checks of
       one bank fire in round-robin order of row after a stall),
       ``tests/unit/run_heap.sh``, model test ``r15``
   * - R16
     - Whole-row writes could separate the in-heap bit from the heap. A
       row restored after a reset kept an in-heap bit with no entry, and
       zeros written over a live entry allowed a second entry.
     - serious
     - A whole-row vector write is a read-modify-write that keeps the
       stored pending count, deadline and in-heap bit.
     - ``indirect`` run, model test ``r16``
   * - R17
     - Scaling every cell delay by 1.05 for the aged corner also delayed
       the capture clocks, which flattered setup, and hold was never timed
       on fresh slow silicon.
     - serious
     - The constraints set an early cell derate of 0.905 (0.95 / 1.05) at
       ``SS_eol``, so early paths see fresh silicon with 5% OCV and late
       paths keep 1.05 on the aged tables. Hold is repaired and signed at
       ``SS_eol`` as well as ``FF``.
     - timing runs: setup and hold at ``SS_eol`` and ``FF``
   * - R18
     - A mutant that holds the insert queue's request turn at bank 0
       survived every testbench run. Bank 1 then loses every tie with
       bank 0 and bank 3 every tie with bank 2. In the ``review`` run's
       burst of first events on 1,019 vectors, bank 0's time fires left
       300 cycles earlier and bank 1's 310 cycles later on average,
       single fires moved by up to 1,976 cycles either way, and ``OWED``
       read 496 instead of 585. The first and the last fire of the burst
       kept their cycles, and in all nine runs every vector reported the
       same fires in the same order.
     - minor
     - None in the RTL. The design specification states that the turn
       bounds no bank's wait. Banks 0 and 1 request only in even cycles
       and banks 2 and 3 only in odd ones, so the turn only picks
       between the two banks of a phase, and with all four banks
       requesting in every read slot one bank of a pair wins every tie
       even with the turn rotating. A refused request sets the vector's
       bit in the owed-insert map, and the check it starts fires the row
       once the row's own deadline has passed, so the order moves fires
       only within the time a burst takes to drain at the heap's rate.
       The interface specification leaves the order of different
       vectors' fires free, and the ``OWED`` count depends on timing.
     - ``review`` run (every vector of the burst fires within its threshold
       plus 4 ticks)
   * - R19
     - A driver that tears a queue down disables it first and drains it
       after. Error completions of the queue that arrived in between were
       dropped and counted, so their errors were never reported. Reporting
       them raises five cases. The error can reach its bank
       while the event channel is stalled. ``DROPPED`` must still count the
       queue's plain completions, merged groups with their whole count, and
       no error. The error can sit in the bank queue between plain
       completions of other queues, one of them in the same row. A field
       write can enable or disable the queue while its completions are in
       the pipeline, and they then take the row from the write through row
       forwarding. With the unit enable off, the error must still be
       discarded and counted.
     - serious
     - While the unit is enabled, an error completion sends its error event
       to vector 0 whatever the queue's enable bit. On a disabled queue it
       leaves the context unchanged and is not counted as dropped. The bank
       decides from the forwarded context, so each completion sees the
       enable bit before or after a field write, and it issues only while
       its event channel has room.
     - ``error`` run: errors of a disabled queue while ``fire_ready`` is
       held low until ``cpl_ready`` falls, errors of a disabled queue one
       a cycle between completions of three other queues of its context
       bank (one in its row), a seeded random mix with field writes that
       turn two queues off and on (settled from their pending bytes), and
       errors while the unit enable is off, each step checked against the
       error fires, ``DROPPED``, the window counts and the untouched
       contexts. ``indirect`` run (``DROPPED``),
       ``tests/unit/run_qctx.sh`` (errors read from the field write ahead
       of them, stalled channel, unit disabled), model test ``r19``
   * - R20
     - Clock gates for power. An event buffer's push and an ingress FIFO's
       push depend on the forwarded context and the merge compare, which
       settle too late for a gate's enable: the gate's clock pin is
       reached about 100 ps before the flops', and the enable must settle
       before it.
     - serious
     - Each gate's enable is the register's load condition where that is
       shallow, else a wider condition built from registers (the bank's
       stage valid, the FIFO head's steering), and the register keeps its
       own load condition behind the gate. Every enable includes the
       synchronous reset, and every gate takes ``scan_en`` as its test
       enable.
     - assertions that push never comes without the stage valid and that
       the vector banks' operation enable equals the issue condition;
       every bench run; ``make equiv``; the sign-off command's slack
       check, which times each gate's enable at ``SS_eol`` (run 021)
   * - R21
     - A register with no enable (pipeline data, the heap's token stages,
       the skid registers) gated by its stage's valid holds an old value
       in the cycles its stage is empty. A reader that uses the value
       without the valid would see the old value where it saw a new one.
     - moderate
     - Only registers whose every reader is qualified by the same stage's
       valid, or by a valid that can rise only in a cycle with the gate
       open, are gated. The heap's window copies are loaded in every cycle
       in which a level reads them.
     - ``tests/unit/run_heap.sh`` (random request data under a low valid,
       a deep phase with a moving tick and an assertion that every window
       copy is current where it is read; 13 of 13 wrong enables caught),
       ``tests/unit/run_qctx.sh``, ``tests/unit/run_vstate.sh``, every
       bench run
   * - R22
     - The SRAMs clocked only on access. With the scripts hanging each
       SRAM's clock pin on the nearest ungated register leaf, gated
       registers left the vector banks' SRAMs far from a free leaf: clock
       slew 66 ps at the SRAM's buffer, insertion 356.9 ps and, with the
       gate in the path, 366.8 ps and 108.7 ps of skew. The SRAM's read
       data also holds its last value between accesses, where the view
       leaves it undefined, so a read in the wrong cycle would no longer
       show as unknown.
     - serious
     - Each SRAM stays below its own gate, which the tree builder balances
       with the registers' gates, and the tree script checks that the SRAM
       has a leaf buffer of its own after the gate. The logic reads an
       SRAM only in the cycle after a read, which clocks it.
     - ``make clock-report`` (run 021); every bench run and unit bench.
       No test now sees a read in the wrong cycle, which the release
       notes list.
   * - R23
     - Release 1.3's SRAM gates leave the read data holding between
       accesses, so a unit that took read data in a cycle without a read
       would see stale data, not unknown, and no test showed it.
     - moderate
     - Every reader takes SRAM read data only in the cycle after a read
       access, unless the value is forwarded. Simulation-only assertions in
       the context bank's stage 1, the vector bank's first update stage and
       the heap's levels 6 to 8 check it.
     - ``tests/test_sram_read_cycle.py`` (planted early takes in the
       context bank, the vector bank and heap level 8 each fire their
       check), ``tests/unit/run_qctx.sh``,
       ``tests/unit/run_vstate.sh``, ``tests/unit/run_heap.sh``
   * - R24
     - The vector state unit bench had no cycle limit, so a wrong clock gate
       showed as a hang, and its script ignored the bench's exit status.
     - minor
     - The bench stops with an error at 50,000 cycles (a pass ends at
       24,838), and the script fails on a nonzero exit.
     - ``tests/test_vstate_watchdog.py`` (a planted gate held off hangs the
       bench and the limit ends it), ``tests/unit/run_vstate.sh``
   * - R25
     - On the traffic window the heap's SRAMs are never accessed, so the
       full-load power leaves the heap's deeper levels out.
     - minor
     - The power of the review run's busiest stretch of heap SRAM accesses
       is reported beside the traffic window's, not judged.
     - ``make power-heap`` (run 028)
   * - G1
     - At 1000 ps the worst path of release 1.3's layout is the context
       bank's forwarded count update (-67.5 ps), inside the bank's
       read-modify-write loop. A stage there would leave a bank one
       operation every third cycle, and a second forwarding level would need
       12 fire credits against the 8-entry fire queue.
     - serious
     - The bank loops keep their shape. The layout at the new period closes
       them by sizing, flavour and restructuring in the same cycle; no stage
       was added, so the latency table and the credit count stand.
     - bench ``one_bank`` and ``workload`` at 1 GHz; setup at ``SS_eol``
       on the forwarded update (runs 024 and 026)
   * - G2
     - The core period stood in the crossing bounds (1142.8 ps, which the
       locked bound would still accept), the scan budget of 457 ps and the
       four-state, reset and register benches.
     - medium
     - The constraints set the core period once and derive the crossing
       bounds (one period) and the scan budget (40%) from it; design.json
       gives the same period, and every own bench takes it from there.
     - ``tests/test_period.py``, the sign-off command's sdc check, ``make
       bench-sim``, ``make reset-sim-random``, ``make bench-periods``
   * - G3
     - If 1 GHz were missed, both the period goal and the sdc check's target
       item would fail, and lowering ``target_ns`` would relax the target.
     - medium
     - ``target_ns`` stays 1.0 and the period goal is in the configuration.
       1 GHz closed on the first layout, so no fallback was needed.
     - the goals and sdc checks of run 026
   * - G4
     - Useful skew bounded only by the skew and insertion limits would break
       the clocks check's rule for port registers, and the insertion had
       13 ps of room.
     - medium
     - No useful skew is applied. What sets the insertion is recorded, and
       two tree changes that moved it were measured and not taken.
     - the sign-off command's clocks check, ``make clock-report`` (runs 025
       and 026)
   * - G5
     - At exactly 1.000 ns the bench's clk and 10 ns pclk keep one phase, so
       the crossing and reset benches see a single alignment.
     - medium
     - The register bench, the reset bench and the testbench's reset runs
       also run at 0.997 ns and 1.1428 ns, each checked for the period it
       ran at.
     - ``make bench-periods`` (``scripts/check_bench_run.py``,
       ``tests/test_bench_run.py``)
   * - G6
     - The plan quoted release 1.2's split of the repair cells for release
       1.3's.
     - minor
     - The split comes from the measurement of release 1.3's layout.
     - run 024 (``make period-record``)
   * - G7
     - The fault patch that reverts release 1.2's change edits the context
       bank. An RTL change there would leave it unappliable.
     - minor
     - The context bank gained only simulation-only checks; the patch still
       applies and fails the bench.
     - the sign-off command's faults check (run 026)
   * - G8
     - At 1.0 ns the testbench's ``indirect`` run read rows 200 to 207 back
       over about 8,900 cycles of APB transfers after the window close it
       models, and the next close, 8,192 cycles later, changed row 207
       before its check. The verdict rested on the ratio of the core clock
       to the APB clock, not on the block.
     - serious
     - After the modelled close the run raises ``WINDOW``, writes it back
       to 16 after the checks and takes the close that the window rule then
       gives. The bench follows the rule from its own cycle count and fails
       with a bench message when a span with this premise runs past the
       earliest next close. See the section below.
     - ``make bench-ratio`` (nine runs at 1.0, 0.997, 1.1428, 0.9 and
       0.8 ns, run 029), ``make bench-sim``,
       ``tests/test_bench_premise.py``, the faults check's three planted
       faults in what the run checks (run 030); locked and signed off in
       release 2.1 (run 031)
   * - G9
     - Release 2.0's clock tree met the insertion limit of 350 ps with
       2.9 ps of room (347.1 ps at ``SS_eol``), leaving the chip, which
       balances its own tree against the block's insertion, nothing for a
       later change of the block's tree. Every clock pin lay 9 or 10 cells
       from the port: a BUFx2 that the ECO stage put at the ``clk`` pin
       after the tree (13.6 ps), a root at the pin with a 115 um wire to
       the first branch, and five levels of one buffer size driving three
       loads or fewer each.
     - medium
     - The tree is built of BUFx12, BUFx16f and BUFx24 (SLVT), the root
       a BUFx12, so that the upper levels drive more loads and most pins
       lie 8 cells from the port. A clock port gets a buffer only where
       its root input's slew is over 50 ps at the slow corner (``clk``
       45.8 ps, none; ``pclk`` 62.9 ps, kept). Insertion 309.8 ps, skew
       36.1 ps; setup fell to +29.9 ps on the doorbell port budget.
     - ``make clock-stages`` at the tree, global route and final stages
       (run 035), the own clock report and the clocks check (run 036)
   * - G10
     - Release 2.2's netlist grew by a third between synthesis and routing:
       26,029 repair cells (1,960.8 um2 net) for 78,929 synthesized ones.
       Timing-driven placement kept 23,134 buffers and inverters from
       trial repairs at an overflow of 0.3; the first scan-enable repair
       resized every net's driver at the enable's margins without the
       dont_use list (171 barred sizes in the final netlist); the repair
       buffered nets whose cure lay on the net before, behind weak drivers
       that a larger size cures; at a density of 0.55 the cells spread
       over the whole core.
     - medium
     - Placement keeps none of its trial repairs; the scan-enable repair
       reads the dont_use list and repairs the enable's tree alone; drivers
       are sized up from the sources before the placement's repair, which
       buffers only where no size cures a net; placement density 0.70;
       setup repair after the tree with ``-skip_buffering``; the port
       buffers of placement stand at their pins. Release 2.3: 14,279
       repair cells, 1,470.5 um2 (half of release 2.2's is missed), cell
       area 14,266.2 um2, 3.7% under release 2.2.
     - ``make census`` on every stage (runs 039 and 041), the first
       candidate's sign-off (run 040) and release 2.3's (run 042)
   * - G11
     - A synthesis change that adds drive or buffers grows the starting
       utilization, which the frozen core bounds at 53.0% (52.5% used), or
       is undone when global placement takes every buffer out.
     - minor
     - No synthesis change: the sizing is done on placed loads. The
       census counts buffers and inverter pairs of synthesis as repair.
     - ``make floorplan`` (52.5%) and the census of the synthesized
       netlist: global placement took out all 966 buffers of synthesis in
       release 2.2 (run 039)
   * - G12
     - A count can fall by relabelling: inverter pairs traded for
       buffers, or clones and resized cells left out.
     - minor
     - The target is judged on area, net of resize growth and of the
       synthesized cells that repair takes out, with counts beside it.
     - the census's area by class on release 2.2's and each layout's final
       database (run 039): the count fell by 55%, the area by 29%
   * - G13
     - A lower repair can be paid with the setup margin that the 1 GHz part
       rests on, where the flow reads setup lower than sign-off.
     - medium
     - Setup at ``SS_eol`` held at +15 ps or more at sign-off; the flow's
       margin stays at 10 ps.
     - flow and sign-off slack side by side on the layouts taken, C2 +26.4
       and +36.2 ps (run 039) and release 2.3's +29.3 and +32.8 ps (runs
       041 and 042); the layouts dropped have the flow's figure alone
   * - G14
     - A changed repair can leave the scan enable or another net of many
       loads over its slew or capacitance limit.
     - medium
     - The enable keeps its three repairs and their margins; only the first
       is narrowed to the enable's own tree.
     - the sign-off command's electrical check and ``make scan-sim`` on C2
       (run 039), on run 041's layout and in release 2.3's sign-off (run
       042)
   * - G15
     - The hand-off timing models are written by the layout tool, which
       times a signal on two inputs of one gate as switching both at once;
       OpenSTA, which the chip and the block's own check use, takes them
       one at a time. The model of ``db_data[7]``, which drives A2 and A3
       of one AO32, asked 14.6 ps more hold than the block at ``SS_eol``.
     - medium
     - The models are written with the tool timing such inputs one at a
       time (``tools/views_timer.tcl``); the layout is unchanged.
     - ``make check-handoff``: 390 arcs within 10 ps at every corner, the
       largest hold gap -0.15 ps (runs 041 and 042); a two-gate case in
       both timers (run 041)
   * - G16
     - With one lane a vector bank swept only in one of its two read
       slots. Spread traffic that reached each bank in that slot's phase
       took every one of them while the other read slot stood idle, so
       the sweep ran until the traffic stopped, and every later window
       close was an overrun.
     - high
     - A bank sweeps in any idle read slot that the other bank of its
       read phase leaves free; each read cycle is one bank's home slot,
       where it sweeps first (Estimator lanes and profile table). Under
       spread traffic the sweep takes about 1,024 cycles with two lanes
       and at most about 2,048 with one (Sweep time).
     - the vector-state unit bench's sweep test, all 24 assignments of
       four cycles to four banks: failed on 22 before the change, longest
       sweep 2,049 cycles with one lane and 1,025 with two after it
       (run 045)

Testbench timing at 1 GHz
-------------------------

Finding G8 concerns the top-level testbench, not the block. Its runs check
some results after a modelled event and reach them through APB transfers,
whose length in core cycles grows as the core clock gets faster against
the 10 ns APB clock. At 1.0 ns one transfer takes about 70 core cycles, at
0.8 ns about 88. Every run was read for checks that rest on no window
close, tick, time threshold or deadline falling inside such a span. The
table lists each span with its length in core cycles, taken from the
window probe's traces of run 029 (``make bench-ratio`` with
``tests/bench/window_close_probe.sv``), and the event it must avoid.

.. list-table::
   :header-rows: 1
   :widths: 10 28 14 30 18

   * - Run
     - Span and what it checks
     - Cycles at 1.0 / 0.8 ns
     - Event
     - Can it fall inside?
   * - ``workload``
     - Profile and profile-select writes, which the first close must load
       before the traffic starts at tick 18
     - 2,240 / 2,800
     - The first close (tick 16) must come after the last write
     - No, 5,841 / 5,263 cycles spare
   * - ``one_bank``
     - Profile writes, loaded by the first close
     - 630 / 787
     - As for ``workload``
     - No
   * - ``latency``
     - None: thresholds are the reset values in every band, and no window
       field is compared
     - n/a
     - n/a
     - n/a
   * - ``resets``
     - The write meant for initialization, 40 cycles and one transfer after
       ``rst_n`` rises, which must end with ``pslverr``
     - 70 / 95
     - End of initialization, 256 cycles after ``rst_n`` rises
     - No; the bench already fails with a bench message if it does
   * - ``reset_min``
     - Transfers after each core reset
     - n/a
     - The ``pslverr`` check applies only to a transfer that ended 80
       cycles before initialization ends
     - No premise
   * - ``backpressure``
     - Forced close: ``WINDOW`` set four ticks ahead, STATUS polled
     - 1,689 / 1,573 to the close
     - The close must start within 8 ticks of the wait
     - No
   * - ``backpressure``
     - ``WINDOW`` raised to 65535 after the forced close, then vector 300's
       window fields checked
     - 1,111 / 1,139 to the raise
     - The next close, 145 ticks (74,240 cycles) after the forced one
     - No
   * - ``indirect``
     - Whole-row writes of rows 200 to 207 between two closes
     - 4,865 / 5,861
     - The next close, 8,192 cycles after the one before the writes
     - No, but it rests on APB time, so the premise is now checked
   * - ``indirect``
     - Two reads each of rows 200 to 207 after the modelled close: window
       counts, averages, band and loaded thresholds
     - 8,903 / 9,719 to the failing compare
     - The next close, 8,192 cycles after the modelled one
     - Yes: failed at 1.0, 0.997, 0.9 and 0.8 ns. Fixed
   * - ``indirect``
     - Estimator rounds: completions on queue 17 and reads of row 40 before
       and after each close
     - about 5,980 / 6,240 (round 2, to the end of the last read)
     - The next close
     - No, about 1,700 / 1,450 cycles spare; premise now checked
   * - ``indirect``
     - Vector 50 after the field-write race
     - n/a
     - No window field compared; thresholds equal in every band
     - No premise
   * - ``indirect``
     - Whole-row writes and reads of row 33 with ``WINDOW`` at 65535
     - 1,800 / 2,240
     - A close (65,535 ticks away) and row 33's deadline (40 ticks, 20,480
       cycles)
     - No
   * - ``error``
     - Row 18's writes and checks with events pending, ``WINDOW`` at 65535
       from the start
     - about 6,280 / 7,400
     - A close, or row 18's deadline (1,000 ticks)
     - No
   * - ``review``
     - Profile and select writes, then the close that the model takes
     - 5,561 / 4,913 from the last select to that close
     - The close must start after the last select; the wait begins after 15
       more enables and a sweep with no traffic lasts 1,024 cycles
     - No
   * - ``review``
     - Profile changes in R11 and R12
     - n/a
     - The model accepts the thresholds of either side of the close
     - No premise
   * - ``backpressure``, ``indirect``, ``review``
     - STATUS polls while waiting for a sweep
     - 70 / 88 per read
     - A sweep (1,024 cycles with one lane) must be seen running by a read
     - No

Only the checks of rows 200 to 207 could be broken, and did break. The run
now raises ``WINDOW`` to 65535 once the close it models has been swept, so
by the interface specification's window rule no close can come before
both reads of every row, and it writes 16 back when the checks are done.
Two other ways were not taken. A model that accepted a row both before and
after a second close would loosen the check, since the specification
leaves the order of an indirect read and a sweep of one row free. Merging
the two reads of each row would only win time, and would drop the second
read, which shows that an indirect read leaves the row unchanged.

The spans in the ``indirect`` run that rest on no close (the row writes,
the row checks, the estimator rounds) check their premise. The bench keeps
the earliest cycle at which the next close can start, from the start of
the last close (after the last STATUS read that found no sweep running),
``WINDOW`` and its writes, less one tick for a write's crossing into the
core. A read that ends past that cycle fails with a message beginning
``bench:`` before any field is compared. Where the rule rules a close out,
a changed row is the design's fault and fails as a field mismatch.

Changes to the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The hunks below are ``git diff e3810b2 -- tb/aim_tb.sv`` (release 2.0's
testbench against this one). Nothing else of the testbench changed.

Hunk 1. ``wait_sweep`` also keeps the start cycle of the last STATUS read
that found no sweep running. The close began after that read. The wait
itself is unchanged, and the runs that do not use the value behave as
before.

.. code-block:: diff

   @@ -962,12 +962,19 @@ module aim_tb;
      endfunction

      // wait for a window close to be swept
   +  longint sweep_low_poll = -1;
   +
      task automatic wait_sweep_body(input longint limit);
        logic [31:0] status;
        longint start;
   +    longint poll;
        start = cycle;
   +    sweep_low_poll = -1;
        do begin
   +      poll = cycle;
          apb_read(A_STATUS, status);
   +      if (!status[1])
   +        sweep_low_poll = poll;
          if (cycle - start > limit)
            fail("no window sweep started");
        end while (!status[1]);

Hunk 2. The premise's state and its check. ``close_earliest`` is the
earliest cycle at which the next close can start, less one tick of guard.
``close_premise`` fails with a message beginning ``bench:`` when a guarded
span has run past it.

.. code-block:: diff

   @@ -978,6 +985,21 @@ module aim_tb;
        end while (status[1]);
      endtask

   +  // Checks of window fields against one modelled close rest on no other close coming before
   +  // their rows are read, and the reads take APB time. From its own cycle count and the
   +  // window rule the bench keeps the earliest cycle at which the next close can start, less
   +  // one tick for a WINDOW write's crossing into the core and the unit's tick lagging its own.
   +  bit     close_guard = 0;
   +  longint close_origin = 0;
   +  longint close_window = 256;
   +  longint close_earliest = 0;
   +
   +  function automatic void close_premise(input string span);
   +    if (close_guard && cycle > close_earliest)
   +      fail($sformatf("bench: %s ran to cycle %0d, past cycle %0d, where the next window close can start; the bench's own APB time broke the premise of its check",
   +                     span, cycle, close_earliest));
   +  endfunction
   +
      // row and context comparison
      task automatic check_context_body(input int q);
        logic [63:0] value;

Hunk 3. A row check tests the premise after its read and before it compares
any field. It does nothing unless ``close_guard`` is set, which only the
``indirect`` run does.

.. code-block:: diff

   @@ -1007,6 +1029,7 @@ module aim_tb;
        logic [127:0] row;
        int pending;
        read_row_body(v, row);
   +    close_premise($sformatf("the read of vector row %0d", v));
        pending = (v == 0) ? 0 : unreported[v].size();
        if (int'(row[111:96]) != pending)
          fail($sformatf("vector %0d pending count %0d, expected %0d", v, row[111:96], pending));

Hunk 4. The window rule as the bench follows it. ``wait_close`` takes a
close's start from the STATUS reads and, for a close that follows a known
one, from the rule (no earlier than ``WINDOW`` ticks after it). With a new
origin, a close whose sweep was already running at the first read is let go,
because its start is unknown. ``window_write`` checks that a WINDOW write
ended before the old window could close, and then predicts the next close
from the new value, or from the start of the write when the value is already
reached.

.. code-block:: diff

   @@ -1160,6 +1183,39 @@ module aim_tb;
        engine_call(OP_SWEEP, 0, 0, 0);
      endtask

   +  // A close began after the last STATUS read that found no sweep running, and by the window
   +  // rule no earlier than WINDOW ticks after the close before. With a new origin, a close
   +  // whose sweep was already running at the first read is let go, since its start is unknown.
   +  task automatic wait_close(input bit new_origin);
   +    longint start_low;
   +    forever begin
   +      wait_sweep(longint'(TICK) * 20);
   +      if (sweep_low_poll >= 0 || !new_origin)
   +        break;
   +    end
   +    start_low = sweep_low_poll;
   +    if (!new_origin && close_origin + close_window * TICK > start_low)
   +      start_low = close_origin + close_window * TICK;
   +    close_origin = start_low;
   +    close_window = window_length;
   +    close_earliest = close_origin + close_window * TICK - TICK;
   +  endtask
   +
   +  // A WINDOW write lands inside its transfer: the window before it must not close first.
   +  // After it, the window closes WINDOW ticks after the last close, or at the next tick when
   +  // as many ticks were counted already.
   +  task automatic window_write(input int value);
   +    longint began;
   +    began = cycle;
   +    apb_write(A_WINDOW, 32'(value));
   +    close_premise("the WINDOW write");
   +    close_window = window_length;
   +    close_earliest = close_origin + close_window * TICK;
   +    if (began > close_earliest)
   +      close_earliest = began;
   +    close_earliest -= TICK;
   +  endtask
   +
      // resets
      task automatic core_reset(input int cycles);
        @(negedge clk);

Hunk 5. Rows 200 to 207: the close before the whole-row writes becomes the
premise's origin.

.. code-block:: diff

   @@ -2128,7 +2184,8 @@ module aim_tb;
        end

        // a close loads exactly the written entry: row 200 + p takes profile p and lands in band p
   -    wait_sweep(longint'(TICK) * 20);
   +    wait_close(1);
   +    close_guard = 1;
        for (int p = 0; p < 8; p++) begin
          written = '0;
          written[55:40] = (p == 0) ? 16'd1 : 16'(3 << (2 * p));

Hunk 6. The writes must end before the next close can start. The modelled
close is then taken with its start, and WINDOW is raised to 65535 before the
checks, as the ``backpressure`` run does after its forced close. Both reads
of each row stay, and each read is checked against the premise before the
thresholds loaded at the close are compared.

.. code-block:: diff

   @@ -2143,14 +2200,19 @@ module aim_tb;
          event_average[200 + p] = longint'(written[55:40]);
          row_profile[200 + p] = p;
        end
   -    wait_sweep(longint'(TICK) * 20);
   +    close_premise("the whole-row writes of rows 200 to 207");
   +    wait_close(0);
        for (int v = 0; v < VECTORS; v++)
          model_estimate(v);
        model_close_end();
   +
   +    // the checks take longer than a window of 16 ticks when the core clock is fast
   +    window_write(65535);
        for (int p = 0; p < 8; p++) begin
          if (band_of(event_average[200 + p]) != p)
            fail($sformatf("bench: row %0d lands in band %0d", 200 + p, band_of(event_average[200 + p])));
          read_row(200 + p, row);
   +      close_premise($sformatf("the read of vector row %0d", 200 + p));
          if (int'(row[85:78]) != profile_count[p][p] || int'(row[95:86]) != profile_time[p][p])
            fail($sformatf("vector %0d loaded count %0d time %0d at the close, profile %0d band %0d holds count %0d time %0d",
                           200 + p, row[85:78], row[95:86], p, p, profile_count[p][p], profile_time[p][p]));

Hunk 7. WINDOW goes back to 16, which the register checks after it need.
Ticks already counted since the modelled close are usually 16 or more, so by
the rule the window closes at the next tick (otherwise at tick 16). The
bench waits for that close and applies it to its model of every row.

.. code-block:: diff

   @@ -2158,6 +2220,12 @@ module aim_tb;
          row_time_raw[200 + p] = profile_time[p][p];
          check_row(200 + p, 1, 1);
        end
   +    window_write(16);
   +    close_guard = 0;
   +    wait_sweep(longint'(TICK) * 20);
   +    for (int v = 0; v < VECTORS; v++)
   +      model_estimate(v);
   +    model_close_end();
        for (int i = 0; i < 64; i++)
          apb_write(A_PROFILE + 12'(4 * i), 32'h00200001);
        apb_write(A_TARGET, 0);

Hunk 8. Estimator rounds: the close after the profile change becomes the
origin, and the guard is set.

.. code-block:: diff

   @@ -2272,7 +2340,8 @@ module aim_tb;
        select_profile(40, 1);
        enable_queue(17, 40);
        model_close_begin();
   -    wait_sweep(longint'(TICK) * 20);
   +    wait_close(1);
   +    close_guard = 1;
        model_close_end();
        for (int v = 0; v < VECTORS; v++)
          model_estimate(v);

Hunk 9. Each round's close is taken with its start, so the reads of row 40
that follow are checked against the premise.

.. code-block:: diff

   @@ -2282,7 +2351,7 @@ module aim_tb;
          wait_fifos_empty();
          wait_cycles(20);
          check_row(40, 1, 1);
   -      wait_sweep(longint'(TICK) * 20);
   +      wait_close(0);
          model_estimate(40);
          band = band_of(event_average[40]);
          row_count_raw[40] = profile_count[1][band];

Hunk 10. The guard ends after the last round.

.. code-block:: diff

   @@ -2293,6 +2362,7 @@ module aim_tb;
          time_hi[40] = time_lo[40];
          check_row(40, 1, 1);
        end
   +    close_guard = 0;
        for (int v = 1; v < VECTORS; v++)
          if (v != 40)
            for (int b = 0; b < 1; b++) begin


Tests
~~~~~

* ``make bench-ratio`` runs the nine runs in Verilator at 1.0, 0.997 and
  1.1428 ns and again at 0.9 and 0.8 ns, where the block is not timed. All
  pass (run 029). Release 2.0's testbench failed the ``indirect`` run at
  1.0, 0.997, 0.9 and 0.8 ns.
* ``make bench-sim`` runs the nine runs in the four-state simulator at
  1.0 ns. All pass.
* ``tests/test_bench_premise.py`` takes the ``WINDOW`` raise out
  (``tests/cases/indirect_no_window_raise.patch``) and runs ``indirect`` at
  1.0 ns. The premise fires at the read of a row between 200 and 207,
  before any comparison.
* Three planted faults in what the run checks are entries of the
  configuration's faults (``tests/faults/close_other_band.patch``,
  ``close_other_profile.patch``, ``row_read_swapped.patch``), each failing
  the ``indirect`` run. Release 1.2's reverted change still fails the
  ``error`` run.
