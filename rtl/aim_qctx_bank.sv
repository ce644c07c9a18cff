module aim_qctx_bank
  import aim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_row,

  // head of the bank queue
  input  logic        fifo_valid,
  input  logic        fifo_doorbell,
  input  logic [10:0] fifo_queue,
  input  logic [7:0]  fifo_count,
  input  logic [31:0] fifo_data,
  input  logic        fifo_solicited,
  input  logic        fifo_error,
  input  logic        fifo_disarm,
  output logic        fifo_pop,

  // indirect command for this bank
  input  logic        ind_request,
  input  logic [10:0] ind_index,
  input  logic [1:0]  ind_cmd,
  input  logic [63:0] ind_wdata,
  output logic        ind_issue,
  output logic        ind_finish,
  output logic [63:0] ind_context,

  output logic [7:0]  dropped,

  output logic        vev_valid,
  input  logic        vev_ready,
  output logic [9:0]  vev_vector,
  output logic [15:0] vev_win_events,
  output logic [31:0] vev_win_bytes,
  output logic [15:0] vev_mod_events,
  output logic        vev_solicited,
  output logic        vev_error
);

  localparam logic [1:0] KIND_COMPLETION = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_INDIRECT = 2'd2;

  localparam logic [1:0] CMD_FIELDS = 2'd1;
  localparam logic [1:0] CMD_ROW = 2'd2;

  // parallel-prefix adder, because the default adders ripple and a 32-bit one does not fit
  // after the selection logic at the slow corner
  function automatic logic [31:0] add_saturated(logic [31:0] a, logic [31:0] b);
    logic [31:0] p;
    logic [31:0] g;
    logic [31:0] propagate;
    logic [31:0] g_next;
    logic [31:0] p_next;
    p = a ^ b;
    g = a & b;
    propagate = p;
    for (int d = 1; d < 32; d = d * 2) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= d) begin
          g_next[i] = g[i] | (propagate[i] & g[i - d]);
          p_next[i] = propagate[i] & propagate[i - d];
        end else begin
          g_next[i] = g[i];
          p_next[i] = propagate[i];
        end
      end
      g = g_next;
      propagate = p_next;
    end
    return g[31] ? '1 : p ^ {g[30:0], 1'b0};
  endfunction

  // stage registers
  logic         s1_valid;
  logic [1:0]   s1_kind;
  logic         s1_half;
  logic [7:0]   s1_row;
  logic [7:0]   s1_count;
  logic [31:0]  s1_data;
  logic         s1_solicited;
  logic         s1_error;
  logic         s1_disarm;
  logic [1:0]   s1_cmd;
  logic         s1_forward;
  logic         s1_same_half;

  logic         s2_valid;
  logic [1:0]   s2_kind;
  logic         s2_half;
  logic [7:0]   s2_row;
  logic [7:0]   s2_count;
  logic [31:0]  s2_data;
  logic         s2_error;
  logic         s2_disarm;
  logic [1:0]   s2_cmd;
  logic [63:0]  s2_context;
  logic [63:0]  s2_other;

  logic         s3_valid;
  logic         s3_half;
  logic [7:0]   s3_row;
  logic [63:0]  s3_context;

  // issue
  // a read may not follow a read by one cycle, nor fall on the write of the read three cycles back
  logic       slot_free;
  logic       event_room;
  logic       fifo_go;
  logic       ind_go;
  logic [7:0] issue_row;
  logic       issue_half;

  assign slot_free = ~s1_valid & ~s3_valid & ~init_active;
  assign fifo_go = fifo_valid & slot_free & event_room;
  assign ind_go = ind_request & slot_free & ~fifo_go;
  assign fifo_pop = fifo_go;
  assign ind_issue = ind_go;
  assign issue_row = fifo_go ? fifo_queue[10:3] : ind_index[10:3];
  assign issue_half = fifo_go ? fifo_queue[2] : ind_index[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fifo_go | ind_go;
    end
  end

  // A stage's data is read only while the stage is valid, so it loads only as the stage
  // fills. The forward flags still load in every cycle.
  logic s1_clk;

  aim_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (fifo_go | ind_go | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (fifo_go) begin
      s1_kind <= fifo_doorbell ? KIND_DOORBELL : KIND_COMPLETION;
      s1_half <= fifo_queue[2];
      s1_count <= fifo_count;
      s1_data <= fifo_data;
      s1_solicited <= fifo_solicited;
      s1_error <= fifo_error;
      s1_disarm <= fifo_disarm;
    end else begin
      s1_kind <= KIND_INDIRECT;
      s1_half <= ind_index[2];
      s1_count <= '0;
      s1_data <= '0;
      s1_solicited <= 1'b0;
      s1_error <= 1'b0;
      s1_disarm <= 1'b0;
    end
    s1_cmd <= ind_cmd;
    s1_row <= issue_row;
  end

  always_ff @(posedge clk) begin
    s1_forward <= s2_valid & (s2_row == issue_row);
    s1_same_half <= s2_half == issue_half;
  end

  // macro
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  // the half left unchanged is still held in stage 2, because no read follows a read directly
  assign ram_ce = init_active | s3_valid | fifo_go | ind_go;
  assign ram_we = init_active | s3_valid;
  assign ram_addr = init_active ? init_row : (s3_valid ? s3_row : issue_row);
  assign ram_wdata = init_active ? '0 : (s3_half ? {s3_context, s2_other} : {s2_other, s3_context});

  aim_sram_256x128 u_ram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // read stage
  // the operation two reads back writes this row in this very cycle, so its row is taken instead
  logic [63:0]  s1_context;
  logic [63:0]  s1_other;
  logic         s1_enable;
  logic         s1_arm;
  logic         s1_notify;
  logic [9:0]   s1_vector;
  logic [15:0]  s1_pending;

  always_comb begin
    if (s1_forward) begin
      s1_context = s1_same_half ? s3_context : s2_other;
      s1_other = s1_same_half ? s2_other : s3_context;
    end else begin
      s1_context = s1_half ? ram_rdata[127:64] : ram_rdata[63:0];
      s1_other = s1_half ? ram_rdata[63:0] : ram_rdata[127:64];
    end
  end
  assign s1_enable = s1_context[CTX_ENABLE_BIT];
  assign s1_arm = s1_context[CTX_ARM_BIT];
  assign s1_notify = s1_context[CTX_NOTIFY_BIT];
  assign s1_vector = s1_context[CTX_VECTOR_LSB +: 10];
  assign s1_pending = s1_context[CTX_PENDING_LSB +: 16];

  // event to the vector side
  logic       is_completion;
  logic       is_arm;
  logic       push;
  logic [9:0] push_vector;
  logic [7:0] push_win_events;
  logic [7:0] push_mod_events;
  logic       moderated;

  // an error completion on a disabled queue still sends its error event to vector 0, and
  // the update stage leaves the disabled queue's context as it is
  assign is_completion = s1_valid & (s1_kind == KIND_COMPLETION) & (s1_enable | s1_error);
  assign is_arm = s1_valid & (s1_kind == KIND_DOORBELL) & ~s1_disarm & s1_enable & s1_notify
                & (s1_pending != s1_data[15:0]);
  assign push = is_completion | is_arm;
  assign moderated = s1_arm & ~s1_error;

  assign push_vector = (s1_kind == KIND_COMPLETION && s1_error) ? 10'd0 : s1_vector;
  assign push_win_events = (s1_kind == KIND_COMPLETION) ? s1_count : 8'd0;
  assign push_mod_events = (s1_kind == KIND_COMPLETION) ? (moderated ? s1_count : 8'd0) : 8'd1;

  aim_qctx_event_buffer u_events (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stage_valid     (s1_valid),
    .push            (push),
    .push_vector     (push_vector),
    .push_win_events (push_win_events),
    .push_win_bytes  ((s1_kind == KIND_COMPLETION) ? s1_data : 32'd0),
    .push_mod_events (push_mod_events),
    .push_solicited  ((s1_kind == KIND_COMPLETION) & moderated & s1_solicited),
    .push_error      ((s1_kind == KIND_COMPLETION) & s1_error),
    .room            (event_room),
    .vev_valid       (vev_valid),
    .vev_ready       (vev_ready),
    .vev_vector      (vev_vector),
    .vev_win_events  (vev_win_events),
    .vev_win_bytes   (vev_win_bytes),
    .vev_mod_events  (vev_mod_events),
    .vev_solicited   (vev_solicited),
    .vev_error       (vev_error)
  );

  // completions on a disabled queue, except error completions
  assign dropped = (s1_valid & (s1_kind == KIND_COMPLETION) & ~s1_enable & ~s1_error) ? s1_count : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  aim_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_half <= s1_half;
    s2_row <= s1_row;
    s2_count <= s1_count;
    s2_data <= s1_data;
    s2_error <= s1_error;
    s2_disarm <= s1_disarm;
    s2_cmd <= s1_cmd;
    s2_context <= s1_context;
    if (s1_valid) begin
      s2_other <= s1_other;
    end
  end

  // update stage
  logic        s2_enable;
  logic        s2_arm;
  logic        s2_notify;
  logic [9:0]  s2_vector;
  logic [15:0] s2_pending;
  logic [31:0] s2_bytes;

  assign s2_enable = s2_context[CTX_ENABLE_BIT];
  assign s2_arm = s2_context[CTX_ARM_BIT];
  assign s2_notify = s2_context[CTX_NOTIFY_BIT];
  assign s2_vector = s2_context[CTX_VECTOR_LSB +: 10];
  assign s2_pending = s2_context[CTX_PENDING_LSB +: 16];
  assign s2_bytes = s2_context[CTX_BYTES_LSB +: 32];

  logic [15:0] pending_added;
  logic [15:0] pending_left;
  logic [31:0] bytes_added;

  assign pending_added = s2_pending + {8'd0, s2_count};
  assign pending_left = s2_pending - s2_data[15:0];
  assign bytes_added = add_saturated(s2_bytes, s2_data);

  logic        new_enable;
  logic        new_arm;
  logic        new_notify;
  logic [9:0]  new_vector;
  logic [15:0] new_pending;
  logic [31:0] new_bytes;
  logic [63:0] new_context;

  always_comb begin
    new_enable = s2_enable;
    new_arm = s2_arm;
    new_notify = s2_notify;
    new_vector = s2_vector;
    new_pending = s2_pending;
    new_bytes = s2_bytes;
    case (s2_kind)
      KIND_COMPLETION: begin
        if (s2_enable) begin
          new_pending = pending_added;
          new_bytes = bytes_added;
          new_notify = s2_notify | (~s2_arm & ~s2_error);
        end
      end
      KIND_DOORBELL: begin
        if (s2_enable) begin
          if (s2_disarm) begin
            new_arm = 1'b0;
          end else begin
            new_arm = 1'b1;
            new_notify = 1'b0;
            new_pending = pending_left;
            new_bytes = '0;
          end
        end
      end
      default: begin
        if (s2_cmd == CMD_FIELDS) begin
          new_enable = ind_wdata[CTX_ENABLE_BIT];
          new_vector = ind_wdata[CTX_VECTOR_LSB +: 10];
        end else if (s2_cmd == CMD_ROW) begin
          new_enable = ind_wdata[CTX_ENABLE_BIT];
          new_arm = ind_wdata[CTX_ARM_BIT];
          new_notify = ind_wdata[CTX_NOTIFY_BIT];
          new_vector = ind_wdata[CTX_VECTOR_LSB +: 10];
          new_pending = ind_wdata[CTX_PENDING_LSB +: 16];
          new_bytes = ind_wdata[CTX_BYTES_LSB +: 32];
        end
      end
    endcase
  end

  assign new_context = {new_bytes, new_pending, 3'd0, new_vector, new_notify, new_arm, new_enable};

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic s3_clk;

  aim_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_row <= s2_row;
    s3_half <= s2_half;
    s3_context <= new_context;
  end

  assign ind_finish = s2_valid & (s2_kind == KIND_INDIRECT);
  assign ind_context = s2_context;

`ifndef SYNTHESIS
  // the checks act once the internal reset has been applied and released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // read access of the cycle before
  logic ram_read_q = 1'b0;

  always_ff @(posedge clk) begin
    ram_read_q <= ram_ce && !ram_we;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(s1_valid && !s1_forward) || ram_read_q)
        else $error("context bank row %0d read data taken without a read in the cycle before", s1_row);
    end
  end
`endif

endmodule
