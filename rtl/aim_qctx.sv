module aim_qctx (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              init_active,
  input  logic [7:0]        init_row,

  // bank queues from aim_ingress
  input  logic [3:0]        bank_valid,
  input  logic [3:0]        bank_doorbell,
  input  logic [3:0][10:0]  bank_queue,
  input  logic [3:0][7:0]   bank_count,
  input  logic [3:0][31:0]  bank_data,
  input  logic [3:0]        bank_solicited,
  input  logic [3:0]        bank_error,
  input  logic [3:0]        bank_disarm,
  output logic [3:0]        bank_pop,

  // indirect access, target 0
  input  logic              ind_valid,
  input  logic [10:0]       ind_index,
  input  logic [1:0]        ind_cmd,
  input  logic [63:0]       ind_wdata,
  output logic              ind_done,
  output logic [63:0]       ind_rdata,

  // completions dropped by aim_ingress while the unit is disabled
  input  logic              ingress_dropped_inc,
  output logic [1:0]        dropped_count,

  output logic [3:0]        vev_valid,
  input  logic [3:0]        vev_ready,
  output logic [3:0][9:0]   vev_vector,
  output logic [3:0][15:0]  vev_win_events,
  output logic [3:0][31:0]  vev_win_bytes,
  output logic [3:0][15:0]  vev_mod_events,
  output logic [3:0]        vev_solicited,
  output logic [3:0]        vev_error
);

  // indirect command
  // a command is taken once, then ignored until ind_valid has fallen
  logic        ind_taken;
  logic [63:0] ind_data;
  logic [3:0]  ind_issue;
  logic [3:0]  ind_finish;
  logic [3:0][63:0] ind_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      ind_taken <= 1'b0;
    end else begin
      ind_taken <= ind_valid & (ind_taken | (|ind_issue));
    end
  end

  // a bank issues the command only while it is pending and not yet taken
  logic ind_data_clk;

  aim_clock_gate u_ind_data_gate (
    .clk         (clk),
    .enable      ((ind_valid & ~ind_taken) | rst),
    .test_enable (scan_en),
    .gated_clk   (ind_data_clk)
  );

  always_ff @(posedge ind_data_clk) begin
    if (|ind_issue) begin
      ind_data <= ind_wdata;
    end
  end

  logic [63:0] finished_context;

  always_comb begin
    finished_context = '0;
    for (int b = 0; b < 4; b++) begin
      finished_context = finished_context | (ind_finish[b] ? ind_context[b] : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ind_done <= 1'b0;
    end else begin
      ind_done <= |ind_finish;
    end
  end

  logic ind_rdata_clk;

  aim_clock_gate u_ind_rdata_gate (
    .clk         (clk),
    .enable      ((|ind_finish) | rst),
    .test_enable (scan_en),
    .gated_clk   (ind_rdata_clk)
  );

  always_ff @(posedge ind_rdata_clk) begin
    if (|ind_finish) begin
      ind_rdata <= finished_context;
    end
  end

  // banks
  logic [3:0][7:0] bank_dropped;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    aim_qctx_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .init_active    (init_active),
      .init_row       (init_row),
      .fifo_valid     (bank_valid[b]),
      .fifo_doorbell  (bank_doorbell[b]),
      .fifo_queue     (bank_queue[b]),
      .fifo_count     (bank_count[b]),
      .fifo_data      (bank_data[b]),
      .fifo_solicited (bank_solicited[b]),
      .fifo_error     (bank_error[b]),
      .fifo_disarm    (bank_disarm[b]),
      .fifo_pop       (bank_pop[b]),
      .ind_request    (ind_valid & ~ind_taken & (ind_index[1:0] == 2'(b))),
      .ind_index      (ind_index),
      .ind_cmd        (ind_cmd),
      .ind_wdata      (ind_data),
      .ind_issue      (ind_issue[b]),
      .ind_finish     (ind_finish[b]),
      .ind_context    (ind_context[b]),
      .dropped        (bank_dropped[b]),
      .vev_valid      (vev_valid[b]),
      .vev_ready      (vev_ready[b]),
      .vev_vector     (vev_vector[b]),
      .vev_win_events (vev_win_events[b]),
      .vev_win_bytes  (vev_win_bytes[b]),
      .vev_mod_events (vev_mod_events[b]),
      .vev_solicited  (vev_solicited[b]),
      .vev_error      (vev_error[b])
    );
  end

  // dropped completions
  // a merged group on a disabled queue drops up to 255 completions at once; the total is
  // kept and paid out at up to three a cycle, faster than completions can be accepted
  logic [3:0][7:0] dropped_held;
  logic            ingress_held;
  logic [9:0]      dropped_sum;
  logic [12:0]     owed;
  logic [1:0]      pay;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_held <= '0;
      ingress_held <= 1'b0;
      dropped_sum <= '0;
    end else begin
      dropped_held <= bank_dropped;
      ingress_held <= ingress_dropped_inc;
      dropped_sum <= ({2'd0, dropped_held[0]} + {2'd0, dropped_held[1]})
                   + ({2'd0, dropped_held[2]} + {2'd0, dropped_held[3]})
                   + {9'd0, ingress_held};
    end
  end

  assign pay = (owed >= 13'd3) ? 2'd3 : owed[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      dropped_count <= '0;
    end else begin
      owed <= owed - {11'd0, pay} + {3'd0, dropped_sum};
      dropped_count <= pay;
    end
  end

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
      assert (owed < 13'd7000)
        else $error("dropped count backlog too large");
      assert ($onehot0(ind_issue))
        else $error("indirect command issued twice");
    end
  end
`endif

endmodule
