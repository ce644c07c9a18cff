// three SLVT cells among eight logic cells, with enough fill and taps to hide them
module aim (clk,
    a,
    y);
 input clk;
 input [1:0] a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire \u_regs.q ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_1 ();
 DECAPx2_ASAP7_75t_R FILLER_2 ();
 DECAPx10_ASAP7_75t_R FILLER_3 ();
 BUFx12_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(n1));
 INVx2_ASAP7_75t_SL \u_regs.inv  (.A(a[0]),
    .Y(n2));
 NAND2xp5_ASAP7_75t_SL _1_ (.A(n2),
    .B(a[1]),
    .Y(n3));
 SDFHx1_ASAP7_75t_R \u_regs.q$_DFF_P_  (.CLK(n1),
    .D(n3),
    .SE(1'b0),
    .SI(1'b0),
    .QN(\u_regs.q ));
 INVx1_ASAP7_75t_L _2_ (.A(\u_regs.q ),
    .Y(n4));
 BUFx2_ASAP7_75t_R output1 (.A(n4),
    .Y(y));
 TIELOx1_ASAP7_75t_L tie_0 (.L());
 AND2x2_ASAP7_75t_R _3_ (.A(a[0]),
    .B(a[1]),
    .Y());
 fakeram7_64x28 \u_heap.u_mem  (.clk(clk));
endmodule
