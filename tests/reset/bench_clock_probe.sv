`timescale 1ns / 100fs

// measured core period of the testbench, run as a second top beside aim_tb
module bench_clock_probe;

  localparam int Cycles = 1000;

  initial begin
    realtime start;
    repeat (4) @(posedge aim_tb.clk);
    start = $realtime;
    repeat (Cycles) @(posedge aim_tb.clk);
    $display("clk period %0.4f ns", ($realtime - start) / Cycles);
  end

endmodule
