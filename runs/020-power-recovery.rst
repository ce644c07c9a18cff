Power recovery for release 1.3: clock gates on registers and SRAMs
=================================================================

Run 019 found that on the traffic window half of the 20.73 mW outside the
SRAMs went into 9,224 flops clocked in every cycle, most of which hold
their value, and another 5.1 mW into the clock tree that drives them. The
SRAM views charged their clock pins on every edge, 2.36 mW a macro, and
the four heap SRAMs were not accessed at all. The RTL therefore changed
for power, in four steps, each laid out and measured on its own:

#. A fresh base layout of release 1.2's RTL with the pins placed from
   release 1.2's final DEF, to separate the new placement from the
   changes.
#. Clock gates on the completion path (context banks, event buffers,
   ingress FIFOs, fire queue, indirect and register-file registers; 46
   gates, commit 802e74f) and in the heap (insert queue entries, request
   registers, token stages, late writes, level 7 to 9 write registers and
   window copies; 52 gates, commit 7876c37).
#. Clock gates in the vector state (event queue entries, pick, operation,
   row, update and sweep registers, skid registers, indirect read data; 45
   gates, commit cbf7cce).
#. A gate in every SRAM wrapper, enabled by the chip enable (12 gates,
   commit 99b3c60).

Every gate takes ``scan_en`` as its test enable and the synchronous reset
in its enable. Each register keeps its own load condition behind the gate,
and each enable is that condition or a wider one built from registers.
Registers with no enable before (pipeline data, the heap's token stages,
the skid registers) load only when their stage fills, because nothing
reads them otherwise. The unit benches and the nine testbench runs passed
after each step. Mutant runs after the completion path's and the heap's
gates caught 30 of 30 and 18 of 20 in control logic (the two known
survivors), and lockstep runs of the old and new RTL of those units showed
no difference at a port or interface while its valid was high.

Each layout ran the flow at four threads (``make finish``), and the
command's power check on the traffic window (``signoff run --only
power``, ``power,ir`` for the last).

Figures
-------

================================== ======== ======== ======== ======== ========
Layout                             1.2      base     step 2   step 3   step 4
================================== ======== ======== ======== ======== ========
power outside the SRAMs (mW)       20.729   20.670   12.252   9.866    9.271
SRAM views (mW)                    42.012   42.015   42.034   42.050   23.957
power_mw (mW)                      62.742   62.685   54.286   51.917   33.229
flops clocked every cycle          9,224    9,224    3,360    502      502
flops, power (mW)                  10.33    10.29    4.52     2.29     2.28
clock tree buffers, power (mW)     5.14     5.08     3.57     3.24     2.84
repair buffers, power (mW)         2.62     2.76     1.96     2.03     1.95
clock gates                        106      106      204      249      261
setup at SS_eol, flow (ps)         +82.1    +66.6    +74.9    +101.8   +70.2
hold at FF, flow (ps)              +11.8    +11.7    +10.9    +10.9    +11.5
clock insertion, skew (ps)         328, 25  324, 24  334, 26  344, 116 337, 29
================================== ======== ======== ======== ======== ========

The 1.2 column is run 019 on release 1.2's own layout. The saving of each
step on the traffic window, outside the SRAMs and in the SRAM views:

=============================================== ============ ============
Change                                          Judged (mW)  SRAMs (mW)
=============================================== ============ ============
new base layout, pins from release 1.2          -0.059       +0.003
completion path and heap gates (98)             -8.418       +0.019
vector state gates (45)                         -2.386       +0.016
SRAM gates (12)                                 -0.595       -18.093
all, against release 1.2's layout               -11.458      -18.055
=============================================== ============ ============

The judged figure fell by 55%, to 44.7% of release 1.2's. The SRAM gates
save little outside the SRAMs (their leaf buffers stop too, and twelve
gates are added), and 18.1 mW in the SRAM views: the heap SRAMs draw only
their leakage and fixed figure on this window, and the banks' SRAMs are clocked in 50 to
66% of the cycles. The static drop at the window's power went from 1.87%
to 0.72% on VSS.

Clock tree
----------

Until step 3 the tree scripts took the SRAM clock pins off the clock net
before the tree was built and hung each on the feed of the nearest leaf
buffer that drove registers. With the vector banks' registers gated, few
ungated leaves were left near those SRAMs, and the first layout of step 3
failed the clock report::

   FAIL clk: insertion 356.9 ps over 350
   FAIL clk: slew 66.0 ps at clkbuf_sram_u_vstate_g_bank_1_u_bank_u_ram_u_macro/A

Counting the gates' leaves as well and standing the SRAM's buffer beside
the leaf buffer made it worse (skew 115.5 ps, a queue gate's clock pin at
70.6 ps), and with the SRAMs gated the same hook-up clocked one SRAM too late and
another too early (``FAIL clk: insertion 366.8 ps over 350``, skew
108.7 ps). The step 3 power figure above is from that layout, whose
tree failed. The fix was to leave each SRAM below its own gate and let the
tree builder balance the gate as it balances the registers' gates; it put
a buffer of its own between each gate and its SRAM, which ``cts_post.tcl``
now checks. Insertion is then 336.8 ps, skew 29.1 ps and the worst clock
slew 50.2 ps, at a profile table gate.

Not run on these layouts: the whole sign-off command, the drop at steps 1
to 3, and any corner but TT for power. Every power figure rests on the
SRAMs' typical-only views and is an estimate. Run 021 is the whole run on
the final RTL.
