Interface of the interrupt moderation unit
==========================================

The unit ``aim`` counts completion events against their queue and the
queue's interrupt vector, and asks the MSI-X generator for an interrupt
(a fire request) when a vector has collected enough events or its oldest
pending event has waited long enough. This document gives everything that
can be seen at the ports and registers. Internal structure is in the
design specification.

Ports
-----

Every link is valid/ready. A transfer takes place at a rising edge of its
clock at which valid and ready are both high. Every port of the core
clock domain is registered inside the unit, and no ready depends
combinationally on a valid.

========================== ===== ====== ==================================================
Port                       Dir   Width  Function
========================== ===== ====== ==================================================
``clk``                    in    1      core clock, 1 GHz (875 MHz part: 875 MHz)
``rst_n``                  in    1      core reset, active low, asynchronous
``cpl_valid``              in    1      completion event valid
``cpl_ready``              out   1      completion event accepted
``cpl_data``               in    64     completion event
``db_valid``               in    1      doorbell valid
``db_ready``               out   1      doorbell accepted
``db_data``                in    32     doorbell
``fire_valid``             out   1      fire request valid
``fire_ready``             in    1      fire request taken by the MSI-X generator
``fire_data``              out   32     fire request
``pclk``                   in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                in    1      APB reset, active low, asynchronous
``psel`` ``penable``       in    1, 1   APB4 select and enable
``pwrite``                 in    1      APB4 direction
``paddr``                  in    12     APB4 byte address
``pwdata``                 in    32     APB4 write data
``pstrb``                  in    4      APB4 byte strobes
``pprot``                  in    3      APB4 protection, ignored
``pready``                 out   1      APB4 transfer end
``prdata``                 out   32     APB4 read data
``pslverr``                out   1      APB4 error response
``scan_en``                in    1      scan shift enable, 0 in functional mode
``scan_mode``              in    1      test mode, 0 in functional mode
``scan_in``                in    16     scan chain inputs
``scan_out``               out   16     scan chain outputs
========================== ===== ====== ==================================================

``fire_valid`` and ``fire_data`` stay stable from the cycle in which
``fire_valid`` rises until the request is taken.

Field layouts
~~~~~~~~~~~~~

Bits not listed are ignored on inputs and are 0 on outputs.

=============== ======= ===========================================================
Field           Bits    Meaning
=============== ======= ===========================================================
*completion*
queue           10:0    queue number, 0 to 2,047
bytes           47:16   byte count of the completion
error           48      error completion, reported on vector 0
solicited       49      solicited completion, fires its vector at once
*doorbell*
queue           10:0    queue number
operation       12:11   0 arm, 1 disarm, 2 and 3 have no effect
consumed        31:16   completions consumed by software since the last arm
*fire request*
vector          9:0     interrupt vector, 0 to 1,023
count           25:10   coalesced count
cause           27:26   0 count, 1 time, 2 error, 3 solicited
=============== ======= ===========================================================

State seen by software
----------------------

Queue context
~~~~~~~~~~~~~

Each of the 2,048 queues has a 64-bit context. Indirect reads return it
in this layout.

=============== ======= ============================================================
Field           Bits    Meaning
=============== ======= ============================================================
enable          0       a disabled queue drops its completions, except error
                        completions, and ignores doorbells
arm             1       the queue's completions count towards moderation
notify          2       a completion arrived while the queue was disarmed
vector          12:3    interrupt vector of the queue
pending         31:16   completions not yet consumed, modulo 65,536
pending bytes   63:32   bytes since the last arm doorbell, saturating
=============== ======= ============================================================

Vector row
~~~~~~~~~~

Each of the 1,024 vectors has a 128-bit row.

=================== ========= ==========================================================
Field               Bits      Meaning
=================== ========= ==========================================================
window events       15:0      events in the current sampling window, saturating
window bytes        39:16     bytes in the current window, saturating
event average       55:40     event-rate average, events per window
byte average        71:56     byte-rate average, units of 256 bytes per window
band                74:72     rate band of the event average
profile select      77:75     profile used at each window close
count threshold     85:78     pending count that fires the vector; 0 reads as 1
time threshold      95:86     ticks an event may wait; values below 32 read as 32
pending count       111:96    moderated events not yet reported, saturating
deadline            126:112   tick at which the oldest pending event is due; kept
                              when the pending count clears
in heap             127       the vector has a deadline entry or one is on its way
=================== ========= ==========================================================

After reset every context and row is zero. A row of zeros therefore fires
each moderated event at once. Indirect reads return the stored thresholds,
not the values they read as.

Time
~~~~

Time counts in ticks of 512 core cycles. The current tick is a 15-bit
count that starts at 0 when initialization ends and wraps. A deadline
``d`` has passed at tick ``t`` unless ``(d - t) mod 32768`` lies between 1
and 1,023. An entry therefore still reads as passed after a stall of up
to 31,744 ticks past its deadline (16.3 ms at 1 GHz).

A tick lasts as long as 512 core cycles, so its length follows the part's
clock. A driver converts a wanted time into ticks with the part's tick
length and rounds to the nearest tick. The window length and every time
threshold of the profile table are counts of ticks, so they must be set
for the grade the driver runs on. Count thresholds are counts of events
and need no change.

============================= =============== ===============
Figure                        1 GHz part      875 MHz part
============================= =============== ===============
tick                          512 ns          585.1 ns
default window (256 ticks)    131.1 us        149.8 us
shortest window (16 ticks)    8.19 us         9.36 us
shortest time threshold (32)  16.4 us         18.7 us
largest time threshold (1023) 523.8 us        598.6 us
100 us as a window            195 ticks       171 ticks
20 us as a time threshold     39 ticks        34 ticks
============================= =============== ===============

A driver that keeps the 875 MHz part's settings on the 1 GHz part gets
windows and time thresholds 12.5% shorter in time, with the same counts.

Function
--------

Completions
~~~~~~~~~~~

A completion on an enabled queue adds one to the queue's pending count
(modulo 65,536) and its byte count to the pending bytes (saturating). It
then sends one event to a vector:

* with the error flag, to vector 0, whatever the queue's vector and arm
  state;
* otherwise to the queue's vector, as a moderated event if the queue is
  armed, and as a plain event if it is not. A plain event also sets the
  queue's notify bit. An error completion never sets it.

The solicited flag acts only on moderated events. A solicited completion
on a disarmed queue is a plain event and fires nothing.

Every event adds one to its vector's window events and its bytes to the
window bytes (plain and moderated alike, both saturating).

An error completion on a disabled queue sends its error event to vector 0
exactly as on an enabled queue, so that error completions that arrive
while a queue is being torn down are still reported. It changes no state
of its queue (pending count, pending bytes, arm and notify bits) and is
not counted as dropped. Any other completion on a disabled queue is
dropped: it changes no state and adds one to the dropped-completions
counter (``DROPPED``).

While the unit enable (``CTRL``) is off, every completion and doorbell is
accepted and discarded, error completions included, and every completion
is counted as dropped.

Moderated events
~~~~~~~~~~~~~~~~

A moderated event adds one to the vector's pending count (saturating at
65,535). If the count then reaches the count threshold, or the event is
solicited, the vector fires with its pending count, which clears. The
cause is solicited if a solicited event took part, else count. If it
does not fire and the pending count was 0 before the event, the event
opens a batch: the deadline is set to the current tick plus the time
threshold and, if the in-heap bit is clear, the unit schedules a deadline
check and sets the bit.

When the deadline of a scheduled check has passed, the unit examines the
row. If the pending count is 0, the in-heap bit clears. If the row's
deadline has passed, the vector fires with cause time and its pending
count, which clears, and the in-heap bit clears. Otherwise (the vector
fired on count and opened a new batch) the check is scheduled again with
the row's deadline. A vector with pending events therefore fires at most
its time threshold after its batch opened, plus the lateness stated
under Rates and latency. The fire for a passed deadline normally leaves
within 16 cycles of the tick at which it passed.

Error vector
~~~~~~~~~~~~

Vector 0 is the error vector. Every error event, and every moderated event
that reaches vector 0, fires it at once with cause error and count 1.
Error events are never merged. Consecutive completions of one armed queue
whose vector is 0 can be merged (a doorbell of operation 2 or 3 does not
separate them), and such a group fires vector 0 once with cause error and
the group's count. Vector 0 never holds a pending count and never
schedules a check. Its window counts are kept like those of any vector.

Doorbells
~~~~~~~~~

A doorbell on a disabled queue has no effect. An arm doorbell computes
``remaining = (pending - consumed) mod 65536``, stores it as the pending
count, sets the arm bit, clears the notify bit and clears the pending
bytes. If the notify bit was set and ``remaining`` is not 0, it sends one
moderated event to the queue's vector. That event counts towards the
pending count only, not towards the window counts. An arm doorbell on an
armed queue finds the notify bit clear and sends nothing. A disarm
doorbell clears the arm bit.

Software must keep fewer than 65,536 unread completions on a queue when
it arms it. Within that bound the subtraction is exact, even where the
pending count has wrapped.

Window close and rate bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window counter counts ticks. When it reaches the window length
(``WINDOW``) it restarts and a window close sweeps all 1,024 vector rows.
For each row the sweep computes, with ``e`` the window events and ``b``
the window bytes:

* event average ``a' = a - floor(a / 8) + floor(e / 8)``;
* byte average ``y' = y - floor(y / 8) + floor(floor(b / 256) / 8)``;
* band: the index of the highest set bit of ``a'``, divided by 2 and
  rounded down (0 when ``a'`` is 0);
* count and time threshold: the profile table entry of the row's profile
  select and the new band;
* window events and window bytes: cleared.

Events that reach a row after the sweep has passed it count in the new
window. A window close that comes while the previous sweep is still
running adds one to the overrun counter and is otherwise ignored, so the
rows not yet swept count both windows (saturating). A change of the
profile table or of a profile select takes effect for each row at the
first sweep that reaches the row after the change. When ``WINDOW`` is
lowered below the ticks already counted, the window closes at the next
tick. Window sweeps and deadline checks go on while the unit enable is
off.

Fire requests
~~~~~~~~~~~~~

Fire requests of one vector leave in the order in which the unit decided
them. The order between requests of different vectors is free. While
``fire_ready`` is low, requests wait in an 8-entry queue. When it is full
the unit stops the operations that could fire, and then stops accepting
completions and doorbells (``cpl_ready`` and ``db_ready`` low) once its
internal queues are full. No event, count or deadline is lost. Deadlines
that pass meanwhile fire when the stall ends.

Requests that meet
------------------

=================================================== =====================================================
Requests                                            Outcome
=================================================== =====================================================
completion and doorbell on one queue, one cycle     applied in that order: completion first
completion and doorbell on one queue, any cycles    applied in the order of acceptance
completions on one queue                            applied in the order of acceptance; consecutive
                                                    ones may be merged into one update with the same
                                                    result (a doorbell of operation 2 or 3 does not
                                                    separate them)
events of several queues on one vector              each counts once, in an order that is free; the
                                                    merged update gives the same counts as one at a
                                                    time, and fires once with the summed pending
                                                    count if the threshold is reached within the
                                                    merged group
event, deadline check, window close and indirect    each is applied whole, in an order that is free;
read on one row                                     no update is lost or applied twice, however long
                                                    ``fire_ready`` has been low
field write against an event or doorbell            applied whole, in an order that is free; the fields
                                                    not written keep the event's update
field write of the enable bit against completions   each completion is applied with the enable bit
of the queue                                        either before or after the write; an error
                                                    completion is reported on vector 0 either way
whole-row write                                     refused with an error unless the unit enable is off
=================================================== =====================================================

A merged update can report more than the count threshold in one fire
request, because the whole group is added before the compare.

Registers
---------

The registers are 32 bits wide at 12-bit byte addresses; address bits 1:0
are ignored. Writes honour ``pstrb``. ``pprot`` is ignored. An access to
an address not listed ends with ``pslverr`` high and has no effect (reads
return 0). Writes to read-only fields are ignored without an error.
Bits that the table does not list read as 0 and ignore writes.

=========== ================= ====== ========== ================================================
Address     Name              Access Reset      Fields
=========== ================= ====== ========== ================================================
0x000       ``ID``            RO     0x41494D01 identification
0x004       ``CTRL``          RW     0          bit 0 unit enable
0x008       ``WINDOW``        RW     256        bits 15:0 window length in ticks; a value
                                                below 16 is stored as 16
0x00C       ``STATUS``        RO     0          bit 0 initialization done, bit 1 sweep running,
                                                bit 2 owed inserts waiting
0x010       ``DROPPED``       RW1C   0          bits 15:0 completions dropped on a disabled
                                                queue (error completions excepted) or while the
                                                unit enable is off, saturating; any write
                                                clears, whatever its strobes
0x014       ``OVERRUNS``      RW1C   0          bits 15:0 window closes during a sweep,
                                                saturating; any write clears
0x018       ``OWED``          RW1C   0          bits 15:0 insert requests refused by the insert
                                                queue (full, or another request took its
                                                one entry of that cycle), saturating; any
                                                write clears
0x020       ``IND_TARGET``    RW     0          bit 0 target (0 queue context, 1 vector row),
                                                bits 26:16 index
0x024       ``IND_CMD``       RW     0          write: bits 1:0 command (0 read, 1 field write,
                                                2 whole-row write, 3 no effect), taken only
                                                when ``pstrb`` bit 0 is set;
                                                read: bit 31 busy, bit 30 error, other bits 0
0x028-0x034 ``IND_DATA0-3``   RW     0          row bits 31:0 to 127:96
0x100-0x1FC ``PROFILE``       RW     see below  entry of profile ``p`` and band ``b`` at
                                                0x100 + 4 * (8p + b): bits 7:0 count threshold,
                                                bits 25:16 time threshold
=========== ================= ====== ========== ================================================

Every profile entry resets to count threshold 1 and time threshold 32.

Indirect access
~~~~~~~~~~~~~~~

Software writes ``IND_TARGET`` and, for a write, ``IND_DATA0`` to
``IND_DATA3``, then writes the command to ``IND_CMD``. Busy is set until
the command has been carried out in the bank pipeline, after which a read
leaves the row in ``IND_DATA0`` to ``IND_DATA3`` (a queue context in
``IND_DATA0`` and ``IND_DATA1``, with ``IND_DATA2`` and ``IND_DATA3``
zero). A command written while busy is ignored, and so are writes to
``IND_TARGET`` and ``IND_DATA0`` to ``IND_DATA3``, so that the operands
stay fixed until the command is done. The error bit is set by a refused
command and cleared by the next accepted one. Command 3 leaves both bits
unchanged. A write command leaves ``IND_DATA0`` to ``IND_DATA3``
unchanged.

* A field write to a queue context changes only its enable bit and vector,
  taken from ``IND_DATA0`` bits 0 and 12:3.
* A field write to a vector row changes only its profile select, taken
  from ``IND_DATA2`` bits 13:11.
* A whole-row write is refused, with the error bit, while the unit enable
  is on. To a queue context it writes all 64 bits as given (software must
  not set the notify bit together with the arm bit). To a vector row it
  writes every field except the pending count, the deadline and the
  in-heap bit, which keep their stored values, so that a row can never
  claim a deadline entry that does not exist, nor lose one that does.
* A vector index above 1,023 is refused with the error bit.

Each command is one read-modify-write in the row's bank, so it never
undoes an event's update. In a context or vector bank that traffic keeps
busy, a command waits until the bank has an idle slot.

Resets and initialization
-------------------------

Both resets are asynchronous inputs, synchronized in their own clock
domain and applied synchronously, so the clock of a domain must run while
its reset is low.

=================== ======================================= =====================================
Reset               Minimum low time                        Effect
=================== ======================================= =====================================
``rst_n``           4 cycles of ``clk``                     clears the core domain; then every
                                                            SRAM row is cleared in 256 cycles
``presetn``         4 cycles of ``pclk``                    clears the APB side of the bridge
=================== ======================================= =====================================

While the core domain is in reset, and for the 256 cycles of
initialization after it, ``cpl_ready``, ``db_ready`` and ``fire_valid`` are
low and ``STATUS`` bit 0 is 0. The core domain leaves reset at most 3
cycles of ``clk`` after ``rst_n`` rises. Every register, context, row and
deadline entry then holds its reset value, and the current tick, the
window counter and all counters start at 0.

An APB transfer that starts, or is waiting, while the core domain is in
reset or initializing ends with ``pslverr`` high and has no effect, as can
one that starts less than 4 cycles of ``pclk`` after initialization ends.
The APB side leaves reset at most 3 cycles of ``pclk`` after ``presetn``
rises. While it is in reset ``pready`` is low, so a transfer started
meanwhile waits; ``pready`` falls at most 4 cycles of ``pclk`` after
``presetn`` falls. The first transfer after ``presetn`` rises ends within
11 cycles of ``pclk``, counted from the rise or from its own start,
whichever is later. A core-domain reset during an APB transfer ends that
transfer with ``pslverr``, unless it ends within 4 cycles of ``clk`` and 4
of ``pclk`` after ``rst_n`` falls. An APB reset during a transfer either
lets the access take place whole, with the data it was started with, or
drops it whole. The first transfer after either reset is carried out
normally.

Rates and latency
-----------------

=================================================== ===================================================
Condition                                           Rate or latency
=================================================== ===================================================
completions spread over the four context banks      one completion accepted every cycle, with vectors
(queue bits 1:0 in rotation)                        spread or shared by up to four queues
all completions and doorbells in one context bank   at least one completion or doorbell every second
                                                    cycle; consecutive completions of one queue are
                                                    merged and can reach one a cycle
completion that fires at once, no other traffic,    ``fire_valid`` high at most 10 cycles after the
``fire_ready`` high                                 cycle in which the completion is accepted
APB transfer, core idle                             ends within 8 cycles of ``pclk``; the first after
                                                    ``presetn`` rises within 11 (see Resets and
                                                    initialization)
window sweep, no events                             512 cycles with two lanes, 1,024 with one
window sweep, completions spread as above           about 1,024 cycles with two lanes; with one,
                                                    about 2,048 where events reach vector banks 0
                                                    and 1 (vector bits 1:0), or 2 and 3, in the
                                                    same cycles, and about 1,024 otherwise

deadline checks                                     one started every second cycle; under a burst the
                                                    queue of checks drains in about 2,000 cycles for
                                                    all 1,023 vectors
=================================================== ===================================================

Latency is counted from the cycle in which the completion is accepted
(``cpl_valid`` and ``cpl_ready`` high at its rising edge is cycle 0) to
the first cycle in which ``fire_valid`` is high (the acceptance edge
begins cycle 0, and ``fire_valid`` rises after the edge that begins cycle
n).

Events always take precedence in a vector bank. A vector bank that events
keep busy defers its deadline checks, its part of the sweep and indirect
commands until the traffic eases, so such a fire is late by the length of
the burst and such a sweep can overrun. The other banks are not held up.
A window close or a whole-row write that lowers a vector's time
threshold can make a batch
that opened before the vector's old deadline entry was checked fire up to
the old threshold late.
