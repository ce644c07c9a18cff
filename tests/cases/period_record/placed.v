module aim (clk);
  input clk;
  BUFx2_ASAP7_75t_SL rebuffer1 (.A(n1),
    .Y(n2));
  BUFx4f_ASAP7_75t_R wire3 (.A(n6),
    .Y(n7));
endmodule
