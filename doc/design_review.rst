Design review
=============

The plan was reviewed before design work by working concrete cases
through it: traffic patterns against the bank schedule, budgets across
boundaries and corners, and the design's own hazards. Each finding below
gives the failing case, its severity, the fix adopted in the design
specification and the test or run that covers it. Findings R14 to R25 are
later cases handled in the same way, and G1 to G7 the cases of the 1 GHz
grade (release 2.0).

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
