`timescale 1ns/1ps

// Trace of a testbench run, run as a second top beside aim_tb: every window close of the
// unit, the core reset's release and the unit's ready, and every register write that bears
// on a close or a row (WINDOW, CTRL, the profile table, IND_TARGET, IND_CMD), each with the
// bench's own cycle count. It checks nothing; make bench-trace writes it out.
module window_close_probe;

  logic [31:0] target = '0;

  logic rst_seen = 1'b0;
  logic ready_seen = 1'b0;

  always @(posedge aim_tb.clk) begin
    if (aim_tb.dut.window_close)
      $display("probe: window close at cycle %0d", aim_tb.cycle);
    if (aim_tb.rst_n && !rst_seen)
      $display("probe: rst_n high at cycle %0d", aim_tb.cycle);
    if (aim_tb.rst_n && aim_tb.cpl_ready && !ready_seen)
      $display("probe: cpl_ready high at cycle %0d", aim_tb.cycle);
    rst_seen <= aim_tb.rst_n;
    ready_seen <= aim_tb.rst_n && (ready_seen || aim_tb.cpl_ready);
  end

  // a write takes effect in the core before its transfer ends; the cycle is the transfer's end
  always @(posedge aim_tb.pclk)
    if (aim_tb.psel && aim_tb.penable && aim_tb.pready && aim_tb.pwrite && aim_tb.pslverr)
      $display("probe: write to 0x%03x ended with pslverr at cycle %0d", {aim_tb.paddr[11:2], 2'b00}, aim_tb.cycle);
    else if (aim_tb.psel && aim_tb.penable && aim_tb.pready && aim_tb.pwrite && aim_tb.paddr[11:8] == 4'h1)
      $display("probe: PROFILE %0d written at cycle %0d", aim_tb.paddr[7:2], aim_tb.cycle);
    else if (aim_tb.psel && aim_tb.penable && aim_tb.pready && aim_tb.pwrite)
      case ({aim_tb.paddr[11:2], 2'b00})
        12'h004: $display("probe: CTRL written 0x%08x at cycle %0d", aim_tb.pwdata, aim_tb.cycle);
        12'h008: $display("probe: WINDOW written 0x%08x at cycle %0d", aim_tb.pwdata, aim_tb.cycle);
        12'h020: target = aim_tb.pwdata;
        12'h024: $display("probe: command %0d on %s %0d at cycle %0d", aim_tb.pwdata[1:0],
                          target[0] ? "vector row" : "context", target[26:16], aim_tb.cycle);
        default: ;
      endcase

endmodule
