module aim_sram_128x64 (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               ce,
  input  logic               we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  // clock runs on access and during reset
  aim_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce || rst),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
