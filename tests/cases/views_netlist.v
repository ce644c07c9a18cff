module aim (clk,
    pclk,
    y,
    a);
 input clk;
 input pclk;
 output y;
 input [1:0] a;

 wire n1;

 AND2x2_ASAP7_75t_R _1_ (.A(a[0]),
    .B(a[1]),
    .Y(n1));
 BUFx2_ASAP7_75t_R output1 (.A(n1),
    .Y(y));
endmodule
