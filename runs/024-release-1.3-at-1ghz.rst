Run 024: release 1.3 at a 1000 ps clock
========================================

Release 1.3's signed-off layout (make signoff on a clean checkout of e11fce6,
the build of run 021) was timed with the constraints of this release, core
period 1000 ps, crossing bounds of one core period and a scan budget of
400 ps, by ``make period-record`` on commit 2722d16: setup at SS_eol, hold at
FF, TT and SS_eol, on the sign-off command's extraction and Liberty. The tables
below are the generated report (``scripts/period_record.py``), shortened to the
worst path's cell list.

Findings
--------

Setup fails by 67.5 ps on 141 endpoints. Hold holds at every corner.

- The worst class is the context bank's forwarded count update (``s2_data``
  to ``s3_context``), 40 cells deep. Synthesis built the pending count's
  16-bit add and subtract as ripple chains of ``FAx1``, and placement repair
  put a pair of ``INVx1`` or a ``BUFx2`` between every two full adders to
  restore the carry's slew. Of its 898 ps of data path, 337 ps are full
  adders and 348 ps are repair cells.
- 90 of the 141 endpoints are port paths, 66 from ``db_valid`` into the
  ingress spare pair and 24 from ``fire_ready`` into the fire unit. Each
  ``db_valid`` path carries four hold buffers (about 180 ps) that hold repair
  added for the link's 0 ps minimum input delay against the late register
  clock. They are no logic problem and follow from the tree's latency.
- SRAM reads into registers (vector bank read data into the fire request,
  -58.5 ps) and the heap's compares (-31.7 ps) follow. The profile table's
  read muxes and output ports do not fail.
- The 25,144 repair cells of release 1.3's record are the ``rebuffer``
  (24,400: 10,299 buffers and 14,101 inverters) and ``load`` (744 buffers)
  cells. 19,218 of the ``rebuffer`` cells were in the placed netlist, from
  slew, load and fanout repair in timing-driven placement; the 5,182 added
  later are mostly setup repair after the tree. 189 of them sit on 140 of the
  141 failing paths, 118 ps a path on average. Hold repair added 4,904
  buffers, 113 of them on 73 failing paths (66 are the ``db_valid`` paths).
- Clock skew between launch and capture is -45 to -60 ps on most failing
  register paths (the capture clock is earlier), about the spread of gated
  against free branches in the tree.

Slack per corner
----------------

======  =====  =======  ========  =================
corner  check  WNS, ps  TNS, ps   failing endpoints
======  =====  =======  ========  =================
SS_eol  setup  -67.52   -3,020.6  141
SS_eol  hold   31.21    0.0       0
TT      hold   21.51    0.0       0
FF      hold   11.85    0.0       0
======  =====  =======  ========  =================

Setup slack at SS_eol
---------------------

==========  =========  =========================================================
slack, ps   endpoints
==========  =========  =========================================================
-70 to -60  14         ``##############``
-60 to -50  5          ``#####``
-50 to -40  11         ``###########``
-40 to -30  5          ``#####``
-30 to -20  16         ``################``
-20 to -10  33         ``#################################``
-10 to 0    57         ``#########################################################``
==========  =========  =========================================================

Failing setup paths by class
----------------------------

=============================  =====  =========  ==========  ==========================  ====================================================  =================  =============
group                          paths  worst, ps  mean depth  flavours                    sizes                                                 wire per path, um  mean skew, ps
=============================  =====  =========  ==========  ==========================  ====================================================  =================  =============
context bank forwarded update  6      -67.5      40.8        LVT 48%, SLVT 44%, RVT 8%   x1 84%, x2 16%                                        27.1               -53.4
port budget in                 90     -64.6      11.1        SLVT 55%, RVT 34%, LVT 11%  x2 36%, x4 18%, x6 18%, x1 18%, x3 9%, x5 1%, x10 0%  102.0              -
SRAM read to register          16     -58.5      18.6        LVT 60%, RVT 33%, SLVT 7%   x1 81%, x2 19%, x3 1%                                 105.8              -48.6
heap compare and child select  15     -31.7      23.8        LVT 43%, RVT 31%, SLVT 25%  x1 58%, x2 29%, x4 7%, x3 6%                          127.1              -56.8
no class                       7      -13.9      19.7        LVT 54%, RVT 35%, SLVT 11%  x2 49%, x1 30%, x4 12%, x3 6%, x5 3%, - 1%            220.4              -45.6
vector bank forwarded update   3      -7.2       18.0        RVT 93%, LVT 6%, SLVT 2%    x1 72%, x2 22%, x3 6%                                 73.1               -60.6
lane update                    1      -6.7       25.0        LVT 64%, RVT 24%, SLVT 12%  x1 60%, x2 24%, x3 16%                                183.5              -52.6
clock-gate enable              2      -2.7       19.0        RVT 37%, LVT 34%, SLVT 29%  x1 45%, x2 29%, x3 18%, x4 8%                         202.5              -101.5
APB crossing, core side        1      -0.0       24.0        RVT 46%, SLVT 33%, LVT 21%  x1 46%, x2 42%, x3 8%, x5 4%                          205.2              -54.5
=============================  =====  =========  ==========  ==========================  ====================================================  =================  =============

Failing setup paths by unit
---------------------------

=========  =====  =========  ==========  ==========================  =============================================  =================  =============
group      paths  worst, ps  mean depth  flavours                    sizes                                          wire per path, um  mean skew, ps
=========  =====  =========  ==========  ==========================  =============================================  =================  =============
u_qctx     8      -67.5      36.1        LVT 45%, SLVT 39%, RVT 16%  x1 73%, x2 23%, x4 2%, x3 1%                   86.4               -51.4
u_ingress  66     -64.6      10.9        SLVT 50%, RVT 41%, LVT 9%   x2 43%, x6 22%, x4 21%, x1 9%, x3 3%, x5 2%    66.9               -
u_vstate   26     -58.5      19.0        LVT 54%, RVT 38%, SLVT 9%   x1 69%, x2 25%, x3 3%, x4 2%, x5 1%, - 0%      127.5              -49.8
u_heap     17     -31.7      23.2        LVT 42%, RVT 32%, SLVT 26%  x1 57%, x2 29%, x4 7%, x3 7%                   136.0              -62.1
u_fire     24     -19.0      11.6        SLVT 67%, RVT 17%, LVT 17%  x1 40%, x3 24%, x2 18%, x4 12%, x6 5%, x10 1%  198.5              -
=========  =====  =========  ==========  ==========================  =============================================  =================  =============

Paths in no class:

- -13.9 ps, u_qctx.g_bank[2].u_bank.u_events.spare_valid$_SDFF_PP0_/QN to u_qctx.g_bank[2].u_bank.u_ram.u_macro/addr_in[5]
- -11.6 ps, u_qctx.g_bank[0].u_bank.u_events.vev_valid$_SDFF_PP0_/QN to u_vstate.g_bank[2].u_bank.pick[15]$_DFFE_PP_/D
- -2.5 ps, u_qctx.g_bank[0].u_bank.u_events.vev_valid$_SDFF_PP0_/QN to u_vstate.g_bank[2].u_bank.pick[61]$_DFFE_PP_/D
- -2.3 ps, u_vstate.g_bank[2].u_bank.queue_count[0]$_SDFFE_PP0P_/QN to u_vstate.g_bank[2].u_bank.u_ram.u_macro/addr_in[1]
- -1.6 ps, u_qctx.g_bank[0].u_bank.u_events.vev_valid$_SDFF_PP0_/QN to u_vstate.g_bank[2].u_bank.pick[9]$_DFFE_PP_/D
- -1.4 ps, u_qctx.g_bank[2].u_bank.u_events.spare_valid$_SDFF_PP0_/QN to u_qctx.g_bank[2].u_bank.u_ram.u_macro/addr_in[4]
- -0.2 ps, u_qctx.g_bank[0].u_bank.u_events.vev_valid$_SDFF_PP0_/QN to u_vstate.g_bank[2].u_bank.pick[43]$_DFFE_PP_/D

Worst setup paths
-----------------

- -67.5 ps, context bank forwarded update, u_qctx.g_bank[2].u_bank.s2_data[0]$_DFF_P_/QN to u_qctx.g_bank[2].u_bank.s3_context[31]$_DFF_P_/D, depth 45, skew -53.7 ps: INVx1_SL AND2x2_L FAx1_L BUFx2_L FAx1_L BUFx2_SL FAx1_L BUFx2_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_SL INVx1_SL FAx1_R BUFx2_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_SL INVx1_SL FAx1_L INVx1_L INVx1_L FAx1_R INVx1_L INVx1_L AO221x1_L XOR2x2_L OAI22x1_R OA21x2_L AO21x1_L
- -64.6 ps, port budget in, db_valid to u_ingress.spare_pair[52]$_DFFE_PP_/D, depth 12, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL INVx4_SL BUFx6f_SL AO32x1_R BUFx4_R BUFx4_R
- -63.1 ps, port budget in, db_valid to u_ingress.spare_pair[72]$_DFFE_PP_/D, depth 12, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL INVx4_SL BUFx6f_SL AO32x1_R BUFx4_R BUFx4_R
- -63.1 ps, port budget in, db_valid to u_ingress.spare_pair[61]$_DFFE_PP_/D, depth 12, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL INVx4_SL BUFx6f_SL AO32x1_R BUFx4_R BUFx4_R
- -62.7 ps, port budget in, db_valid to u_ingress.spare_pair[18]$_DFFE_PP_/D, depth 11, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL BUFx3_SL AO32x1_R BUFx4_R BUFx4_R
- -62.4 ps, port budget in, db_valid to u_ingress.spare_pair[25]$_DFFE_PP_/D, depth 11, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL BUFx3_SL AO32x1_R BUFx4_R BUFx4_R
- -62.3 ps, port budget in, db_valid to u_ingress.spare_pair[40]$_DFFE_PP_/D, depth 11, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL BUFx5_SL AO32x1_R BUFx4_R BUFx4_R
- -62.3 ps, port budget in, db_valid to u_ingress.spare_pair[20]$_DFFE_PP_/D, depth 11, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL BUFx3_SL AO32x1_R BUFx4_R BUFx4_R
- -62.1 ps, port budget in, db_valid to u_ingress.spare_pair[60]$_DFFE_PP_/D, depth 11, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL BUFx5_SL AO32x1_R BUFx4_R BUFx4_R
- -61.8 ps, port budget in, db_valid to u_ingress.spare_pair[26]$_DFFE_PP_/D, depth 11, skew - ps: BUFx2_R BUFx4_R BUFx2_L OA21x2_SL AND3x2_SL BUFx6f_SL INVx6_SL BUFx3_SL AO32x1_R BUFx4_R BUFx4_R

Path 1: -67.52 ps, launch 319.1 ps, capture 265.4 ps, setup 32.4 ps

================================================  ===================  ====  =========  ===========  ========  ============
pin                                               master               edge  delay, ps  arrival, ps  wire, um  wire cap, fF
================================================  ===================  ====  =========  ===========  ========  ============
u_qctx.g_bank[2].u_bank.s2_data[0]$_DFF_P_/QN     SDFHx1_ASAP7_75t_L   rise  0.0        399.9        1.9       0.28
_080261_/A                                        INVx1_ASAP7_75t_SL   rise  0.2        400.1        -         -
_080261_/Y                                        INVx1_ASAP7_75t_SL   fall  16.3       416.4        1.4       0.23
_081401_/A                                        AND2x2_ASAP7_75t_L   fall  0.1        416.5        -         -
_081401_/Y                                        AND2x2_ASAP7_75t_L   fall  32.0       448.5        0.4       0.08
_095884_/CI                                       FAx1_ASAP7_75t_L     fall  0.1        448.6        -         -
_095884_/CON                                      FAx1_ASAP7_75t_L     rise  24.4       473.0        0.3       0.03
rebuffer29398/A                                   BUFx2_ASAP7_75t_L    rise  0.0        473.1        -         -
rebuffer29398/Y                                   BUFx2_ASAP7_75t_L    rise  32.0       505.1        0.4       0.06
_104200_/CI                                       FAx1_ASAP7_75t_L     rise  0.1        505.2        -         -
_104200_/CON                                      FAx1_ASAP7_75t_L     fall  19.7       524.8        0.7       0.10
rebuffer30552/A                                   BUFx2_ASAP7_75t_SL   fall  0.0        524.9        -         -
rebuffer30552/Y                                   BUFx2_ASAP7_75t_SL   fall  26.2       551.1        0.2       0.03
_104201_/CI                                       FAx1_ASAP7_75t_L     fall  0.1        551.2        -         -
_104201_/CON                                      FAx1_ASAP7_75t_L     rise  24.5       575.7        0.3       0.05
rebuffer41695/A                                   BUFx2_ASAP7_75t_SL   rise  0.0        575.7        -         -
rebuffer41695/Y                                   BUFx2_ASAP7_75t_SL   rise  25.7       601.5        0.5       0.12
_104205_/CI                                       FAx1_ASAP7_75t_L     rise  0.2        601.6        -         -
_104205_/CON                                      FAx1_ASAP7_75t_L     fall  19.6       621.2        0.2       0.04
rebuffer31688/A                                   INVx1_ASAP7_75t_SL   fall  0.0        621.2        -         -
rebuffer31688/Y                                   INVx1_ASAP7_75t_SL   rise  12.6       633.8        0.5       0.08
rebuffer31689/A                                   INVx1_ASAP7_75t_SL   rise  0.1        633.9        -         -
rebuffer31689/Y                                   INVx1_ASAP7_75t_SL   fall  11.9       645.8        0.2       0.05
_104234_/CI                                       FAx1_ASAP7_75t_L     fall  0.1        645.9        -         -
_104234_/CON                                      FAx1_ASAP7_75t_L     rise  26.4       672.2        0.4       0.05
rebuffer32113/A                                   INVx1_ASAP7_75t_SL   rise  0.0        672.3        -         -
rebuffer32113/Y                                   INVx1_ASAP7_75t_SL   fall  9.7        681.9        0.2       0.02
rebuffer32114/A                                   INVx1_ASAP7_75t_SL   fall  0.0        682.0        -         -
rebuffer32114/Y                                   INVx1_ASAP7_75t_SL   rise  14.6       696.6        0.2       0.04
_104818_/CI                                       FAx1_ASAP7_75t_L     rise  0.1        696.7        -         -
_104818_/CON                                      FAx1_ASAP7_75t_L     fall  21.6       718.3        0.6       0.08
rebuffer32404/A                                   INVx1_ASAP7_75t_SL   fall  0.0        718.3        -         -
rebuffer32404/Y                                   INVx1_ASAP7_75t_SL   rise  12.9       731.2        0.1       0.01
rebuffer32405/A                                   INVx1_ASAP7_75t_SL   rise  0.0        731.2        -         -
rebuffer32405/Y                                   INVx1_ASAP7_75t_SL   fall  12.0       743.2        0.2       0.03
_104819_/CI                                       FAx1_ASAP7_75t_L     fall  0.0        743.2        -         -
_104819_/CON                                      FAx1_ASAP7_75t_L     rise  26.0       769.2        0.1       0.02
rebuffer32812/A                                   INVx1_ASAP7_75t_SL   rise  0.0        769.2        -         -
rebuffer32812/Y                                   INVx1_ASAP7_75t_SL   fall  10.0       779.2        0.5       0.07
rebuffer32811/A                                   INVx1_ASAP7_75t_SL   fall  0.1        779.3        -         -
rebuffer32811/Y                                   INVx1_ASAP7_75t_SL   rise  14.7       794.0        0.2       0.05
_104823_/CI                                       FAx1_ASAP7_75t_L     rise  0.1        794.1        -         -
_104823_/CON                                      FAx1_ASAP7_75t_L     fall  21.3       815.4        0.2       0.05
rebuffer33047/A                                   INVx1_ASAP7_75t_SL   fall  0.0        815.4        -         -
rebuffer33047/Y                                   INVx1_ASAP7_75t_SL   rise  12.3       827.7        0.2       0.03
rebuffer33046/A                                   INVx1_ASAP7_75t_SL   rise  0.0        827.8        -         -
rebuffer33046/Y                                   INVx1_ASAP7_75t_SL   fall  11.7       839.4        0.4       0.06
_104824_/CI                                       FAx1_ASAP7_75t_R     fall  0.0        839.5        -         -
_104824_/CON                                      FAx1_ASAP7_75t_R     rise  31.8       871.3        0.3       0.04
rebuffer33445/A                                   BUFx2_ASAP7_75t_SL   rise  0.0        871.3        -         -
rebuffer33445/Y                                   BUFx2_ASAP7_75t_SL   rise  26.0       897.4        0.3       0.06
_114824_/CI                                       FAx1_ASAP7_75t_L     rise  0.1        897.5        -         -
_114824_/CON                                      FAx1_ASAP7_75t_L     fall  19.4       916.9        0.1       0.02
rebuffer33700/A                                   INVx1_ASAP7_75t_SL   fall  0.0        916.9        -         -
rebuffer33700/Y                                   INVx1_ASAP7_75t_SL   rise  12.5       929.4        0.4       0.07
rebuffer33701/A                                   INVx1_ASAP7_75t_SL   rise  0.1        929.5        -         -
rebuffer33701/Y                                   INVx1_ASAP7_75t_SL   fall  11.9       941.4        0.2       0.04
_123108_/CI                                       FAx1_ASAP7_75t_L     fall  0.1        941.4        -         -
_123108_/CON                                      FAx1_ASAP7_75t_L     rise  26.7       968.2        0.5       0.09
rebuffer34054/A                                   INVx1_ASAP7_75t_SL   rise  0.0        968.2        -         -
rebuffer34054/Y                                   INVx1_ASAP7_75t_SL   fall  10.4       978.6        0.8       0.13
rebuffer34055/A                                   INVx1_ASAP7_75t_SL   fall  0.1        978.7        -         -
rebuffer34055/Y                                   INVx1_ASAP7_75t_SL   rise  15.2       993.8        0.5       0.10
_123109_/CI                                       FAx1_ASAP7_75t_L     rise  0.1        993.9        -         -
_123109_/CON                                      FAx1_ASAP7_75t_L     fall  21.5       1,015.4      0.3       0.04
rebuffer34296/A                                   INVx1_ASAP7_75t_SL   fall  0.0        1,015.5      -         -
rebuffer34296/Y                                   INVx1_ASAP7_75t_SL   rise  12.4       1,027.9      0.3       0.05
rebuffer34295/A                                   INVx1_ASAP7_75t_SL   rise  0.0        1,027.9      -         -
rebuffer34295/Y                                   INVx1_ASAP7_75t_SL   fall  11.9       1,039.8      0.5       0.06
_123110_/CI                                       FAx1_ASAP7_75t_L     fall  0.1        1,039.9      -         -
_123110_/CON                                      FAx1_ASAP7_75t_L     rise  26.2       1,066.1      0.4       0.06
rebuffer34560/A                                   INVx1_ASAP7_75t_L    rise  0.0        1,066.1      -         -
rebuffer34560/Y                                   INVx1_ASAP7_75t_L    fall  13.5       1,079.6      0.2       0.02
rebuffer34561/A                                   INVx1_ASAP7_75t_L    fall  0.0        1,079.6      -         -
rebuffer34561/Y                                   INVx1_ASAP7_75t_L    rise  16.8       1,096.5      0.2       0.03
_129897_/CI                                       FAx1_ASAP7_75t_R     rise  0.1        1,096.6      -         -
_129897_/CON                                      FAx1_ASAP7_75t_R     fall  27.1       1,123.7      0.1       0.02
_129898_/A                                        INVx1_ASAP7_75t_L    fall  0.0        1,123.7      -         -
_129898_/Y                                        INVx1_ASAP7_75t_L    rise  20.3       1,144.0      0.8       0.14
rebuffer34788/A                                   INVx1_ASAP7_75t_L    rise  0.1        1,144.1      -         -
rebuffer34788/Y                                   INVx1_ASAP7_75t_L    fall  10.3       1,154.4      0.3       0.03
_136374_/B2                                       AO221x1_ASAP7_75t_L  fall  0.0        1,154.4      -         -
_136374_/Y                                        AO221x1_ASAP7_75t_L  fall  36.8       1,191.2      0.4       0.04
_136375_/A                                        XOR2x2_ASAP7_75t_L   fall  0.0        1,191.3      -         -
_136375_/Y                                        XOR2x2_ASAP7_75t_L   fall  34.6       1,225.9      0.3       0.05
_136376_/A1                                       OAI22x1_ASAP7_75t_R  fall  0.1        1,226.0      -         -
_136376_/Y                                        OAI22x1_ASAP7_75t_R  rise  22.8       1,248.8      0.5       0.09
_136377_/A1                                       OA21x2_ASAP7_75t_L   rise  0.0        1,248.8      -         -
_136377_/Y                                        OA21x2_ASAP7_75t_L   rise  31.3       1,280.1      0.2       0.03
_136378_/B                                        AO21x1_ASAP7_75t_L   rise  0.0        1,280.2      -         -
_136378_/Y                                        AO21x1_ASAP7_75t_L   rise  17.9       1,298.1      0.3       0.04
u_qctx.g_bank[2].u_bank.s3_context[31]$_DFF_P_/D  SDFHx3_ASAP7_75t_R   rise  0.0        1,298.1      -         -
================================================  ===================  ====  =========  ===========  ========  ============

Inserted cells
--------------

========  =======  =======  =========  ======  ============================================================================================  =========================  ======  ================  ==========================================================================================
prefix    cells    buffers  inverters  other   sizes                                                                                         flavours                   placed  on failing paths  inserted for
========  =======  =======  =========  ======  ============================================================================================  =========================  ======  ================  ==========================================================================================
FILLER    130,483  0        0          130483  - 41%, x10 25%, x2 11%, x6 8%, x1 8%, x4 6%                                                   RVT 78%, LVT 18%, SLVT 4%  0       0                 fillers and decaps, no repair
rebuffer  24,400   10299    14101      0       x1 30%, x2 24%, x3 23%, x4 11%, x5 10%, x6 1%, x8 1%, x10 0%, x12 0%, x11 0%, x13 0%, x16 0%  RVT 83%, LVT 9%, SLVT 8%   19218   189               repair_design in timing-driven placement (slew, load, fanout), later repair_timing (setup)
PHY       5,386    0        0          5386    - 100%                                                                                        LVT 100%                   5386    0                 endcaps, no repair
hold      4,904    4904     0          0       x2 66%, x4 34%                                                                                RVT 100%                   0       113               hold: repair_timing -hold
remap     4,057    0        650        3407    x1 68%, x2 31%, x4 1%, x3 0%, x5 0%, x6 0%                                                    RVT 72%, LVT 19%, SLVT 9%  0       46                setup: repair_timing logic rebuilt
spare     1,656    184      184        1288    x1 78%, x2 11%, x4 11%                                                                        LVT 100%                   1656    0                 spare groups of the floorplan, no repair
TAP       1,648    0        0          1648    - 100%                                                                                        LVT 100%                   1648    0                 well taps, no repair
clkbuf    801      801      0          0       x12 100%, x2 0%                                                                               SLVT 100%                  0       0                 clock tree: clock_tree_synthesis
load      744      744      0          0       x3 38%, x5 32%, x2 15%, x6 9%, x4 3%, x8 2%, x10 1%, x16 0%, x12 0%                           RVT 93%, LVT 3%, SLVT 3%   365     2                 slew: repair_design after placement, the tree and routing
input     125      125      0          0       x2 90%, x4 7%, x3 2%, x5 2%                                                                   RVT 99%, LVT 1%            125     1                 port buffering: buffer_ports
output    70       70       0          0       x2 70%, x3 14%, x4 9%, x5 6%, x6 1%                                                           RVT 94%, LVT 4%, SLVT 1%   70      0                 port buffering: buffer_ports
========  =======  =======  =========  ======  ============================================================================================  =========================  ======  ================  ==========================================================================================

The column placed counts the cells already in the placed netlist, before the clock tree and routing.

Inserted cells on the failing setup paths, with their delay (wire to the input and the cell):

========  =============  ========  ==============  ==============
prefix    paths through  of paths  mean delay, ps  most delay, ps
========  =============  ========  ==============  ==============
rebuffer  140            141       118.3           362.5
hold      73             141       142.6           181.5
input     66             141       26.7            27.8
remap     50             141       63.8            292.1
load      6              141       40.0            40.3
========  =============  ========  ==============  ==============

Repair buffers and inverters (rebuffer, load): 25,144. Hold buffers: 4,904. Port buffers: 195.
Tie cells: 219 (spare 184, repair_tie_fanout 35).
