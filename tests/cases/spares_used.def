VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 14 ;
    - spare_00_00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - spare_00_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 1242 1080 ) N ;
    - spare_00_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 1404 1080 ) N ;
    - spare_00_00_dff_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 1566 1080 ) N ;
    - spare_00_00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 2646 1080 ) N ;
    - spare_01_00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 40014 1350 ) FS ;
    - spare_01_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 40176 1350 ) FS ;
    - spare_01_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 40338 1350 ) FS ;
    - spare_01_00_dff_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 40500 1350 ) FS ;
    - spare_01_00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 41580 1350 ) FS ;
    - u_core.n_reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 15012 8100 ) N ;
    - _001_ NAND2x1_ASAP7_75t_L + PLACED ( 30024 12150 ) FS ;
    - _002_ INVx1_ASAP7_75t_L + PLACED ( 45036 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 59000 29000 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_00_00_lo ( spare_00_00_tielo_0 L ) ( spare_00_00_inv_0 A ) ( spare_00_00_inv_1 A ) ( spare_00_00_dff_0 CLK )
      ( spare_00_00_dff_0 D ) + USE SIGNAL ;
    - spare_01_00_lo ( spare_01_00_tielo_0 L ) ( spare_01_00_inv_1 A ) + USE SIGNAL ;
    - n1 ( u_core.n_reg\[0\] QN ) ( _001_ A ) ( _001_ B ) + USE SIGNAL ;
    - n2 ( _001_ Y ) ( spare_01_00_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 30100 12200 ) ( 40300 * ) ;
    - u_core.eco\[0\] ( spare_01_00_inv_0 Y ) ( _002_ A ) ( spare_01_00_dff_0 D ) + USE SIGNAL ;
    - clk ( u_core.n_reg\[0\] CLK ) ( spare_01_00_dff_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
