`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam real HalfPeriod = 5.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        cpl_ready, db_ready, fire_valid, pready, pslverr;
  logic [31:0] fire_data, prdata;

  aim dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .cpl_valid (1'b0),
    .cpl_data  (64'd0),
    .cpl_ready (cpl_ready),
    .db_valid  (1'b0),
    .db_data   (32'd0),
    .db_ready  (db_ready),
    .fire_valid(fire_valid),
    .fire_data (fire_data),
    .fire_ready(1'b0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .pstrb     (4'd0),
    .pprot     (3'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks at 100 MHz with common edges
  always #(HalfPeriod) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  string       map_file;
  string       clock_name [Chains];
  int          length [Chains];
  int          parity [Chains];
  bit          stimulus [Chains][$];
  int          compared [Chains];
  int          mismatches [Chains];
  int          unknown [Chains];
  int          extra = 16;
  int          longest = 0;
  int          cycles;
  int          failures = 0;

  task automatic read_map();
    int file, chain, count, bits, inverted, status;
    string clock;
    bit    seen [Chains];

    if (!$value$plusargs("map=%s", map_file)) $fatal(1, "no +map= file");
    file = $fopen(map_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", map_file);
    count = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%d %s %d %d\n", chain, clock, bits, inverted);
      if (status != 4) begin
        if (status <= 0 && $feof(file)) break;
        $fatal(1, "unreadable line %0d in %s", count + 1, map_file);
      end
      if (chain < 0 || chain >= Chains || seen[chain]) $fatal(1, "bad chain number %0d", chain);
      if (bits < 1) $fatal(1, "chain %0d has length %0d", chain, bits);
      seen[chain] = 1'b1;
      clock_name[chain] = clock;
      length[chain] = bits;
      parity[chain] = inverted;
      if (bits > longest) longest = bits;
      count++;
    end
    $fclose(file);
    if (count != Chains) $fatal(1, "%s lists %0d chains, the block has %0d", map_file, count, Chains);
  endtask

  // first half of every load alternates, the rest of the stream is random
  task automatic make_stimulus();
    for (int chain = 0; chain < Chains; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < length[chain] / 2) stimulus[chain].push_back(bit'((cycle + chain) % 2));
        else stimulus[chain].push_back(bit'($urandom_range(1)));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("extra=%d", extra));
    read_map();
    cycles = 2 * longest + extra;
    make_stimulus();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) scan_in[chain] = stimulus[chain][cycle];
      @(posedge clk);
      @(negedge clk);

      // the bit shifted in at cycle c leaves the last flop after the edge of cycle c+length-1
      for (int chain = 0; chain < Chains; chain++) begin
        int   shifted;
        logic expected, seen;
        shifted = cycle - length[chain] + 1;
        if (shifted < 0) continue;
        expected = stimulus[chain][shifted] ^ parity[chain][0];
        seen = scan_out[chain];
        compared[chain]++;
        if ($isunknown(seen)) unknown[chain]++;
        if (seen !== expected) begin
          if (mismatches[chain] < 5)
            $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                     chain, cycle, seen, expected, shifted);
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d %s length %5d parity %0d compared %5d mismatches %0d unknown %0d",
               chain, clock_name[chain], length[chain], parity[chain], compared[chain],
               mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain] + extra) failures++;
    end
    if (failures != 0) begin
      $error("%0d of %0d chains failed", failures, Chains);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
