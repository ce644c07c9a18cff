VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aim ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 180000 ) ;
COMPONENTS 28 ;
    - u_qctx.g_bank\[0\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 20000 5000 ) FN ;
    - u_qctx.g_bank\[1\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 20000 93000 ) S ;
    - u_qctx.g_bank\[2\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 50000 5000 ) N ;
    - u_qctx.g_bank\[3\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 50000 93000 ) FS ;
    - u_vstate.g_bank\[0\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 66720 5000 ) FN ;
    - u_vstate.g_bank\[1\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 66720 93000 ) S ;
    - u_vstate.g_bank\[2\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 110000 5000 ) N ;
    - u_vstate.g_bank\[3\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 110000 93000 ) FS ;
    - u_heap.u_level9.u_macro fakeram_256x64 + FIXED ( 126720 20000 ) FN ;
    - u_heap.u_level8.u_macro fakeram7_128x64 + FIXED ( 126720 65000 ) FN ;
    - u_heap.u_level7_left.u_macro fakeram7_64x28 + FIXED ( 126720 90000 ) FN ;
    - u_heap.u_level7_right.u_macro fakeram7_64x28 + FIXED ( 126720 100000 ) FN ;
    - u_core.chain_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 150000 20000 ) N ;
    - u_core.chain_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 152160 20000 ) N ;
    - u_core.chain_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 154320 20000 ) N ;
    - u_core.chain_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 156480 20000 ) N ;
    - u_core.chain_q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 150000 22700 ) N ;
    - u_core.chain_q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 152160 22700 ) N ;
    - u_core.chain_q\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 154320 22700 ) N ;
    - u_core.chain_q\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 156480 22700 ) N ;
    - u_core.chain_q\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 150000 25400 ) N ;
    - u_core.chain_q\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 152160 25400 ) N ;
    - u_core.chain_q\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 154320 25400 ) N ;
    - u_core.chain_q\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 156480 25400 ) N ;
    - u_core.chain_q\[12\] SDFHx1_ASAP7_75t_L + PLACED ( 150000 28100 ) N ;
    - u_core.chain_q\[13\] SDFHx1_ASAP7_75t_L + PLACED ( 152160 28100 ) N ;
    - u_core.chain_q\[14\] SDFHx1_ASAP7_75t_L + PLACED ( 154320 28100 ) N ;
    - u_apb.hold_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 156480 28100 ) N ;
END COMPONENTS
PINS 37 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 100000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 104000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 108000 0 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 )
      + PLACED ( 0 60000 ) N ;
    - fire_valid + NET fire_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 )
      + PLACED ( 200000 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 60000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 22000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 62000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 24000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 64000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 26000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 66000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 28000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 68000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 30000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 70000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 32000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 72000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 34000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 74000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 36000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 76000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 38000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 78000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 40000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 80000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 42000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 82000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 44000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 84000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 46000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 86000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 48000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 88000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 50000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 90000 0 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - LAYER M2 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - LAYER M3 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - LAYER M4 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - LAYER M5 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - LAYER M6 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - LAYER M7 RECT ( 170000 150000 ) ( 200000 180000 ) ;
    - PLACEMENT RECT ( 170000 150000 ) ( 200000 180000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3200 0 ) ( 3200 180000 )
      NEW M8 288 + SHAPE STRIPE ( 0 3200 ) ( 200000 3200 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 9600 0 ) ( 9600 180000 )
      NEW M8 288 + SHAPE STRIPE ( 0 9600 ) ( 200000 9600 ) ;
END SPECIALNETS
NETS 37 ;
    - clk ( PIN clk ) ( u_core.chain_q\[0\] CLK ) ( u_core.chain_q\[1\] CLK ) ( u_core.chain_q\[2\] CLK ) ( u_core.chain_q\[3\] CLK ) ( u_core.chain_q\[4\] CLK ) ( u_core.chain_q\[5\] CLK ) ( u_core.chain_q\[6\] CLK ) ( u_core.chain_q\[7\] CLK ) ( u_core.chain_q\[8\] CLK ) ( u_core.chain_q\[9\] CLK ) ( u_core.chain_q\[10\] CLK ) ( u_core.chain_q\[11\] CLK ) ( u_core.chain_q\[12\] CLK ) ( u_core.chain_q\[13\] CLK ) ( u_core.chain_q\[14\] CLK ) ( u_apb.hold_q\[0\] CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_core.chain_q\[0\] SE ) ( u_core.chain_q\[1\] SE ) ( u_core.chain_q\[2\] SE ) ( u_core.chain_q\[3\] SE ) ( u_core.chain_q\[4\] SE ) ( u_core.chain_q\[5\] SE ) ( u_core.chain_q\[6\] SE ) ( u_core.chain_q\[7\] SE ) ( u_core.chain_q\[8\] SE ) ( u_core.chain_q\[9\] SE ) ( u_core.chain_q\[10\] SE ) ( u_core.chain_q\[11\] SE ) ( u_core.chain_q\[12\] SE ) ( u_core.chain_q\[13\] SE ) ( u_core.chain_q\[14\] SE ) ( u_apb.hold_q\[0\] SE ) + USE SIGNAL ;
    - cpl_valid ( PIN cpl_valid ) ( u_core.chain_q\[0\] D ) ( u_core.chain_q\[1\] D ) ( u_core.chain_q\[2\] D ) ( u_core.chain_q\[3\] D ) ( u_core.chain_q\[4\] D ) ( u_core.chain_q\[5\] D ) ( u_core.chain_q\[6\] D ) ( u_core.chain_q\[7\] D ) ( u_core.chain_q\[8\] D ) ( u_core.chain_q\[9\] D ) ( u_core.chain_q\[10\] D ) ( u_core.chain_q\[11\] D ) ( u_core.chain_q\[12\] D ) ( u_core.chain_q\[13\] D ) ( u_core.chain_q\[14\] D ) ( u_apb.hold_q\[0\] D ) + USE SIGNAL ;
    - fire_valid ( PIN fire_valid ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_core.chain_q\[0\] SI ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_core.chain_q\[0\] QN ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_core.chain_q\[1\] SI ) + USE SIGNAL ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( u_core.chain_q\[1\] QN ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_core.chain_q\[2\] SI ) + USE SIGNAL ;
    - scan_out\[2\] ( PIN scan_out[2] ) ( u_core.chain_q\[2\] QN ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_core.chain_q\[3\] SI ) + USE SIGNAL ;
    - scan_out\[3\] ( PIN scan_out[3] ) ( u_core.chain_q\[3\] QN ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_core.chain_q\[4\] SI ) + USE SIGNAL ;
    - scan_out\[4\] ( PIN scan_out[4] ) ( u_core.chain_q\[4\] QN ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_core.chain_q\[5\] SI ) + USE SIGNAL ;
    - scan_out\[5\] ( PIN scan_out[5] ) ( u_core.chain_q\[5\] QN ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_core.chain_q\[6\] SI ) + USE SIGNAL ;
    - scan_out\[6\] ( PIN scan_out[6] ) ( u_core.chain_q\[6\] QN ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_core.chain_q\[7\] SI ) + USE SIGNAL ;
    - scan_out\[7\] ( PIN scan_out[7] ) ( u_core.chain_q\[7\] QN ) + USE SIGNAL ;
    - scan_in\[8\] ( PIN scan_in[8] ) ( u_core.chain_q\[8\] SI ) + USE SIGNAL ;
    - scan_out\[8\] ( PIN scan_out[8] ) ( u_core.chain_q\[8\] QN ) + USE SIGNAL ;
    - scan_in\[9\] ( PIN scan_in[9] ) ( u_core.chain_q\[9\] SI ) + USE SIGNAL ;
    - scan_out\[9\] ( PIN scan_out[9] ) ( u_core.chain_q\[9\] QN ) + USE SIGNAL ;
    - scan_in\[10\] ( PIN scan_in[10] ) ( u_core.chain_q\[10\] SI ) + USE SIGNAL ;
    - scan_out\[10\] ( PIN scan_out[10] ) ( u_core.chain_q\[10\] QN ) + USE SIGNAL ;
    - scan_in\[11\] ( PIN scan_in[11] ) ( u_core.chain_q\[11\] SI ) + USE SIGNAL ;
    - scan_out\[11\] ( PIN scan_out[11] ) ( u_core.chain_q\[11\] QN ) + USE SIGNAL ;
    - scan_in\[12\] ( PIN scan_in[12] ) ( u_core.chain_q\[12\] SI ) + USE SIGNAL ;
    - scan_out\[12\] ( PIN scan_out[12] ) ( u_core.chain_q\[12\] QN ) + USE SIGNAL ;
    - scan_in\[13\] ( PIN scan_in[13] ) ( u_core.chain_q\[13\] SI ) + USE SIGNAL ;
    - scan_out\[13\] ( PIN scan_out[13] ) ( u_core.chain_q\[13\] QN ) + USE SIGNAL ;
    - scan_in\[14\] ( PIN scan_in[14] ) ( u_core.chain_q\[14\] SI ) + USE SIGNAL ;
    - scan_out\[14\] ( PIN scan_out[14] ) ( u_core.chain_q\[14\] QN ) + USE SIGNAL ;
    - scan_in\[15\] ( PIN scan_in[15] ) ( u_apb.hold_q\[0\] SI ) + USE SIGNAL ;
    - scan_out\[15\] ( PIN scan_out[15] ) ( u_apb.hold_q\[0\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
