Power of release 1.2 on the workload run, by window, unit, class and SRAM
=========================================================================

This run measures release 1.2's power before any change for release 1.3.
The layout is run 017's (``make signoff`` on a clean checkout of 275aa07).
The sign-off command's power check ran three times on that build with only
``[power]`` changed (``scripts/power_windows.py``): over the whole workload
run (85.6 us), over the traffic window between the bench's figures
``workload_start_ns`` and ``workload_end_ns`` (17,707 to 51,971 ns in the
netlist's run, one completion a cycle with queues spread over the banks),
and over the stretch before the traffic (0 to 17,707 ns: reset, APB
configuration and doorbells, with no completion traffic). The drop check
ran with each. ``scripts/power_breakdown.py`` then split each window's
``power/instances.tsv`` by unit, cell class and SRAM; ``make
power-breakdown`` runs both steps on the present build. The logic cells,
which synthesis leaves without a hierarchical name, are charged to the unit
that most of the first named registers, gates or SRAMs that they feed
belong to, read from the final DEF, and so are the clock tree's buffers.
Every figure rests on the SRAMs' typical-only views and is an estimate.

Figures
-------

The whole-run figures equal run 017's (59.02 mW). Note that the command
adds the locked fixed SRAM figure (1.2 mW a 256x128 macro, 0.5 mW a
smaller one, 11.6 mW in all) to ``macro_power_mw`` and ``power_mw`` only,
not to internal, switching or leakage power.

The command's figures (mW)

::

   ========================= ====== ======= ======
   figure                    whole  traffic idle  
   ========================= ====== ======= ======
   power_mw                  59.022 62.742  56.683
   internal_power_mw         40.818 42.244  40.050
   switching_power_mw        4.973  7.267   3.398 
   leakage_power_mw          1.631  1.631   1.634 
   clock_power_mw            5.233  5.231   5.243 
   sequential_power_mw       9.892  10.332  9.794 
   combinational_power_mw    2.217  5.167   0.206 
   macro_power_mw            41.679 42.012  41.440
   power_mw - macro_power_mw 17.342 20.729  15.243
   ========================= ====== ======= ======

By unit, logic and clock buffers charged to the unit that most of their loads belong to (mW)

::

   ========== ====== ======= ======
   unit       whole  traffic idle  
   ========== ====== ======= ======
   u_ingress  1.805  2.070   1.649 
   u_qctx     4.081  5.682   3.038 
   u_vstate   6.094  7.511   5.143 
   u_heap     4.482  4.538   4.549 
   u_fire     0.450  0.494   0.429 
   u_regs     0.345  0.346   0.349 
   u_apb      0.017  0.016   0.020 
   u_timer    0.060  0.060   0.061 
   u_rst_sync 0.003  0.003   0.003 
   ports      0.005  0.009   0.002 
   SRAMs      41.679 42.012  41.440
   ========== ====== ======= ======

By cell class (mW; cells counted on the first window)

::

   ============================ ===== ====== ======= ======
   class                        cells whole  traffic idle  
   ============================ ===== ====== ======= ======
   SRAM views                   12    41.679 42.012  41.440
   flops clocked every cycle    9224  9.872  10.316  9.759 
   flops behind a stopped clock 6845  0.020  0.016   0.036 
   clock tree buffers           510   5.144  5.142   5.152 
   clock gates                  106   0.089  0.089   0.091 
   synthesized logic            59156 0.953  2.210   0.096 
   repair buffers               25484 1.124  2.615   0.102 
   hold buffers                 3942  0.134  0.327   0.006 
   port buffers                 157   0.004  0.010   0.000 
   spare cells                  1472  0.003  0.004   0.001 
   tie cells                    35    0.000  0.000   0.000 
   ============================ ===== ====== ======= ======

Flops by flavour (mW)

::

   ============================ ======= ===== ===== ======= =====
   flops                        flavour cells whole traffic idle 
   ============================ ======= ===== ===== ======= =====
   flops behind a stopped clock LVT     203   0.002 0.002   0.002
   flops behind a stopped clock RVT     6633  0.016 0.012   0.032
   flops behind a stopped clock SLVT    9     0.002 0.002   0.001
   flops clocked every cycle    LVT     195   0.222 0.236   0.216
   flops clocked every cycle    RVT     8989  9.595 10.019  9.490
   flops clocked every cycle    SLVT    40    0.055 0.061   0.052
   ============================ ======= ===== ===== ======= =====

SRAMs: view figures (mW) and the share of cycles with ce_in and we_in high

::

   =============================== =============== ============== ========= ======= ===== ======== ======== ================ ========= ======= ===== ======== ======== ============= ========= ======= ===== ======== ========
   SRAM                            macro           whole internal switching leakage fixed ce share we share traffic internal switching leakage fixed ce share we share idle internal switching leakage fixed ce share we share
   =============================== =============== ============== ========= ======= ===== ======== ======== ================ ========= ======= ===== ======== ======== ============= ========= ======= ===== ======== ========
   u_heap.u_level7_left            fakeram7_64x28  2.355          0.000     0.129   0.500 0.001    0.004    2.356            0.000     0.129   0.500 0.000    0.000    2.355         0.000     0.129   0.500 0.007    0.020   
   u_heap.u_level7_right           fakeram7_64x28  2.355          0.000     0.129   0.500 0.001    0.004    2.356            0.000     0.129   0.500 0.000    0.000    2.355         0.000     0.129   0.500 0.007    0.020   
   u_heap.u_level8                 fakeram7_128x64 2.355          0.000     0.129   0.500 0.002    0.004    2.356            0.000     0.129   0.500 0.000    0.000    2.355         0.000     0.129   0.500 0.011    0.020   
   u_heap.u_level9                 fakeram_256x64  2.355          0.000     0.129   0.500 0.004    0.004    2.356            0.000     0.129   0.500 0.000    0.000    2.355         0.000     0.129   0.500 0.020    0.020   
   u_qctx.g_bank[0].u_bank.u_ram   fakeram_256x128 2.360          0.013     0.129   1.200 0.219    0.112    2.367            0.033     0.129   1.200 0.536    0.268    2.356         0.000     0.129   1.200 0.024    0.022   
   u_qctx.g_bank[1].u_bank.u_ram   fakeram_256x128 2.360          0.013     0.129   1.200 0.219    0.112    2.367            0.033     0.129   1.200 0.535    0.268    2.356         0.000     0.129   1.200 0.024    0.022   
   u_qctx.g_bank[2].u_bank.u_ram   fakeram_256x128 2.360          0.017     0.129   1.200 0.219    0.112    2.367            0.042     0.129   1.200 0.535    0.268    2.356         0.000     0.129   1.200 0.023    0.022   
   u_qctx.g_bank[3].u_bank.u_ram   fakeram_256x128 2.360          0.014     0.129   1.200 0.220    0.112    2.367            0.035     0.129   1.200 0.538    0.269    2.356         0.000     0.129   1.200 0.023    0.021   
   u_vstate.g_bank[0].u_bank.u_ram fakeram_256x128 2.361          0.031     0.129   1.200 0.239    0.122    2.366            0.065     0.129   1.200 0.502    0.251    2.356         0.005     0.129   1.200 0.053    0.036   
   u_vstate.g_bank[1].u_bank.u_ram fakeram_256x128 2.361          0.048     0.129   1.200 0.247    0.126    2.367            0.104     0.129   1.200 0.523    0.261    2.356         0.007     0.129   1.200 0.053    0.036   
   u_vstate.g_bank[2].u_bank.u_ram fakeram_256x128 2.361          0.036     0.129   1.200 0.267    0.136    2.367            0.077     0.129   1.200 0.573    0.286    2.356         0.005     0.129   1.200 0.053    0.036   
   u_vstate.g_bank[3].u_bank.u_ram fakeram_256x128 2.361          0.054     0.129   1.200 0.301    0.152    2.368            0.119     0.129   1.200 0.656    0.328    2.356         0.006     0.129   1.200 0.053    0.036   
   =============================== =============== ============== ========= ======= ===== ======== ======== ================ ========= ======= ===== ======== ======== ============= ========= ======= ===== ======== ========

Reading
-------

Outside the SRAMs the block draws 20.73 mW on the traffic window, and
that figure is the base of release 1.3's goal (at most 85%, 17.620 mW).
About half of it is flops clocked in every cycle: 9,224 of the 16,069
flops have no clock gate, at 1.05 to 1.1 uW each whether or not they load,
10.3 mW together. The clock tree's 510 buffers draw 5.1 mW, most of it the
switching of the leaf nets into those flops. Most of these flops hold their
value in most cycles of the traffic window. Per register group, the mean
number of output changes per cycle was 0.006 for the vector banks' event
queues (1,044 flops), 0.000 for the heap's insert queue (800), 0.07 for
the vector row register (512), 0.000 for the heap's quad entries (500),
0.001 for the ingress FIFOs' older entries (384) and 0.000 for the fire
queue (224); the context pipeline's context registers (512) change in 0.35
to 0.4 of the cycles because they load in every cycle, valid or not.

Repair buffers are the third group: 25,484 cells (10,565 buffers and
14,267 inverters from timing-driven placement's repair, 651 load
splitters) draw 2.6 mW on the traffic window, more than the synthesized
logic (2.2 mW). Hold buffers draw 0.33 mW and the 106 clock gates 0.09.
Leakage outside the SRAMs is under 0.1 mW at TT, so the flavour of a cell
matters here only through its internal energy.

The SRAM views charge 2.356 to 2.368 mW each on every window, almost all of
it internal power on the clock pin, whatever the enable. On the traffic
window the context and vector banks' SRAMs have ``ce_in`` high in 50 to
66% of the cycles and the four heap SRAMs in none, so the heap's 9.4 mW
(and its 2.0 mW fixed figure) buys nothing there. A compiled SRAM that
gates its clock inside on the enable would not draw it.

The static drop is 1.87% on VSS on every window (1.872, 1.874 and 1.870%),
so it follows the grid and the SRAMs' places far more than the total.

What was not run: no other corner (power is at TT), no glitch power (the
activity comes from a run without cell delays), and no SRAM view other
than the typical one.
