`timescale 1ns / 1ps

module reset_x_tb;

  localparam int InitCycles = 256;
  localparam int ResetCycles = 16;
  localparam int TrafficCycles = 4000;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegWindow = 12'h008;
  localparam logic [11:0] RegStatus = 12'h00C;
  localparam logic [11:0] RegTarget = 12'h020;
  localparam logic [11:0] RegCommand = 12'h024;
  localparam logic [11:0] RegData0 = 12'h028;
  localparam logic [11:0] RegProfile = 12'h100;
  localparam logic [11:0] RegUnmapped = 12'hFF0;

  // clocks
  real  period_ns = 1.1428;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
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

  longint first_unknown [string];

  function automatic void unknown(input string name, input logic [31:0] value, input string clock);
    if (!first_unknown.exists(name)) begin
      $display("%0t: %s is %0b after reset (%s edge)", $realtime, name, value, clock);
      first_unknown[name] = checked_cycles;
    end
    unknowns++;
  endfunction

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

  task automatic enable_queue(input int queue, input int vector);
    logic [31:0] status;
    int polls = 0;
    apb_write(RegData0, (32'(vector) << 3) | 32'd1);
    apb_write(RegTarget, 32'(queue & 12'h7FF) << 16);
    apb_write(RegCommand, 32'd1);
    do begin
      apb_read(RegCommand, status);
      if (++polls > 200) $fatal(1, "indirect command stays busy");
    end while (status[31] !== 1'b0);
  endtask

  // traffic on the core ports
  initial begin
    wait (traffic_on);
    repeat (TrafficCycles) begin
      @(posedge clk);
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
    end
    cpl_valid <= 1'b0;
    db_valid <= 1'b0;
    fire_ready <= 1'b1;
  end

  initial begin
    logic [31:0] data;

    $timeformat(-9, 3, " ns", 0);
    repeat (ResetCycles) @(posedge clk);
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (InitCycles + 16) @(posedge clk);
    checking = 1'b1;

    apb_read(RegId, data);
    apb_read(RegStatus, data);
    apb_read(RegUnmapped, data);
    apb_write(RegWindow, 32'd64);
    for (int band = 0; band < 8; band++) apb_write(RegProfile + 12'(4 * band), (32'd4 << 16) | 32'd2);
    for (int queue = 0; queue < 16; queue++) enable_queue(queue, 1 + queue % 4);
    apb_write(RegCtrl, 32'd1);
    traffic_on = 1'b1;
    repeat (40) apb_read(RegStatus, data);
    repeat (TrafficCycles + 2000) @(posedge clk);

    $display("checked %0d clk and %0d pclk cycles: %0d completions, %0d doorbells, %0d fires,",
             checked_cycles, checked_pclk_cycles, completions, doorbells, fires);
    $display("%0d APB transfers, %0d read data checks, %0d unknown outputs",
             transfers, read_data_checks, unknowns);
    if (unknowns != 0) $error("%0d unknown control or data outputs after reset", unknowns);
    if (completions == 0 || doorbells == 0 || transfers < 50 || read_data_checks == 0)
      $error("too little traffic to judge the outputs");
    if (unknowns == 0 && completions != 0 && doorbells != 0 && transfers >= 50 && read_data_checks != 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
