module aim_vstate #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              init_active,
  input  logic [7:0]        init_row,
  input  logic [14:0]       now_tick,
  input  logic              window_close,

  input  logic [3:0]        vev_valid,
  output logic [3:0]        vev_ready,
  input  logic [3:0][9:0]   vev_vector,
  input  logic [3:0][15:0]  vev_win_events,
  input  logic [3:0][31:0]  vev_win_bytes,
  input  logic [3:0][15:0]  vev_mod_events,
  input  logic [3:0]        vev_solicited,
  input  logic [3:0]        vev_error,

  output logic [3:0]        ins_valid,
  output logic [3:0][9:0]   ins_vector,
  output logic [3:0][14:0]  ins_deadline,
  input  logic [3:0]        fetch_valid,
  input  logic [3:0][9:0]   fetch_vector,
  output logic [3:0]        fetch_take,

  output logic [3:0]        fire_req_valid,
  output logic [3:0][31:0]  fire_req_data,
  input  logic [3:0]        credit_held,
  output logic [3:0]        credit_use,
  output logic [3:0]        credit_free,

  input  logic              prof_we,
  input  logic [5:0]        prof_addr,
  input  logic [17:0]       prof_wdata,
  output logic [17:0]       prof_rdata,

  input  logic              ind_valid,
  input  logic [9:0]        ind_index,
  input  logic [1:0]        ind_cmd,
  input  logic [127:0]      ind_wdata,
  output logic              ind_done,
  output logic [127:0]      ind_rdata,

  output logic              sweep_active,
  output logic              overrun_inc
);

  // slot counter
  logic [1:0] slot_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cycle <= 2'd0;
    end else begin
      slot_cycle <= slot_cycle + 2'd1;
    end
  end

  // channel skid registers
  // An event that no bank takes in its first cycle waits here, and the channel's
  // ready drops for the next cycle, so ready stays a flop.
  logic [3:0]       skid_valid;
  logic [3:0][9:0]  skid_vector;
  logic [3:0][15:0] skid_win_events;
  logic [3:0][23:0] skid_win_bytes;
  logic [3:0][15:0] skid_mod_events;
  logic [3:0]       skid_solicited;
  logic [3:0]       skid_error;

  logic [3:0]       cand_valid;
  logic [3:0][9:0]  cand_vector;
  logic [3:0][15:0] cand_win_events;
  logic [3:0][23:0] cand_win_bytes;
  logic [3:0][15:0] cand_mod_events;
  logic [3:0]       cand_solicited;
  logic [3:0]       cand_error;
  logic [3:0]       cand_taken;
  logic [3:0][3:0]  bank_taken;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (skid_valid[c]) begin
        cand_valid[c] = 1'b1;
        cand_vector[c] = skid_vector[c];
        cand_win_events[c] = skid_win_events[c];
        cand_win_bytes[c] = skid_win_bytes[c];
        cand_mod_events[c] = skid_mod_events[c];
        cand_solicited[c] = skid_solicited[c];
        cand_error[c] = skid_error[c];
      end else begin
        cand_valid[c] = vev_valid[c] && vev_ready[c];
        cand_vector[c] = vev_vector[c];
        cand_win_events[c] = vev_win_events[c];
        // window bytes saturate at 24 bits in the row
        cand_win_bytes[c] = (vev_win_bytes[c][31:24] != 8'd0) ? '1 : vev_win_bytes[c][23:0];
        cand_mod_events[c] = vev_mod_events[c];
        // only moderated events can fire, so a plain event drops its solicited flag
        cand_solicited[c] = vev_solicited[c] && (vev_mod_events[c] != 16'd0);
        cand_error[c] = vev_error[c];
      end
    end
  end

  always_comb begin
    cand_taken = 4'd0;
    for (int b = 0; b < 4; b++) begin
      cand_taken = cand_taken | bank_taken[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 4'd0;
      vev_ready <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        skid_valid[c] <= cand_valid[c] && !cand_taken[c];
        vev_ready[c] <= !init_active && !(cand_valid[c] && !cand_taken[c]);
      end
    end
  end

  // The skid is read only after a cycle in which its channel accepted an event,
  // so its clock runs only in those cycles.
  for (genvar c = 0; c < 4; c++) begin : g_skid
    logic skid_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      ((vev_valid[c] && vev_ready[c]) || rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (!skid_valid[c]) begin
        skid_vector[c] <= cand_vector[c];
        skid_win_events[c] <= cand_win_events[c];
        skid_win_bytes[c] <= cand_win_bytes[c];
        skid_mod_events[c] <= cand_mod_events[c];
        skid_solicited[c] <= cand_solicited[c];
        skid_error[c] <= cand_error[c];
      end
    end
  end

  // window close starts a sweep unless one is still running
  logic [3:0] sweep_pending;
  logic [3:0] sweep_claim;
  logic       sweep_start;

  assign sweep_active = sweep_pending != 4'd0;
  assign sweep_start = window_close && !sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_inc <= 1'b0;
    end else begin
      overrun_inc <= window_close && sweep_active;
    end
  end

  // indirect commands, one at a time
  logic       ind_busy;
  logic       ind_wait_low;
  logic [3:0] ind_request;
  logic [3:0] ind_issue;
  logic [3:0] ind_finish;
  logic [3:0][127:0] bank_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ind_request[b] = ind_valid && !ind_busy && !ind_wait_low && (ind_index[1:0] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ind_busy <= 1'b0;
      ind_wait_low <= 1'b0;
      ind_done <= 1'b0;
    end else begin
      ind_done <= ind_finish != 4'd0;
      if (ind_issue != 4'd0) begin
        ind_busy <= 1'b1;
      end else if (ind_finish != 4'd0) begin
        ind_busy <= 1'b0;
        ind_wait_low <= 1'b1;
      end else if (!ind_valid) begin
        ind_wait_low <= 1'b0;
      end
    end
  end

  logic read_clk;

  aim_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((ind_finish != 4'd0) || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ind_finish[b]) begin
        ind_rdata <= bank_row[b];
      end
    end
  end

  // profile table and lanes
  logic [63:0][17:0] profile;

  aim_profile_table u_profile (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .prof_we    (prof_we),
    .prof_addr  (prof_addr),
    .prof_wdata (prof_wdata),
    .prof_rdata (prof_rdata),
    .entries    (profile)
  );

  localparam int LANE_INPUTS = 4 / LANES;

  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_row;
  logic [3:0][15:0]  bank_event_avg;
  logic [3:0][15:0]  bank_byte_avg;
  logic [3:0][2:0]   bank_band;
  logic [3:0][7:0]   bank_count_thr;
  logic [3:0][9:0]   bank_time_thr;

  // lane l serves banks l, l + LANES, ...
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANE_INPUTS-1:0]        in_valid;
    logic [LANE_INPUTS-1:0][127:0] in_row;
    logic [15:0] event_avg;
    logic [15:0] byte_avg;
    logic [2:0]  band;
    logic [7:0]  count_thr;
    logic [9:0]  time_thr;

    for (genvar i = 0; i < LANE_INPUTS; i++) begin : g_input
      assign in_valid[i] = lane_valid[l + LANES * i];
      assign in_row[i] = lane_row[l + LANES * i];
      assign bank_event_avg[l + LANES * i] = event_avg;
      assign bank_byte_avg[l + LANES * i] = byte_avg;
      assign bank_band[l + LANES * i] = band;
      assign bank_count_thr[l + LANES * i] = count_thr;
      assign bank_time_thr[l + LANES * i] = time_thr;
    end

    aim_lane #(
      .INPUTS (LANE_INPUTS)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_row    (in_row),
      .profile   (profile),
      .event_avg (event_avg),
      .byte_avg  (byte_avg),
      .band      (band),
      .count_thr (count_thr),
      .time_thr  (time_thr)
    );
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    aim_vstate_bank #(
      .BANK  (b),
      .LANES (LANES)
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .init_active     (init_active),
      .init_row        (init_row),
      .now_tick        (now_tick),
      .slot_cycle      (slot_cycle),
      .cand_valid      (cand_valid),
      .cand_vector     (cand_vector),
      .cand_win_events (cand_win_events),
      .cand_win_bytes  (cand_win_bytes),
      .cand_mod_events (cand_mod_events),
      .cand_solicited  (cand_solicited),
      .cand_error      (cand_error),
      .cand_taken      (bank_taken[b]),
      .credit_held     (credit_held[b]),
      .credit_use      (credit_use[b]),
      .credit_free     (credit_free[b]),
      .fire_req_valid  (fire_req_valid[b]),
      .fire_req_data   (fire_req_data[b]),
      .fetch_valid     (fetch_valid[b]),
      .fetch_vector    (fetch_vector[b]),
      .fetch_take      (fetch_take[b]),
      .ins_valid       (ins_valid[b]),
      .ins_vector      (ins_vector[b]),
      .ins_deadline    (ins_deadline[b]),
      .sweep_start     (sweep_start),
      .sweep_pending   (sweep_pending[b]),
      .sweep_claim     (sweep_claim[b]),
      // the other bank of the same read phase
      .pair_sweep_claim (sweep_claim[b ^ 1]),
      .lane_valid      (lane_valid[b]),
      .lane_row        (lane_row[b]),
      .lane_event_avg  (bank_event_avg[b]),
      .lane_byte_avg   (bank_byte_avg[b]),
      .lane_band       (bank_band[b]),
      .lane_count_thr  (bank_count_thr[b]),
      .lane_time_thr   (bank_time_thr[b]),
      .ind_request     (ind_request[b]),
      .ind_row         (ind_index[9:2]),
      .ind_cmd         (ind_cmd),
      .ind_wdata       (ind_wdata),
      .ind_issue       (ind_issue[b]),
      .ind_finish      (ind_finish[b]),
      .row_out         (bank_row[b])
    );
  end

`ifndef SYNTHESIS
  // each lane starts at most one row a cycle
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($countones(g_lane[l].in_valid) <= 1)
          else $error("lane %0d offered %0d sweep rows in one cycle", l, $countones(g_lane[l].in_valid));
      end
    end
  end
`endif

endmodule
