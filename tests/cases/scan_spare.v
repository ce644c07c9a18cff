// A one-chain netlist with a spare scan flop, for the scan chain tracer's cases.
module aim (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0;
  wire spare_lo;
  SDFHx1_ASAP7_75t_L \u_core.flop  (.CLK(clk), .D(q0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_L out_buf (.A(q0), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_L spare_00_00_tielo_0 (.L(spare_lo));
  SDFHx1_ASAP7_75t_L spare_00_00_sdff_0 (.CLK(spare_lo), .D(spare_lo), .SE(spare_lo), .SI(spare_lo), .QN());
endmodule
