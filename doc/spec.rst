Design of the interrupt moderation unit
=======================================

The unit ``aim`` decides when the NIC raises an interrupt. Completion
events are counted against their queue and against the queue's interrupt
vector, and a vector fires when it has collected enough events or when its
oldest pending event has waited long enough. Estimator lanes measure each
vector's event rate over a sampling window and load new thresholds from a
profile table, so that a busy vector coalesces more events and a quiet one
fires at once.

The block is one flat level on ASAP7, clocked at 1.0 GHz (period
1,000 ps) and closed at the long-life corner. The same layout serves the
875 MHz part (period 1,142.8 ps), which meets every figure with more room. It contains about 50,000
standard cells and twelve SRAM macros. Everything that can be seen at the
ports and registers is defined in the interface specification (Interface
of the interrupt moderation unit), which this document does not repeat.
This document gives the structure that produces that behaviour.

Units
-----

================================ ===================================================================
Unit                             Contents
================================ ===================================================================
``aim``                          top level, core reset synchronizer, ``LANES`` parameter (1 or 2)
``aim_ingress``                  completion and doorbell skid buffers, steering by queue bits 1:0,
                                 one 4-entry queue per context bank, merging of completions
``aim_qctx``                     four context banks, each a read-modify-write pipeline, indirect
                                 access to contexts, one event channel per bank to the vector side
``aim_vstate``                   four vector banks with the same pipeline, vector-bank steering,
                                 per-bank event queues with merging, fire decision, deadline checks,
                                 sweep and indirect access to rows
``aim_lane`` (``LANES`` copies)  averages, band and threshold load for the window close
``aim_profile_table``            64 entries of count and time threshold in flops, shared by the lanes
``aim_heap``                     pipelined min-heap of deadlines, insert queue, owed-insert map
``aim_fire``                     fire arbiter, fire credits, 8-entry fire queue, output register
``aim_timer``                    tick prescaler, current tick, window counter, initialization counter
``aim_apb``                      APB4 slave in the ``pclk`` domain, request side of the crossing
``aim_regs``                     register file in the core domain, acknowledge side of the crossing
wrappers                         ``aim_sram_256x128``, ``aim_sram_256x64``, ``aim_sram_128x64``,
                                 ``aim_sram_64x28``, ``aim_clock_gate``, ``aim_sync``
================================ ===================================================================

Every port of the core domain is registered inside the unit, and no ready
depends combinationally on a valid. SRAMs, clock gates and synchronizers
are used only through their wrappers. All core logic is reset
synchronously by ``rst``, which ``aim`` derives from ``rst_n`` through an
``aim_sync``. The design has no asynchronous reset and no latch.

Pipeline and latency
--------------------

A completion passes through the context side, then the vector side, then
the fire path. The table gives the cycle of each stage for a completion
that fires at once, with no other traffic and ``fire_ready`` high. Cycle 0
is the cycle in which the completion is accepted.

===== ============ ==============================================================================
Cycle Stage        Work
===== ============ ==============================================================================
0     accept       skid buffer captures the completion
1     steer        queue-bank decode, entry into the context-bank queue, or bypass when it is empty
2     Q read       slot arbitration, context row address at the macro
3     Q update     row data, forwarding, context update, event register loaded at the end of the
                   cycle
4     V read       vector-bank steering, vector row address at the macro (bypass when the bank
                   queue is empty and the read slot is free)
5     V update     row data, forwarding, pending increment, threshold compare, fire decision
6     fire         fire arbiter, output register
7     out          ``fire_valid`` high
===== ============ ==============================================================================

The event leaves the context bank at the end of cycle 3 because it needs
only the old row's vector, arm bit and notify bit and whether the pending
count differs from the consumed count. The new pending values are written
in the bank's own write slot. A wait for the next read slot adds up to one
cycle in each bank, so the worst case is 9 cycles against the limit of 10.

The paths to watch at the slow corner are cycle 4 (steering and address
in one cycle), cycle 5 (macro output, row compare, forwarding select and
the 16-bit increment with its compare) and the lane update, which has two
cycles.

The 1 GHz grade runs the same pipeline. A stage inside a bank's
read-modify-write loop would move its write onto the next read slot and
leave a bank one operation every third cycle, and a second level of
forwarding would need 12 fire credits where the fire queue holds 8. The
loops therefore keep their shape (read at cycle t, write at t + 3, one level
of forwarding, the forwarded update in one cycle), and the cycle counts of
the table, the 9-cycle worst case and the fire queue's credits are those of
the 875 MHz part.

Bank pipeline
-------------

Slot schedule
~~~~~~~~~~~~~

Every context bank and every vector bank is a single-port macro with no
write mask, whose read data is valid only in the cycle after the read.
Each bank alternates read and write slots, and every operation in a bank
has the same shape:

* In the read slot at cycle t the row address is at the macro.
* In cycles t+1 and t+2 the row is updated (read data is registered in t+1).
* In the write slot at cycle t+3 the whole row is written.

The next operation of the bank may read at t+2. A bank therefore
completes one read-modify-write every second cycle and never holds a row.
Events, doorbells, deadline checks, sweep operations and indirect
commands all take this form. Because the whole row is always written, an
update of one queue context never restores the other context of the same
row to an older value.

Row forwarding
~~~~~~~~~~~~~~

The operation that reads at t+2 overlaps the one that writes at t+3. If
both address the same row, the second one takes the first one's write
data instead of the macro output. One level of forwarding covers every
case, because a third operation reads at t+4, after the write. The
forwarding compare and select sit in the first update cycle, ahead of the
field arithmetic.

Arbitration
~~~~~~~~~~~

In a context bank, completions and doorbells come from one queue in
acceptance order, so they take turns naturally. Indirect commands use the
read slots that the queue leaves free.

In a vector bank, events always win. Idle read slots go in rotation to
deadline checks, the sweep and indirect commands. A vector bank that
events keep busy therefore defers these operations, which delays its own
time fires and can make a sweep overrun, as the interface specification
states. The other banks are not held up.

Context side
------------

``aim_ingress`` steers completions and doorbells by queue bits 1:0 into one
shared 4-entry queue per context bank, which keeps them in acceptance
order. A completion and a doorbell accepted in the same cycle enter as
completion first. The context row is queue bits 10:3, and queue bit 2
selects the low or high 64 bits of the row.

A new completion merges into the youngest entry of its bank queue if that
entry is a completion of the same queue that has not been issued. Counts
and bytes are summed (bytes saturating) and the solicited flags are ORed.
Error completions never merge, and a merged count stops at 255.
Consecutive completions of one queue are therefore accepted at one a
cycle, although their bank completes one read-modify-write every second
cycle.

``aim_qctx`` applies completions and doorbells as the interface
specification describes. The pending count is kept modulo 65,536 and the
arm doorbell subtracts modulo 65,536, so the wake-up after a wrapped count
is computed exactly.

The bank decides between update, event and drop in the first update
cycle, from the enable bit of the context as read, after row forwarding.
A field write that the bank carried out just ahead of a completion is
therefore seen by it, and each completion is applied with the enable bit
either before or after the write. A completion with the error flag sends
its error event whatever the enable bit. On a disabled queue the update
stage then writes the context back unchanged, and the completion is not
counted as dropped. Any other completion on a disabled queue is dropped
and counted, a merged group with its whole count. While the unit enable is
off, ``aim_ingress`` discards completions and doorbells at the head of its
skid buffers and counts the completions, so they never reach a context
bank.

Each context bank has one registered event channel to the vector side.

===================== ============== ============== ============ ============
Context operation     Vector         Window events  Window bytes Moderated
===================== ============== ============== ============ ============
armed completions     queue vector   n              byte sum     n
disarmed completions  queue vector   n              byte sum     0
error completion      0              1              bytes        0 (error)
arm with notify       queue vector   0              0            1
===================== ============== ============== ============ ============

A context bank issues an operation from its queue only while its event
channel has room for one more event, whether or not the operation turns
out to send one. An operation that must send an event therefore never
waits once it has read its row, and no event is lost while the channel is
stalled.

Vector side
-----------

Event merging
~~~~~~~~~~~~~

The four event channels are steered by vector bits 1:0 into a 4-entry
event queue per vector bank. The row is vector bits 9:2. An event merges
into a waiting event for the same vector (counts and bytes summed with
saturation, solicited ORed). Events to vector 0 and error events never
merge. A vector shared by queues in every context bank can receive one
event a cycle, and its bank serves them in merged pairs at one
read-modify-write every second cycle.

Event operation
~~~~~~~~~~~~~~~

The update stage adds the window counts, adds the moderated count to the
pending count and compares it with the count threshold (0 reads as 1).
When it fires, the pending count clears. When a batch opens, the deadline
is set to the current tick plus the time threshold (values below 32 read
as 32) and, if the in-heap bit is clear, the bank sends an insert request
to the heap and sets the bit. Vector 0 fires with count 1 and cause error
for each error event and each moderated event, and never sends an insert.

Deadline check operation
~~~~~~~~~~~~~~~~~~~~~~~~

A deadline check is a read-modify-write of one row, started from the
heap's owed-insert map (see below). It has three outcomes:

================================= ============================================================
Row                               Outcome
================================= ============================================================
pending count 0                   in-heap bit cleared
deadline passed                   fire with cause time and the pending count, pending count
                                  and in-heap bit cleared
deadline not passed               insert request with the row's deadline, in-heap bit kept
================================= ============================================================

The check uses the row's own deadline and the current tick, never the
deadline of the entry that caused it.

Indirect commands
~~~~~~~~~~~~~~~~~

A read, field write or whole-row write is one read-modify-write in the
row's bank. A field write changes only its field. A whole-row write of a
vector row keeps the stored pending count, deadline and in-heap bit, so
that the in-heap bit always matches the heap. ``aim_regs`` refuses a
whole-row write while the unit is enabled and a vector index above 1,023,
before any request reaches a bank.

Fire path
---------

A vector bank must hold a credit of the fire queue in ``aim_fire`` before it
issues an operation that can fire (an event operation with moderated,
error or solicited content, or a deadline check). The credit is returned
when the request leaves the queue for the output register. The arbiter
serves the banks in rotation and takes the fires of one bank in order.
Because a vector lives in one bank, fires of one vector leave in the order
in which they were decided. The output register holds ``fire_valid`` and
``fire_data`` until the request is taken.

When ``fire_ready`` stays low, the queue fills, the banks stop issuing
operations that can fire, the event queues fill, the event channels stall
the context banks, and finally ``cpl_ready`` and ``db_ready`` fall. No
operation that has started is ever refused.

Deadline heap
-------------

Levels and node format
~~~~~~~~~~~~~~~~~~~~~~

``aim_heap`` is a min-heap of (deadline, vector) with ten levels and
1,023 nodes, one for each moderated vector.

===== ====== ==================================== ==================
Level Nodes  Storage                              Occupancy bits
===== ====== ==================================== ==================
0-6   127    flops, one clock gate per level      10 at level 0 down
                                                  to 4 at level 6
7     128    two 64x28 macros (left children in   3
             one, right children in the other)
8     256    one 128x64 macro, sibling pair a row 2
9     512    one 256x64 macro, sibling pair a row 1
===== ====== ==================================== ==================

A node holds the vector (10 bits), the deadline (15 bits) and the number of
entries in its own subtree. A node at level 7 is 28 bits, and a sibling
pair takes 54 of 64 bits at level 8 and 52 at level 9. An empty node has an
empty subtree.

Ordering key
~~~~~~~~~~~~

Nodes are compared by a key relative to the current tick ``now``:

* ``rel = (deadline - now) mod 32768``
* ``key = rel`` if ``1 <= rel <= 1023``, else ``key = 0`` (passed)

As time advances every key from 1 to 1,023 drops by one per tick and a key
of 0 stays 0. The map from deadline to key is therefore monotone between
ticks, so the heap order holds without any update of stored nodes, and an
operation that spans a tick change still compares consistently. Every
inserted deadline is at most 1,023 ticks ahead, because time thresholds
are at most 1,023.

Insert and pop
~~~~~~~~~~~~~~

An insert runs from the root towards a child whose subtree has room. At
each level the smaller key stays in the node and the larger one moves on,
and the occupancy on the path is incremented. A pop removes the root and
moves the hole down by promoting the smaller child, decrementing the
occupancy on the path. Each level reads and writes once per operation and
forwards its pending write to the next operation, so the heap starts one
operation every second cycle. A pop is started when the root is occupied
and its key is 0. Pops take priority over inserts.

A popped root sets its vector's bit in the owed-insert map and goes
nowhere else. The deadline check for it then runs in the vector bank when
that bank has an idle slot.

Insert queue and owed-insert map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insert requests come from the four vector banks and are never refused.
One request a cycle enters a 32-entry insert queue. The others in the same
cycle, and any request that finds the queue full, set the vector's bit in
the owed-insert map, a 1,024-bit flop array with one clock gate per group
of bits. Each refused request adds to the ``OWED`` counter. The request
that enters is picked by a turn that moves on with every entry. Banks 0
and 1 request only in even cycles and banks 2 and 3 only in odd ones, so
the turn picks between the two banks of a phase. It spreads entries among
the banks but bounds no bank's wait. Because a refused request is served
through the map, the order moves fires only within the time a burst takes
to drain.

For each bank the map offers the next owed vector of that bank in
round-robin order over its 256 bits. The offer is valid only while the
insert queue has at least 8 free entries, which is room for the inserts of
two checks in flight in each of the four banks. The bank takes the offer
in an idle read slot, which clears the bit, and runs the deadline check on
the row. A check that needs an insert and finds the queue full sets the
bit again, so nothing is lost.

The in-heap bit of a row is set exactly while its vector has a heap
entry, a queued insert, an owed bit or a check in flight, and only one of
them at a time. A vector therefore never has two entries, and the 1,023
nodes always suffice because vector 0 never enters.

Serving popped roots and refused inserts through the same per-bank fetch
keeps one busy vector bank from blocking the heap. A popped vector never
waits at the heap output for its bank, so only the busy bank's own checks
are deferred.

Estimator lanes and profile table
---------------------------------

A sweep operation is a read-modify-write of one row whose update runs in a
lane during the two update cycles. With two lanes, lane l serves banks l
and l+2. With one lane, it serves all four banks and starts at most one
row a cycle: banks 0 and 1 read in even cycles and banks 2 and 3 in odd
ones, and each read cycle is the home slot of one bank of its pair, which
sweeps there first. The other bank of the pair sweeps in that slot when
the home bank does not, so a bank sweeps in any of its idle read slots
that its pair leaves free. The home bank decides from its own state
alone. For each row the lane computes
both averages, the band (leading-one position of the new event average,
halved), reads the profile table entry of the row's profile select and
band, writes the thresholds and clears the window counts. It replaces only
these fields, so it never undoes an event or a check in the same row.

After a window close each bank sweeps its 256 rows in its idle slots. A
close that arrives while any bank is still sweeping is counted as an
overrun and otherwise ignored.

The profile table holds 64 entries of an 8-bit count threshold and a
10-bit time threshold in flops, one clock gate per entry, reset to count 1
and time 32. It has a write and read port for ``aim_regs`` and a read port
per lane. The wide read multiplexer into each lane is one of the known
timing risks.

Timer
-----

``aim_timer`` divides ``clk`` by 512 with a 9-bit prescaler and counts the
current tick in 15 bits. A 16-bit window counter counts ticks and pulses
``window_close`` for one cycle when it reaches or passes the window length
(values below 16 act as 16), then restarts. A window length written below
the current count therefore closes the window at the next tick. After
reset the timer holds ``init_active`` high for 256 cycles while
``init_row`` counts 0 to 255. Every unit clears its own SRAM rows with it,
ignoring rows beyond its depth, and the tick and window counter start at 0
when initialization ends.

APB bridge and registers
------------------------

The only clock-domain crossing is the APB bridge, a four-phase handshake
between ``aim_apb`` in ``pclk`` and ``aim_regs`` in ``clk``:

#. ``aim_apb`` captures address, write data, strobes and direction into
   holding registers without reset and raises the request level.
#. ``aim_regs`` synchronizes the request with ``aim_sync``, copies the
   holding registers in the following cycle, performs the access and
   raises the acknowledge level with read data and error held.
#. ``aim_apb`` synchronizes the acknowledge, raises ``pready`` and drops
   the request at the same edge.
#. ``aim_regs`` sees the request fall and drops the acknowledge.

The holding registers are stable whenever the request is high, so they
need no synchronizer. After any reset each side waits for the other's
level to be low before it starts, and the core side also waits for the
end of initialization. At power-up the core can leave reset before the APB
reset has cleared the request level, so until then its synchronized copy
means nothing. The core's ready state (out of reset and
initialized) crosses to ``pclk`` through a synchronizer, and the bridge ends
every transfer with ``pslverr`` while it is low.

========================================================================== ========================
Step of a transfer, core idle                                              Time
========================================================================== ========================
setup phase                                                                1 ``pclk`` cycle
request in the core: synchronize 2 to 3, copy 1, access 1, acknowledge 1   at most 6 ``clk`` cycles
acknowledge synchronized into ``pclk``                                     2 to 3 ``pclk`` cycles
``pready`` high                                                            1 ``pclk`` cycle
========================================================================== ========================

Six ``clk`` cycles (6.0 ns at 1 GHz, 6.9 ns at 875 MHz) fit in the first
access cycle of 10 ns, so a
transfer ends within 5 ``pclk`` cycles against the limit of 8. The
acknowledge falls within one ``pclk`` cycle of the request, so a transfer
that follows at once waits at most one more cycle for it and ends within
6.

``aim_regs`` holds the register file (``CTRL``, ``WINDOW``, the saturating
counters, the indirect registers) and drives ``cfg_enable``,
``cfg_window``, the profile port and the indirect request, which is held
until the bank returns ``ind_done``. The top routes indirect requests to
``aim_qctx`` or ``aim_vstate`` by target.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========= ============ ============================================
Clock     Period       Use
========= ============ ============================================
``clk``   1,000 ps     core, every macro (1,142.8 ps in the 875 MHz part)
``pclk``  10 ns        APB side of the bridge, asynchronous to
                       ``clk``
========= ============ ============================================

Resets
~~~~~~

``rst_n`` and ``presetn`` are each synchronized by two flops in their own
domain and applied synchronously. Every flop either has a synchronous
reset or is a data register that is written before it is read. A low
time of 4 cycles contains at least three rising edges, so the first
synchronizer flop captures it even if one sample is metastable. A core
reset keeps the core's ready state low for at least 260 ``clk`` cycles
(260 ns at 1 GHz, about 26 ``pclk`` cycles) including initialization, far longer
than the 3 ``pclk`` cycles the bridge needs to see it. This is why one
minimum length per domain also clears the handshake.

Modes
~~~~~

=========== ================================== ====================================
Mode        Settings                           Clocks
=========== ================================== ====================================
``func``    ``scan_en`` 0, ``scan_mode`` 0     ``clk`` 1 GHz, ``pclk`` 100 MHz
``shift``   ``scan_en`` 1, ``scan_mode`` 1     both at 100 MHz
=========== ================================== ====================================

Every flop is a scan flop. The scan chains are stitched after synthesis
and never mix clock domains: 15 chains on ``clk`` and 1 on ``pclk``. The
RTL drives ``scan_out`` low and leaves ``scan_in`` and ``scan_mode`` unread.

Clock gates
~~~~~~~~~~~

Clock gates are integrated clock gate cells behind ``aim_clock_gate``,
with their test enable on ``scan_en`` so that every gated flop shifts.
Every gate's enable includes the synchronous reset, so that gated flops
reset. A register behind a gate keeps its own load condition, and the
gate's enable is that condition or a wider one built from registers,
because the enable must settle before the gate's clock pin, which the
tree reaches earlier than the flops.

=============== ===== ======================================================
Unit            Gates Registers behind them
=============== ===== ======================================================
ingress         17    each FIFO's young entry and three older entries, the
                      spare pair
context banks   22    stage 1 to 3 registers of each bank, read only while
                      their stage is valid; event buffer output and spare;
                      indirect access data and read data
fire            2     request queue, output
register file   6     bridge copy, bridge results, read data, the dropped,
                      overrun and owed counters
vector state    110   each bank's event queue entries (one gate an entry),
                      pick, operation, row, update and sweep registers; the
                      skid registers; indirect read data; the lane; the
                      profile table entries (one gate an entry)
heap            91    insert queue entries (one gate an entry), request
                      registers, token stages with their quads, late
                      writes, level 7 to 9 write registers, window copies,
                      the flop levels, the owed-insert map groups
APB bridge      1     holding registers
SRAM wrappers   12    the SRAM's clock, enabled by its chip enable
=============== ===== ======================================================

Every SRAM is clocked only in the cycles that access it (and during
reset). The SRAM's read data then holds its last value between accesses
where the macro's view leaves it undefined, and the logic reads it only in
the cycle after a read, as before. The gate sits in the wrapper. The tree
builder balances it as it does the registers' gates and drives the
macro's clock pin from a leaf buffer of its own after the gate, which the
tree script checks.

Memories
--------

============== =================== ===== ================================= ===================
Use            Macro               Count Organization                      Wrapper
============== =================== ===== ================================= ===================
queue contexts ``fakeram_256x128``     4 bank = queue[1:0],                ``aim_sram_256x128``
                                         row = queue[10:3],
                                         half = queue[2]
vector rows    ``fakeram_256x128``     4 bank = vector[1:0],               ``aim_sram_256x128``
                                         row = vector[9:2]
heap level 7   ``fakeram7_64x28``      2 left children, right children     ``aim_sram_64x28``
heap level 8   ``fakeram7_128x64``     1 one sibling pair a row            ``aim_sram_128x64``
heap level 9   ``fakeram_256x64``      1 one sibling pair a row            ``aim_sram_256x64``
============== =================== ===== ================================= ===================

Every macro is single port with no write mask. A read at cycle t gives
data only during t+1, and the data is registered there if it is needed
later.

Long-life grade
---------------

The technology script writes, at build time, a run-time copy of the slow
Liberty in which every cell delay table is scaled by 1.05. That corner is
``SS_eol`` (SS, 0.63 V, 100 C). The same script sets the maximum transition
(100 ps on data nets, 60 ps on clock nets) and the rule that clock nets
above the leaf level route on M6 and M7 only. Synthesis, placement, repair
and sign-off use ``SS_eol``.

Scaling every cell delay also slows the capture clock path, which credits
setup with aging that the early path should not see. The constraints
therefore set an early cell derate of 0.905 (0.95 / 1.05) at ``SS_eol``.

========== =================== ============ =========== ====================
Corner     Delay tables        Early derate Late derate Checks
========== =================== ============ =========== ====================
``SS_eol`` SS scaled by 1.05   0.905        1.05        setup and hold
``FF``     FF as installed     0.95         1.05        hold
========== =================== ============ =========== ====================

At ``SS_eol`` an early path therefore sees 0.905 x 1.05 = 0.950 of fresh
delay, which is fresh silicon with 5% OCV, and a late path sees
1.05 x 1.05 = 1.1025. Hold is repaired and signed at ``SS_eol`` as well as
``FF``, because fresh slow silicon is a hold corner that ``FF`` does not
cover.

Floorplan and clocking
----------------------

Pins
~~~~

================================================================ ======
Ports                                                            Edge
================================================================ ======
``cpl_*``, ``db_*``                                              west
``fire_*``                                                       east
``clk``, ``rst_n``, ``pclk``, ``presetn``, APB4, ``scan_*``      south
================================================================ ======

Placement
~~~~~~~~~

Data moves from west to east: ingress, context banks, vector banks and
lanes, heap, fire queue. Each group of four 256x128 macros stands as two
columns of two with a logic channel between them. The macros have their
pins on one vertical edge, with clock, enable and address at the top. The
left column is mirrored so that its pins face east, and the upper row is
rotated so that every clock and address pin lies near the gap at mid
height.

::

   north                                                  30 x 30 keep-out
   +----------+----+--------+----+----+---------+----+---------+----+
   |          | Q1 |        | Q3 | V1 |         | V3 |  heap   | KO |
   | ingress  |R180| qctx   | MX |R180| vstate, | MX |  flops, +----+
   |  skid,   |    | pipes  |    |    | lanes,  |    |  heap   |
   | steering +----+        +----+----+ profile +----+  macros | fire
   |          | Q0 |        | Q2 | V0 | table   | V2 |  fire   | east
   |          | MY |        | R0 | MY |         | R0 |  queue  |
   +----------+----+--------+----+----+---------+----+---------+
   south: APB bridge and registers, clk, rst_n, scan

The heap macros stand beside the heap flops, and the fire queue and output
registers lie on the east edge below the keep-out, where the fire pins
are. The 30 x 30 um keep-out at the northeast corner holds no cell and no
block wire on M1 to M7.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Cells are placed at a target density of 0.70 within the frozen core, so
that nets stay short; the core's free area stays as room for later ECOs.
Timing-driven placement weights nets by timing and keeps none of its trial
repairs. Before the placement's repair, drivers are sized up from the
sources on, the smallest larger size of the same function and threshold
voltage that brings every pin of a net under the data slew limit with a
15% margin; only nets that no size cures are buffered. The scan enable is
repaired three times with its case analysis lifted (after the first
global placement, after the tree and after global routing), the first on
its own tree alone. Before that repair the port buffers of placement are
moved to their pins, so that no port net is long. Setup is repaired after
the tree and after global routing with a 10 ps margin, hold with 10 ps.
Release 2.3's layout carries 14,279 repair cells (1,470.5 um2) for 78,929
synthesized ones, and 14,266 um2 of standard cells; release 2.2 was placed
at a density of 0.55 with timing-driven placement's trial repairs kept.

Clock tree
~~~~~~~~~~

The clock enters on the south edge, rises on M7 to the mid-height gap and
spreads as a trunk on M6 and M7 to each macro column and channel. Every
clock net above the leaf level routes on M6 and M7 only, and the trunk
tracks are reserved before signal routing, away from the wide buses. The
macros are clocked through their own gates, balanced with the register
tree. Clock buffers are SLVT in three sizes (BUFx12 for the root, BUFx12,
BUFx16f and BUFx24 for the levels), flops LVT, and logic LVT and RVT, with
SLVT at most 25% of cells. A clock pin gets a small buffer ahead of the
root only where the root's input slew would be over 50 ps at the slow
corner; in release 2.2 only ``pclk`` has one, in release 2.3 only ``clk``. The project aims at an
insertion of at most 325 ps, 25 ps under the limit, so that a later change
of the block's tree does not reach it.

=========================== ==========
Clock target (slow corner)  Value
=========================== ==========
insertion delay             350 ps max
skew                        80 ps max
clock transition            60 ps max
=========================== ==========

Power
-----

Follow-pin rails run on M1 and M2 and straps on M8 and M9, with via stacks
down to the rails and to the macros' M4 supply pins. Signals use M1 to M7
only. Static IR drop must stay under 2% per rail. The analysis takes
1.2 mW for each 256x128 macro, 0.5 mW for each smaller macro and the
logic power from the activity of the sustained workload.

Spare cells
-----------

The base layers carry spare groups, so that a logic fix found after the
chip's tape-out can be made in metal alone. The RTL has none: the flow adds
them after global placement (``flow/scripts/spares.tcl``), and they change
no function.

Each group is sized for a typical late fix on a control path at 1 GHz:
an extra qualifying term on an enable or a valid, a one-cycle delay, a
bypass mux, a polarity fix, and a repair buffer for the longer wire that a
metal change brings.

========= ============== ===== ==========================================================
Kind      Cell           Count Use in a fix
========= ============== ===== ==========================================================
``tielo`` ``TIELOx1``    1     drives every input of the group; a constant 0
``inv``   ``INVx1``      2     polarity, the complement of a mux select, a flop's QN back
                               to true
``nand2`` ``NAND2x1``    2     a qualifying term in either polarity, or one of two terms
``nor2``  ``NOR2x1``     2     the same with active-low terms
``and2``  ``AND2x2``     1     a qualifying term in one cell where polarity must stay
``or2``   ``OR2x2``      1     an extra set or hold term
``xor2``  ``XOR2x1``     1     a compare bit or a conditional inversion
``aoi22`` ``AOI22x1``    1     a two-term select or compare in one stage
``oai22`` ``OAI22x1``    1     its dual
``ao22``  ``AO22x1``     1     the bypass mux: the kit has no two-input mux, so the select
                               and its complement from an ``inv`` drive the two terms
``buf``   ``BUFx4``      2     repair buffers for a long ECO wire
``sdff``  ``SDFHx1``     1     a scan-type flop for a delay stage (test input held low)
``dff``   ``DFFHQNx1``   1     a plain flop for a one-cycle delay
``tiehi`` ``TIEHIx1``    1     a constant 1, which a metal-only change can't otherwise add
========= ============== ===== ==========================================================

Every cell is LVT, the flavour of the block's flops and the faster of its
two logic flavours, so a spare keeps up with the paths it joins; no spare
is SLVT, and the SLVT share stays near 3%, far under 25%. Like every flop
of the block, whose resets are synchronous, the spare flops have no reset
pin: a fix that needs one gates the D input with a ``nor2`` or ``and2``. A group is 18
cells, 7.992 x 0.27 um (2.16 um2), abutted in one row in the table's order.

The groups stand on a staggered grid with a pitch of 36 um: lines 18 um
apart, each shifted by 18 um from the last, whose Manhattan covering radius
is half the pitch with half the points of a square grid. Each group goes to
the nearest free span of a row within 9 um of its point; points on a macro
or in the keep-out are skipped, and more groups go where the rows are still
farthest from a group, until every row point has both ends of a group
within 23 um. The bound that the spare check holds the layout to is 25 um:
every logic cell has a whole group, all 18 cells, within 25 um (Manhattan,
cell centre to the centre of the group's farthest cell), so a fix needs at
most about 25 um of new wire each way. With the present floorplan this
gives 92 groups, 1,656 cells and 198.5 um2, 1.4% of the standard-cell area.

Inputs, the flops' clocks included, go to the group's tie-low net, and
outputs stay open, so the spares draw leakage only and the flops are not on
the clock tree (skew and insertion are unchanged). The spare flops are not
on the scan chains, which are stitched before the groups are inserted.
Cells and tie nets are fixed and dont_touch: the detailed placer legalizes
around them, and timing repair and the tree builder leave them. The names
are ``spare_<column>_<line>_<kind>_<n>`` for a grid group and
``spare_x<n>_<kind>_<n>`` for the groups added for reach, with the tie net
``<group>_lo``. The list of groups with their places is in
``doc/spare_groups.csv``, and the integration notes say how a metal-only
ECO uses a spare.

After such an ECO the spare check also reads the list of the spares it used
(``doc/spare_use.csv``, written by the ECO stage). A spare may leave its tie-low net or drive a net
only if the list names it with its group, cell and place, each moved pin on
exactly the listed net. The 25 um bound still holds for the groups as
placed. A group with a used cell no longer counts as whole, and the groups
left whole must lie within 50 um of every logic cell, twice the bound, so
that a later ECO in the same area still finds a whole group within two grid
pitches.

Sizes and margins
-----------------

Macro area
~~~~~~~~~~

==================== ============== ============= ===== =============
Macro                Size (um)      Area (um2)    Count Total (um2)
==================== ============== ============= ===== =============
``fakeram_256x128``  16.72 x 84     1,404.48      8     11,235.84
``fakeram_256x64``   16.72 x 42     702.24        1     702.24
``fakeram7_128x64``  16.72 x 21.6   361.15        1     361.15
``fakeram7_64x28``   14.63 x 6      87.78         2     175.56
total                                             12    12,474.79
==================== ============== ============= ===== =============

Core area
~~~~~~~~~

The flops are estimated at about 15,000: the heap flop levels hold 3,803
(127 nodes of 25 bits plus 628 occupancy bits), the profile table 1,152,
the owed-insert map 1,024, the insert queue 800, and the bank pipelines,
event queues and fire queue most of the rest. At 0.36 um2 for a scan flop
(1.35 x 0.27 um) that is 5,470 um2. About 35,000 other cells at an
average of 0.07 um2 add 2,450 um2, for about 7,900 um2 of cells.

At the starting utilization of 52% the core is
(12,475 + 7,900) / 0.52 = 39,200 um2, for example 210 x 187 um (aspect
ratio 1.12). The two macro rows take 2 x 84 = 168 um of the 187 um height,
which leaves 19 um for the mid-height channel and the macro halos. The
first synthesis replaces the cell estimate.

Cycle budget
~~~~~~~~~~~~

================================================ ===========================
Path                                             Time left for logic
================================================ ===========================
flop to flop                                     1,142.8 - 35 = 1,107.8 ps
                                                 less flop overhead
macro output (240 ps) to flop                    1,142.8 - 240 - 35 = 868 ps
                                                 less flop setup
completion input (460 ps) to skid register       1,142.8 - 460 - 35 = 648 ps
doorbell input (570 ps) to skid register         1,142.8 - 570 - 35 = 538 ps
output register to ``fire_*`` (515 ps)           1,142.8 - 515 - 35 = 593 ps
================================================ ===========================

About 20 levels of simple logic fit in one cycle at ``SS_eol``, fewer after
a macro read.

Latency budget
~~~~~~~~~~~~~~

The pipeline table gives 7 cycles from acceptance to ``fire_valid``.
Waiting for a read slot adds at most one cycle in the context bank and one
in the vector bank, for 9 cycles, one under the limit of 10. Events always
win a vector bank slot, so a sweep or a check never adds more.

Rates per bank
~~~~~~~~~~~~~~

800 Gb/s of 128-byte messages is 800e9 / (128 x 8) = 781.25 million
messages a second, which is 0.781 a cycle at 1 GHz (28% headroom) and
0.893 a cycle at 875 MHz (12% headroom). Every
bank completes 0.5 read-modify-writes a cycle.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Context bank
     - Vector bank
     - Margin
   * - 1 completion a cycle, queues and vectors spread
     - 0.25
     - 0.25 events
     - half the slots idle
   * - 1 completion a cycle, four queues on one vector
     - 0.25
     - 1 event, merged into 0.5 operations
     - none in that vector bank
   * - all traffic in one context bank
     - 0.5
     - 0.5 at most
     - none (500 per kcycle)

Heap rate
~~~~~~~~~

The heap starts one operation every second cycle. The worst load is two
pops and two inserts for each vector within one threshold (a stale entry
that pops and is inserted again, then the real expiry). With 1,023 vectors
at the minimum threshold of 32 ticks (16,384 cycles) that is
4 x 1,023 / 16,384 = 0.25 operations a cycle, half the heap's rate.
Pops are at most 0.125 a cycle, so deadline checks use few of the idle
vector-bank slots.

A burst of first events (1,023 vectors opening batches within 1,023
cycles) fills the insert queue and leaves the rest in the owed-insert map.
The map drains at the heap's rate, 1,023 x 2 = 2,046 cycles, just under
4 ticks (2,048 cycles), without holding completions.

Sweep time
~~~~~~~~~~

Each bank sweeps 256 rows at one row every second cycle, so the sweep
takes 512 cycles with two lanes. One lane takes one row a cycle for all
four banks, so the sweep takes 1,024 cycles. Under full spread traffic
each bank has one event every fourth cycle, which takes one of its two
read slots. With two lanes every bank sweeps in the other, and the sweep
takes about 1,024 cycles. With one lane it takes about 1,024 cycles when
the two banks of a pair meet their events in different slots, since each
then sweeps in the slot where the other has its event, and about 2,048
cycles in the worst alignment of the rotation, when they meet them in
the same slot and share one lane start in four cycles. The shortest
window, 16 ticks, is 8,192 cycles, so the sweep uses at most 25% of it,
and 1.6% of the default window of 256 ticks.

Fire queue credits
~~~~~~~~~~~~~~~~~~

Each vector bank can have two operations in flight (one reading at t+2
while the previous one writes at t+3). Four banks therefore need 4 x 2 = 8
credits, which is the depth of the fire queue. With ``fire_ready`` high and
the queue drained, no bank waits for a credit. With ``fire_ready`` low, the
requests in the queue and the operations in flight never exceed 8, so the
queue cannot overflow.

Scan chains
~~~~~~~~~~~

Almost all of the 15,000 flops are on ``clk``, so each of the 15 ``clk``
chains holds about 1,000 flops and shifts in about 10 us at 100 MHz. The
``pclk`` chain holds the APB side, on the order of 100 flops.

IR drop inputs
~~~~~~~~~~~~~~

The macros draw 8 x 1.2 + 4 x 0.5 = 11.6 mW, which is 18.4 mA at 0.63 V,
and 1.9 mA enters each 256x128 macro through its M4 pins. The allowance
is 2% of 0.63 V, 12.6 mV on each rail.

Size and lane count
-------------------

``LANES`` is 2 in the plan and may be 1. The first synthesis of the whole
RTL, at 1142.8 ps on the SS_eol libraries with LVT and RVT cells, gave
these counts (standard cells, macros excluded):

======= ======== ========= =========== ==============
LANES   cells    flops     clock gates cell area um2
======= ======== ========= =========== ==============
1       78,580   15,852    106         about 23,000
2       79,903   15,886    107         about 23,400
======= ======== ========= =========== ==============

The lane moves the count by only 1.7%, because the cells lie mostly in
the heap (about 33,000 with its 7,900 registers) and the four vector
banks (about 30,000). ``LANES`` is therefore set to 1, which comes
nearest the planned 50,000 cells. A sweep then takes 1,024 cycles with no
events, 6.3% of the shortest window of 16 ticks. The flop count matches
the plan's estimate of 15,000, while the cell count is 1.6 times the
planned 50,000 and the cell area three times the plan's 7,500 um2. The
specification's ceiling of 100,000 cells holds. The core is sized from
the synthesized area (see Floorplan), not from the plan's estimate.

Reference model
---------------

A transaction-level model of the function in the interface specification
is kept with the design in Python. It holds every context, row and
register, applies completions, doorbells, deadline checks, window closes
and indirect commands one at a time and lists the fire requests with
vector, count and cause. It has no notion of cycles, back-pressure or
merging order, although it can apply a merged group. The testbench
compares fires per vector in order. Where merging can split counts
differently, it compares the sum of fire counts and the remaining pending
count per vector, which merging does not change. The model does not
predict the ``OWED`` counter or ``STATUS`` bit 2, which depend on timing.

RTL status
----------

Every unit is written at full size and meets this specification in the
testbench, the unit benches, the reference model's cases and the sign-off
command's bench, coverage, mutant, equivalence and RTL checks. The RTL is
frozen at commit a24fafb, with ``LANES`` = 1, on the die outline of
229.23 x 208.44 um (core 227.07 x 206.28 um at a margin of 1.08 um) that the
floorplan uses. A later RTL change needs a reason from a report, a review
or a failing test, recorded in ``runs/``.
