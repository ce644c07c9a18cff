Run 025: layouts at 1000 ps
===========================

The first layout at the new period is the release 1.3 design with the core
period at 1000 ps in the constraints and design.json (commit 4e15854, build
of ``make finish THREADS=8``). Synthesis now maps for 1000 ps and every
repair of the flow aims at it. Its final report, and the sign-off
command's timing checks on the same layout (``signoff run --only timing``),
met every corner at once:

::

   worst slack 47.1 ps at SS_eol            (flow, final)
   worst slack 11.7 ps at FF                (flow, final)
   setup_slack_ns=0.048397 hold_slack_ns=0.01067   (sign-off, 8 of 8 timing checks)

``make signoff`` on a clean checkout of ff7c680 (the same design and flow,
plus the SRAM read checks, which leave the netlist unchanged, and the
pending row of the testbench's indirect run) rebuilt the same final DEF
byte for byte and is the development sign-off of this grade. It ended
``SIGNOFF FAIL aim: 27 passed; failed: coverage, record; open: bench``: the
coverage check errs on the same failing ``indirect`` run (its pending row
came after this run), and the record check compared the new figures with
release 1.3's. The release run is run 026.

Against release 1.3's layout at the same constraints (run 024), the worst
path class, the context bank's forwarded count update, closes by sizing and
flavour within the cycle, and the ``db_valid`` port paths lost the hold
buffers that the old tree's latency had cost them. The layout has 2,648
fewer cells than release 1.3's, 559 fewer hold buffers and 1.4 points more
SLVT cells.

Clock insertion
---------------

The own clock report gives 347.1 ps of insertion at ``SS_eol``, 2.9 ps
under the limit of 350 ps (release 1.3: 336.8 ps). The latest sink is a
profile table entry behind its gate, ten stages from the pin:

::

   clk (in)                  18.6    port, with the constraints' driving cell
   clkbuf_port_clk           24.6    BUFx2 at the pin (ECO stage)
   clkbuf_0_clk              26.6    root
   clkbuf_1_0_0_clk          51.8    first branch, the longest wire
   clkbuf_2 .. clkbuf_5     141.9    four levels of the tree
   clkbuf_leaf_43            43.7    leaf, 40.9 fF: seven gates' clock pins
   u_profile g_entry[16]     36.6    ICGx8DC_ASAP7_75t_L

The insertion is set by the tree's depth, about 30 to 50 ps a stage, and
by the gates that timing repair resizes after the tree is built: the tree
was balanced with ICGx1 gates (2.1 fF clock pin), and repair upsized most
of them, 185 of 261 to the DC cells (5.7 to 5.9 fF), which loads the leaves that
drive them. Two changes aimed at that cause were laid out:

===================================== ============= ========== ========= ======== ======= ====== =====
Layout                                setup SS_eol  hold FF    insertion skew     cells   hold   SLVT
                                      (flow, ps)    (flow, ps) (ps)      (ps)             bufs
===================================== ============= ========== ========= ======== ======= ====== =====
release 1.3 at 1000 ps (run 024)      -67.5 (sign)  +11.9      336.8     29.1     110,521 4,904  3.8%
new base at 1000 ps, taken            +47.1         +11.7      347.1     28.5     107,873 4,345  5.2%
every gate ICGx4 SLVT, held after     +13.6         +12.0      336.8     37.7     109,829 6,142  5.2%
the tree
DC gate cells barred from repair      +14.4         +11.4      364.0     33.9     109,300 5,570  3.1%
===================================== ============= ========== ========= ======== ======= ====== =====

The fixed SLVT gate lowered the insertion by 10.3 ps, but its faster
gated branches moved the mean clock arrival, against which the port
budgets count, away from the ingress spare registers: the ``db_valid``
paths lost 33.5 ps of setup, skew rose by 9.2 ps and hold repair added
1,797 buffers. Barring the DC cells changed the cell mix from placement
on and the tree builder built a different tree, 95 nets more above the
leaf, whose insertion broke the limit. Neither was taken, and their power
was not measured. No useful skew was applied: the gated branches already
arrive earlier than the free ones, and the clocks check holds the port
registers within 30 ps of the mean arrival.

The changes, as laid out (each from the base of commit 4e15854):

- fixed gate: ``flow/scripts/cts_pre.tcl`` swapped every ``ICG*`` cell to
  ``ICGx4_ASAP7_75t_SL`` before the tree, and ``flow/config.mk`` added every
  other ICG cell to ``DONT_USE_CELLS``.
- DC cells barred: ``flow/config.mk`` added ``ICG*DC_ASAP7*`` to
  ``DONT_USE_CELLS``.

A first try of the fixed gate set the gates dont_touch on the database
after the tree; repair resized them all the same, so the cells were barred
instead.

Worst path per class
--------------------

On the taken layout, timed with the sign-off command's extraction and
Liberty at ``SS_eol`` by ``make class-slack`` (``scripts/class_slack.tcl``)
on the development sign-off's build:

=============================== ========== =====================================================
Class                           Slack, ps  Worst path
=============================== ========== =====================================================
port budget in (doorbell)       +48.4      ``db_valid`` to ``u_ingress.spare_pair[4]``
context bank forwarded update   +53.2      bank 3 ``s2_data[0]`` to ``s3_context[30]``
fire request port               +63.8      ``fire_ready`` to ``u_fire.fire_data[6]``
heap compare and select         +68.3      token 6 ``position[3]`` to level 8's SRAM address
SRAM read to register           +70.9      vector bank 2 read data to ``fire_req_valid``
lane update                     +86.8      vector bank 1 read data to lane 0 ``byte_avg[12]``
register file (core side)       +138.0     ``u_regs.copy_addr[0]`` to ``resp_rdata[1]``
profile table                   +183.7     ``u_regs.copy_addr[0]`` to the profile write data
=============================== ========== =====================================================

``make period-record`` on the same build finds no failing endpoint. Its
census of inserted cells: 22,613 ``rebuffer`` cells (9,736 buffers and
12,877 inverters, 19,940 of them from placement), 725 ``load`` buffers,
4,345 hold buffers (all RVT, x2 and x4), 2,091 cells of logic rebuilt by
setup repair and 142 port buffers.
