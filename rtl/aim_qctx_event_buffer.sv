module aim_qctx_event_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // push is never asserted without stage_valid
  input  logic        stage_valid,
  input  logic        push,
  input  logic [9:0]  push_vector,
  input  logic [7:0]  push_win_events,
  input  logic [31:0] push_win_bytes,
  input  logic [7:0]  push_mod_events,
  input  logic        push_solicited,
  input  logic        push_error,
  output logic        room,

  output logic        vev_valid,
  input  logic        vev_ready,
  output logic [9:0]  vev_vector,
  output logic [15:0] vev_win_events,
  output logic [31:0] vev_win_bytes,
  output logic [15:0] vev_mod_events,
  output logic        vev_solicited,
  output logic        vev_error
);

  localparam int WIDTH = 10 + 8 + 32 + 8 + 2;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] out_event;
  logic [WIDTH-1:0] spare_event;
  logic             spare_valid;
  logic             take;

  assign incoming = {push_vector, push_win_events, push_win_bytes, push_mod_events, push_solicited, push_error};
  assign take = vev_valid & vev_ready;

  // output register with one spare entry behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      vev_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      vev_valid <= push | spare_valid | (vev_valid & ~take);
      spare_valid <= (spare_valid & ~take) | (push & vev_valid & (spare_valid | ~take));
    end
  end

  // the gates take the bank's stage valid in place of push, which is too late for an enable
  logic out_clk;
  logic spare_clk;

  aim_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (((stage_valid | spare_valid) & (~vev_valid | vev_ready)) | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (~vev_valid | take) begin
      out_event <= spare_valid ? spare_event : incoming;
    end
  end

  aim_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((stage_valid & vev_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (push & ~(~vev_valid | (take & ~spare_valid))) begin
      spare_event <= incoming;
    end
  end

  // a bank issues an operation only while the spare is free, so its event always finds a place
  assign room = ~spare_valid;

  assign vev_vector = out_event[WIDTH-1 -: 10];
  assign vev_win_events = {8'd0, out_event[49:42]};
  assign vev_win_bytes = out_event[41:10];
  assign vev_mod_events = {8'd0, out_event[9:2]};
  assign vev_solicited = out_event[1];
  assign vev_error = out_event[0];

`ifndef SYNTHESIS
  // the checks act once the internal reset has been applied and released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && spare_valid && !take))
        else $error("event buffer overflow");
      assert (!(push && !stage_valid))
        else $error("event pushed outside a valid stage");
    end
  end
`endif

endmodule
