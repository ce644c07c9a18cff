VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aim ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - u_qctx.g_bank\[0\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 2000 2000 ) N ;
    - u_qctx.g_bank\[1\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 2000 10000 ) N ;
    - u_qctx.g_bank\[2\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 2000 18000 ) N ;
    - u_qctx.g_bank\[3\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 2000 26000 ) N ;
    - u_vstate.g_bank\[0\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 2000 34000 ) N ;
    - u_vstate.g_bank\[1\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 2000 42000 ) N ;
    - u_vstate.g_bank\[2\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 20000 2000 ) N ;
    - u_vstate.g_bank\[3\].u_bank.u_ram.u_macro fakeram7_64x28 + FIXED ( 20000 10000 ) N ;
    - u_heap.u_level7_left.u_macro fakeram7_64x28 + FIXED ( 20000 18000 ) N ;
    - u_heap.u_level7_right.u_macro fakeram7_64x28 + FIXED ( 20000 26000 ) N ;
    - u_heap.u_level8.u_macro fakeram7_64x28 + FIXED ( 20000 34000 ) N ;
    - u_heap.u_level9.u_macro fakeram7_64x28 + FIXED ( 20000 42000 ) N ;
    - u_ingress.head DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 41500 2160 ) N ;
    - u_qctx.count DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 2700 ) N ;
    - _000002_ INVx1_ASAP7_75t_R + PLACED ( 41500 2700 ) N ;
    - u_vstate.g_lane\[0\].u_lane.event_avg DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 3240 ) N ;
    - _000003_ INVx1_ASAP7_75t_R + PLACED ( 41500 3240 ) N ;
    - u_vstate.u_profile.entry DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 3780 ) N ;
    - _000004_ INVx1_ASAP7_75t_R + PLACED ( 41500 3780 ) N ;
    - u_vstate.pending DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 4320 ) N ;
    - _000005_ INVx1_ASAP7_75t_R + PLACED ( 41500 4320 ) N ;
    - u_heap.top DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 4860 ) N ;
    - _000006_ INVx1_ASAP7_75t_R + PLACED ( 41500 4860 ) N ;
    - u_fire.grant DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 5400 ) N ;
    - _000007_ INVx1_ASAP7_75t_R + PLACED ( 41500 5400 ) N ;
    - u_apb.hold_addr DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 5940 ) N ;
    - _000008_ INVx1_ASAP7_75t_R + PLACED ( 41500 5940 ) N ;
    - u_regs.control DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 6480 ) N ;
    - _000009_ INVx1_ASAP7_75t_R + PLACED ( 41500 6480 ) N ;
    - u_timer.tick DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 7020 ) N ;
    - _000010_ INVx1_ASAP7_75t_R + PLACED ( 41500 7020 ) N ;
    - u_rst_sync.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 7560 ) N ;
    - _000011_ INVx1_ASAP7_75t_R + PLACED ( 41500 7560 ) N ;
    - remap1 INVx1_ASAP7_75t_R + PLACED ( 42500 2160 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 42500 2700 ) N ;
    - hold1 BUFx2_ASAP7_75t_R
      + PLACED ( 42500 3240 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_SL + PLACED ( 44000 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 30000 59980 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 30000 ) N ;
    - db_data[3] + NET db_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 20000 ) N ;
    - fire_valid + NET fire_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59958 10000 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 50000 50000 ) ( 60000 60000 ) ;
    - PLACEMENT RECT ( 50000 50000 ) ( 60000 60000 ) ;
END BLOCKAGES
NETS 16 ;
    - _n0_ ( _000001_ Y ) ( u_ingress.head D ) + USE SIGNAL
      + ROUTED M2 ( 40000 2160 ) ( 41500 * )
      NEW M1 ( 40000 2160 ) VIA12 ;
    - _n1_ ( _000002_ Y ) ( u_qctx.count D ) + USE SIGNAL
      + ROUTED M2 ( 40000 2700 ) ( 41500 * )
      NEW M1 ( 40000 2700 ) VIA12 ;
    - _n2_ ( _000003_ Y ) ( u_vstate.g_lane\[0\].u_lane.event_avg D ) + USE SIGNAL
      + ROUTED M2 ( 40000 3240 ) ( 41500 * )
      NEW M1 ( 40000 3240 ) VIA12 ;
    - _n3_ ( _000004_ Y ) ( u_vstate.u_profile.entry D ) + USE SIGNAL
      + ROUTED M2 ( 40000 3780 ) ( 41500 * )
      NEW M1 ( 40000 3780 ) VIA12 ;
    - _n4_ ( _000005_ Y ) ( u_vstate.pending D ) + USE SIGNAL
      + ROUTED M2 ( 40000 4320 ) ( 41500 * )
      NEW M1 ( 40000 4320 ) VIA12 ;
    - _n5_ ( _000006_ Y ) ( u_heap.top D ) + USE SIGNAL
      + ROUTED M2 ( 40000 4860 ) ( 41500 * )
      NEW M1 ( 40000 4860 ) VIA12 ;
    - _n6_ ( _000007_ Y ) ( u_fire.grant D ) + USE SIGNAL
      + ROUTED M2 ( 40000 5400 ) ( 41500 * )
      NEW M1 ( 40000 5400 ) VIA12 ;
    - _n7_ ( _000008_ Y ) ( u_apb.hold_addr D ) + USE SIGNAL
      + ROUTED M2 ( 40000 5940 ) ( 41500 * )
      NEW M1 ( 40000 5940 ) VIA12 ;
    - _n8_ ( _000009_ Y ) ( u_regs.control D ) + USE SIGNAL
      + ROUTED M2 ( 40000 6480 ) ( 41500 * )
      NEW M1 ( 40000 6480 ) VIA12 ;
    - _n9_ ( _000010_ Y ) ( u_timer.tick D ) + USE SIGNAL
      + ROUTED M2 ( 40000 7020 ) ( 41500 * )
      NEW M1 ( 40000 7020 ) VIA12 ;
    - _n10_ ( _000011_ Y ) ( u_rst_sync.stage1 D ) + USE SIGNAL
      + ROUTED M2 ( 40000 7560 ) ( 41500 * )
      NEW M1 ( 40000 7560 ) VIA12 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clknet ( clkbuf_0_clk Y ) ( u_heap.top CLK )
      ( u_fire.grant CLK ) ( rebuffer1 A ) ;
    - grant ( u_fire.grant QN ) ( remap1 A ) ;
    - fire_valid ( remap1 Y ) ( PIN fire_valid ) + USE SIGNAL ;
    - buffered ( rebuffer1 Y ) ( hold1 A ) ;
END NETS
END DESIGN
