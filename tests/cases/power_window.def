VERSION 5.8 ;
DESIGN aim ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_qctx.r_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_heap.s_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_1 BUFx12_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_qctx.u_ram.u_macro fakeram_256x128 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_1 A ) + USE SIGNAL ;
    - n1 ( clkbuf_1 Y ) ( u_qctx.r_reg CLK ) ( u_heap.s_reg CLK ) ( u_qctx.u_ram.u_macro clk ) + USE CLOCK ;
    - a ( PIN a ) ( u_qctx.u_ram.u_macro ce_in ) + USE SIGNAL ;
    - n2 ( u_qctx.u_ram.u_macro rd_out[0] ) ( _1_ A ) + USE SIGNAL ;
    - n3 ( _1_ Y ) ( u_qctx.r_reg D ) + USE SIGNAL ;
    - n4 ( u_qctx.r_reg QN ) ( u_heap.s_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
