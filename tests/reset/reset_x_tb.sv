`timescale 1ns / 100fs

module reset_x_tb;

  localparam int InitCycles = 256;
  // each reset is held low for its minimum length, in cycles of its own clock
  localparam int ResetCycles = 4;
  localparam int ApbResetCycles = 4;
  localparam int TrafficCycles = 4000;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegWindow = 12'h008;
  localparam logic [11:0] RegStatus = 12'h00C;
  localparam logic [11:0] RegDropped = 12'h010;
  localparam logic [11:0] RegOverruns = 12'h014;
  localparam logic [11:0] RegOwed = 12'h018;
  localparam logic [11:0] RegTarget = 12'h020;
  localparam logic [11:0] RegCommand = 12'h024;
  localparam logic [11:0] RegData0 = 12'h028;
  localparam logic [11:0] RegData1 = 12'h02C;
  localparam logic [11:0] RegData2 = 12'h030;
  localparam logic [11:0] RegData3 = 12'h034;
  localparam logic [11:0] RegProfile = 12'h100;
  localparam logic [11:0] RegUnmapped = 12'hFF0;

  // values after reset and initialization, as the interface specifies
  localparam logic [31:0] IdValue = 32'h41494D01;
  localparam logic [31:0] WindowReset = 32'd256;
  localparam logic [31:0] StatusIdle = 32'd1;
  localparam logic [31:0] ProfileReset = (32'd32 << 16) | 32'd1;

  // the internal reset reaches the registered outputs by this clk or pclk edge of a reset
  localparam int ResetEdges = 4;
  // vectors of the enabled queues, and vector 0 for error completions
  localparam int LastVector = 4;
  // contexts (target 0) and rows (target 1) read back after initialization, one per bank
  localparam int ZeroRows [8][2] = '{'{0, 0}, '{0, 1029}, '{0, 1026}, '{0, 2047},
                                     '{1, 256}, '{1, 1}, '{1, 514}, '{1, 1023}};

  // clocks
  // The precision is 100 fs so that half of a period such as 0.997 ns is not rounded.
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // measured core period, which the period runs compare with the one they asked for
  initial begin
    realtime start;
    repeat (4) @(posedge clk);
    start = $realtime;
    repeat (1000) @(posedge clk);
    $display("clk period %0.4f ns", ($realtime - start) / 1000.0);
  end

  initial begin
    #0.37;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        cpl_valid = 1'b0;
  logic [63:0] cpl_data = '0;
  logic        db_valid = 1'b0;
  logic [31:0] db_data = '0;
  logic        fire_ready = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [15:0] scan_in = '0;

  logic        cpl_ready, db_ready, fire_valid, pready, pslverr;
  logic [31:0] fire_data, prdata;
  logic [15:0] scan_out;

  aim dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data),
    .db_valid  (db_valid),
    .db_ready  (db_ready),
    .db_data   (db_data),
    .fire_valid(fire_valid),
    .fire_ready(fire_ready),
    .fire_data (fire_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .pready    (pready),
    .prdata    (prdata),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // unknown outputs, counted from the end of initialization
  bit     checking = 1'b0;
  bit     traffic_on = 1'b0;
  longint checked_cycles = 0;
  longint checked_pclk_cycles = 0;
  int     unknowns = 0;
  int     completions = 0;
  int     doorbells = 0;
  int     fires = 0;
  int     transfers = 0;
  int     read_data_checks = 0;
  int     wrong_values = 0;
  int     value_checks = 0;
  logic   last_error;

  longint first_unknown [string];

  function automatic void unknown(input string name, input logic [31:0] value, input string clock);
    if (!first_unknown.exists(name)) begin
      $display("%0t: %s is %0b after reset (%s edge)", $realtime, name, value, clock);
      first_unknown[name] = checked_cycles;
    end
    unknowns++;
  endfunction

  function automatic void wrong(input string message);
    if (wrong_values < 20) begin
      $display("%0t: %s", $realtime, message);
    end
    wrong_values++;
  endfunction

  function automatic void expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    value_checks++;
    if (value !== expected) wrong($sformatf("%s is 0x%0h, not 0x%0h", name, value, expected));
  endfunction

  // reset values of the control outputs, from the edge at which the reset has reached them
  // While the core is in reset and for the 256 cycles of initialization both ports are
  // closed and nothing fires; after it both ports are open, and nothing fires before the
  // first event. While the APB side is in reset pready is low.
  int clk_edges = 0;
  int released_edges = 0;
  int pclk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n === 1'b1) released_edges++;
    if (clk_edges >= ResetEdges && released_edges <= InitCycles) begin
      expect_value("cpl_ready in reset or initialization", 32'(cpl_ready), 32'd0);
      expect_value("db_ready in reset or initialization", 32'(db_ready), 32'd0);
    end
    if (clk_edges >= ResetEdges && !traffic_on) begin
      expect_value("fire_valid before any event", 32'(fire_valid), 32'd0);
    end
    if (released_edges == InitCycles + 16) begin
      expect_value("cpl_ready after initialization", 32'(cpl_ready), 32'd1);
      expect_value("db_ready after initialization", 32'(db_ready), 32'd1);
    end
    if (fire_valid === 1'b1 && fire_ready) begin
      value_checks++;
      if (fire_data[31:28] !== 4'd0 || !(fire_data[9:0] <= 10'(LastVector)))
        wrong($sformatf("fire_data 0x%0h names a vector that no queue uses", fire_data));
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges >= ResetEdges && presetn !== 1'b1) begin
      expect_value("pready in reset", 32'(pready), 32'd0);
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(cpl_ready)) unknown("cpl_ready", 32'(cpl_ready), "clk");
      if ($isunknown(db_ready)) unknown("db_ready", 32'(db_ready), "clk");
      if ($isunknown(fire_valid)) unknown("fire_valid", 32'(fire_valid), "clk");
      if ($isunknown(scan_out)) unknown("scan_out", 32'(scan_out), "clk");
      if (fire_valid === 1'b1 && $isunknown(fire_data)) unknown("fire_data", fire_data, "clk");
    end
    if (cpl_valid && cpl_ready === 1'b1) completions++;
    if (db_valid && db_ready === 1'b1) doorbells++;
    if (fire_valid === 1'b1 && fire_ready) fires++;
  end

  always @(posedge pclk) begin
    if (checking) begin
      checked_pclk_cycles++;
      if ($isunknown(pready)) unknown("pready", 32'(pready), "pclk");
      if ($isunknown(pslverr)) unknown("pslverr", 32'(pslverr), "pclk");
      if (psel && penable && !pwrite && pready === 1'b1) begin
        read_data_checks++;
        if ($isunknown(prdata)) unknown("prdata", prdata, "pclk");
      end
    end
  end

  // APB master
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    pstrb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      if (++waits > 2000) $fatal(1, "APB transfer to 0x%03x never ended", address);
    end while (pready !== 1'b1);
    rdata = prdata;
    last_error = pslverr;
    transfers++;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit error);
    logic [31:0] data;
    apb_read(address, data);
    expect_value($sformatf("register 0x%03x", address), data, expected);
    expect_value($sformatf("pslverr of register 0x%03x", address), 32'(last_error), 32'(error));
  endtask

  task automatic wait_command();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(RegCommand, status);
      if (++polls > 200) $fatal(1, "indirect command stays busy");
    end while (status[31] !== 1'b0);
    expect_value("indirect command status", status, 32'd0);
  endtask

  // a queue context (target 0) or vector row (target 1) read through the indirect registers
  task automatic expect_zero_row(input bit target, input int index);
    apb_write(RegTarget, (32'(index & 12'h7FF) << 16) | 32'(target));
    apb_write(RegCommand, 32'd0);
    wait_command();
    expect_read(RegData0, 32'd0, 1'b0);
    expect_read(RegData1, 32'd0, 1'b0);
    expect_read(RegData2, 32'd0, 1'b0);
    expect_read(RegData3, 32'd0, 1'b0);
  endtask

  task automatic enable_queue(input int queue, input int vector);
    apb_write(RegData0, (32'(vector) << 3) | 32'd1);
    apb_write(RegTarget, 32'(queue & 12'h7FF) << 16);
    apb_write(RegCommand, 32'd1);
    wait_command();
  endtask

  // traffic on the core ports
  // An always block rather than an initial block that waits for the edge: under Verilator
  // the latter's writes reached some of the design's flops at the same edge and others not.
  int traffic_cycles = 0;

  always @(posedge clk) begin
    if (traffic_on && traffic_cycles < TrafficCycles) begin
      traffic_cycles++;
      if (!cpl_valid || cpl_ready === 1'b1) begin
        cpl_valid <= $urandom_range(3) == 0;
        cpl_data <= {14'd0, 1'b0, 1'($urandom_range(7) == 0), 32'($urandom_range(4000)), 5'd0,
                     11'($urandom_range(15))};
      end
      if (!db_valid || db_ready === 1'b1) begin
        db_valid <= $urandom_range(7) == 0;
        db_data <= {16'($urandom_range(3)), 3'd0, 2'd0, 11'($urandom_range(15))};
      end
      fire_ready <= $urandom_range(3) != 0;
    end else if (traffic_on) begin
      cpl_valid <= 1'b0;
      db_valid <= 1'b0;
      fire_ready <= 1'b1;
    end
  end

  initial begin
    repeat (ApbResetCycles) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
  end

  initial begin
    logic [31:0] data;

    $timeformat(-9, 3, " ns", 0);
    repeat (ResetCycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (InitCycles + 16) @(posedge clk);
    checking = 1'b1;

    // registers, profile entries, contexts and rows hold their reset values
    expect_read(RegId, IdValue, 1'b0);
    expect_read(RegCtrl, 32'd0, 1'b0);
    expect_read(RegWindow, WindowReset, 1'b0);
    expect_read(RegStatus, StatusIdle, 1'b0);
    expect_read(RegDropped, 32'd0, 1'b0);
    expect_read(RegOverruns, 32'd0, 1'b0);
    expect_read(RegOwed, 32'd0, 1'b0);
    expect_read(RegTarget, 32'd0, 1'b0);
    expect_read(RegCommand, 32'd0, 1'b0);
    expect_read(RegData0, 32'd0, 1'b0);
    expect_read(RegData1, 32'd0, 1'b0);
    expect_read(RegData2, 32'd0, 1'b0);
    expect_read(RegData3, 32'd0, 1'b0);
    expect_read(RegUnmapped, 32'd0, 1'b1);
    for (int entry = 0; entry < 64; entry++) expect_read(RegProfile + 12'(4 * entry), ProfileReset, 1'b0);
    foreach (ZeroRows[i]) expect_zero_row(1'(ZeroRows[i][0]), ZeroRows[i][1]);

    apb_write(RegWindow, 32'd64);
    for (int band = 0; band < 8; band++) apb_write(RegProfile + 12'(4 * band), (32'd4 << 16) | 32'd2);
    for (int queue = 0; queue < 16; queue++) enable_queue(queue, 1 + queue % 4);
    apb_write(RegCtrl, 32'd1);
    traffic_on = 1'b1;
    repeat (40) apb_read(RegStatus, data);
    repeat (TrafficCycles + 2000) @(posedge clk);

    $display("checked %0d clk and %0d pclk cycles: %0d completions, %0d doorbells, %0d fires,",
             checked_cycles, checked_pclk_cycles, completions, doorbells, fires);
    $display("%0d APB transfers, %0d read data checks, %0d unknown outputs, %0d of %0d values wrong",
             transfers, read_data_checks, unknowns, wrong_values, value_checks);
    if (unknowns != 0) $error("%0d unknown control or data outputs after reset", unknowns);
    if (wrong_values != 0) $error("%0d outputs or registers without their reset values", wrong_values);
    if (completions == 0 || doorbells == 0 || transfers < 50 || read_data_checks == 0)
      $error("too little traffic to judge the outputs");
    if (unknowns == 0 && wrong_values == 0 && completions != 0 && doorbells != 0 && transfers >= 50
        && read_data_checks != 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
