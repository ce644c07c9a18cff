module aim_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  output logic        bridge_req,
  output logic [9:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  output logic [3:0]  bridge_strb,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        bridge_ready
);

  logic        apb_rst;
  logic        ack_seen;
  logic        core_ready;
  logic        req_level;
  logic        resp_valid;
  logic [31:0] read_data;
  logic        read_error;
  logic        idle;
  logic        start;
  logic        launch;
  logic        refuse;
  logic        finish;
  logic        answered;
  logic        hold_clk;
  logic [9:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;

  // reset and handshake synchronizers
  aim_sync u_reset_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (~presetn),
    .sync_out (apb_rst)
  );

  // The acknowledge synchronizer resets to 1, so that after a reset no request
  // is raised before the core's own acknowledge has been seen low.
  aim_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst      (apb_rst),
    .async_in (bridge_ack),
    .sync_out (ack_seen)
  );

  aim_sync u_ready_sync (
    .clk      (pclk),
    .rst      (apb_rst),
    .async_in (bridge_ready),
    .sync_out (core_ready)
  );

  // transfer control
  assign idle = !req_level && !resp_valid;
  assign start = idle && psel && !ack_seen;
  assign launch = start && core_ready;
  assign refuse = start && !core_ready;
  assign finish = req_level && (ack_seen || !core_ready);
  assign answered = ack_seen && core_ready;

  // holding registers
  aim_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (launch | apb_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // These registers also load the bus during a reset, while the core may still
  // be copying a request that the reset cut short. That copy is made at most
  // five core cycles after the request rises, before the next pclk edge.
  always_ff @(posedge hold_clk) begin
    hold_addr <= paddr[11:2];
    hold_write <= pwrite;
    hold_wdata <= pwdata;
    hold_strb <= pstrb;
  end

  // request and response
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      req_level <= 1'b0;
      resp_valid <= 1'b0;
      read_data <= '0;
      read_error <= 1'b0;
    end else begin
      if (launch) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end

      if (refuse) begin
        resp_valid <= 1'b1;
        read_data <= '0;
        read_error <= 1'b1;
      end else if (finish) begin
        resp_valid <= 1'b1;
        read_data <= answered ? bridge_rdata : '0;
        read_error <= !answered || bridge_error;
      end else if (resp_valid && psel && penable) begin
        resp_valid <= 1'b0;
        read_error <= 1'b0;
      end
    end
  end

  assign pready = resp_valid;
  assign prdata = read_data;
  assign pslverr = read_error;

  assign bridge_req = req_level;
  assign bridge_addr = hold_addr;
  assign bridge_write = hold_write;
  assign bridge_wdata = hold_wdata;
  assign bridge_strb = hold_strb;

endmodule
