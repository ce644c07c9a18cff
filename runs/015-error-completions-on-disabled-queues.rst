Error completions on a disabled queue, an RTL change after the freeze
=====================================================================

Release 1.2 changes one rule of the function. Until release 1.1 a
completion on a disabled queue was dropped and counted, error completions
included. A driver that tears a queue down disables it first and drains it
after, so the error completions reported for that queue in between were
lost, and software never learned of them. From release 1.2, while the unit
is enabled, an error completion on a disabled queue sends its error event
to vector 0 as it would on an enabled queue, changes no state of its queue
and is not counted as dropped (interface specification, Function,
Completions; design review finding R19).

The change is two terms in the context bank's stage 1, where the drop is
decided::

   is_completion = s1_valid & (s1_kind == KIND_COMPLETION) & (s1_enable | s1_error)
   dropped       = (... & ~s1_enable & ~s1_error) ? s1_count : 0

The update stage already leaves a disabled queue's context unchanged, and
the event that is pushed for an error completion (vector 0, the count and
the bytes, error set, no moderation) does not depend on the enable bit, so
nothing else changed. The reference model and the testbench were changed
from the specification; the ``error`` run gained four steps (errors of a
disabled queue between completions of other queues of its bank, errors
behind a stalled event channel, a seeded race of field writes that turn
two queues off and on, and errors while the unit enable is off), and the
``indirect`` run's expected ``DROPPED`` went from 5 to 4.

Failing test
------------

The new testbench fails on release 1.1's RTL and passes on the new one,
in Verilator through the sign-off command (``--only lock,design,bench``)
and in the four-state simulator (``make bench-sim``). Old RTL::

   fail run/test=indirect: BENCH FAIL indirect: DROPPED reads 0x00000005, expected 0x00000004
   fail run/test=error: BENCH FAIL error: error event accepted at cycle 7211 never fired

New RTL: 13 of 13 bench items pass, the nine runs in 50 s, and all nine
pass in the four-state simulator. With either term reverted alone the
``error`` and ``indirect`` runs fail (an error event that never fires, or
``DROPPED`` at 0xa0 where 0x48 is expected), and so does the context
bank's unit bench. ``tests/faults/disabled_error_event.patch`` reverts
both terms and stands in the sign-off configuration as a fault that the
bench must catch; the faults check caught it in an ``--only`` run. The
same runs on this RTL gave line and branch coverage of 99.86% and 98.46%,
30 of 30 mutants and 18 of 20 in control logic caught (the two known
survivors, review finding R18 and the heap queue's read pointer bit 4).

Only the full testbench's outcome shows that the field-write race
happened; that the completions took their row from the write through row
forwarding is seen in the context bank's unit bench, where 6 errors read
the row of a disabling write and 6 of an enabling one. Turning the unit
enable off is tested with no traffic in flight only.

The layout of release 1.2 is not synthesized and placed again. It is
release 1.1's layout patched in metal (run 016).
