module heap_sram_monitor (
  input logic clk,
  input logic ce_in
);
  string path;
  bit heap;

  initial begin
    path = $sformatf("%m");
    heap = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "heap")
        heap = 1;
  end

  // the macro clock is gated by the chip enable, so every edge with ce_in high is an access
  always @(posedge clk)
    if (heap && ce_in)
      $display("HEAP_SRAM %0d %s", longint'($realtime * 1000.0), path);
endmodule

bind fakeram7_64x28 heap_sram_monitor u_heap_sram_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 heap_sram_monitor u_heap_sram_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 heap_sram_monitor u_heap_sram_monitor (.clk(clk), .ce_in(ce_in));
