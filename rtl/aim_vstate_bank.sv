module aim_vstate_bank #(
  parameter int BANK = 0,
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              init_active,
  input  logic [7:0]        init_row,
  input  logic [14:0]       now_tick,
  input  logic [1:0]        slot_cycle,

  input  logic [3:0]        cand_valid,
  input  logic [3:0][9:0]   cand_vector,
  input  logic [3:0][15:0]  cand_win_events,
  input  logic [3:0][23:0]  cand_win_bytes,
  input  logic [3:0][15:0]  cand_mod_events,
  input  logic [3:0]        cand_solicited,
  input  logic [3:0]        cand_error,
  output logic [3:0]        cand_taken,

  input  logic              credit_held,
  output logic              credit_use,
  output logic              credit_free,
  output logic              fire_req_valid,
  output logic [31:0]       fire_req_data,

  input  logic              fetch_valid,
  input  logic [9:0]        fetch_vector,
  output logic              fetch_take,
  output logic              ins_valid,
  output logic [9:0]        ins_vector,
  output logic [14:0]       ins_deadline,

  input  logic              sweep_start,
  output logic              sweep_pending,
  output logic              sweep_claim,
  input  logic              pair_sweep_claim,

  output logic              lane_valid,
  output logic [127:0]      lane_row,
  input  logic [15:0]       lane_event_avg,
  input  logic [15:0]       lane_byte_avg,
  input  logic [2:0]        lane_band,
  input  logic [7:0]        lane_count_thr,
  input  logic [9:0]        lane_time_thr,

  input  logic              ind_request,
  input  logic [7:0]        ind_row,
  input  logic [1:0]        ind_cmd,
  input  logic [127:0]      ind_wdata,
  output logic              ind_issue,
  output logic              ind_finish,
  output logic [127:0]      row_out
);

  import aim_pkg::*;

  localparam logic [1:0] BANK_ID = 2'(BANK);

  localparam logic [1:0] OP_EVENT = 2'd0;
  localparam logic [1:0] OP_CHECK = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_INDIRECT = 2'd3;

  localparam logic [1:0] CMD_FIELD = 2'd1;
  localparam logic [1:0] CMD_ROW = 2'd2;

  typedef struct packed {
    logic [7:0]  row;
    logic [15:0] win_events;
    logic [23:0] win_bytes;
    logic [15:0] mod_events;
    logic        solicited;
    logic        error;
  } event_t;

  // parallel-prefix adder, since the default adders ripple and a 24-bit one alone
  // takes most of a cycle at the slow corner
  function automatic logic [24:0] add(logic [23:0] a, logic [23:0] b, logic carry_in);
    logic [23:0] p;
    logic [23:0] g;
    logic [23:0] g_next;
    logic [23:0] p_next;
    logic [23:0] propagate;
    p = a ^ b;
    g = a & b;
    g[0] = g[0] | (p[0] & carry_in);
    propagate = p;
    for (int d = 1; d < 24; d = d * 2) begin
      for (int i = 0; i < 24; i++) begin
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
    return {g[23], p ^ {g[22:0], carry_in}};
  endfunction

  function automatic logic [15:0] add_saturated_16(logic [15:0] a, logic [15:0] b);
    logic [24:0] sum;
    sum = add({8'd0, a}, {8'd0, b}, 1'b0);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  function automatic logic [23:0] add_saturated_24(logic [23:0] a, logic [23:0] b);
    logic [24:0] sum;
    sum = add(a, b, 1'b0);
    return sum[24] ? '1 : sum[23:0];
  endfunction

  function automatic event_t merge(event_t older, event_t newer);
    event_t sum;
    sum.row = older.row;
    sum.win_events = add_saturated_16(older.win_events, newer.win_events);
    sum.win_bytes = add_saturated_24(older.win_bytes, newer.win_bytes);
    sum.mod_events = add_saturated_16(older.mod_events, newer.mod_events);
    sum.solicited = older.solicited || newer.solicited;
    sum.error = older.error || newer.error;
    return sum;
  endfunction

  // vector 0 takes error events and never merges
  function automatic logic mergeable(logic [7:0] row);
    return !(BANK_ID == 2'd0 && row == 8'd0);
  endfunction

  // read slots
  // Banks 0 and 1 read in even cycles, banks 2 and 3 in odd ones, so with two
  // lanes each lane sees at most one sweep row per cycle. With one lane the two
  // banks of a phase share the lane in their read cycles: each read cycle is the
  // home slot of one of them, which sweeps there first, and the other bank may
  // sweep in it when the home bank does not.
  logic read_slot;
  logic sweep_home;

  assign read_slot = !rst && !init_active && (slot_cycle[0] == BANK_ID[1]);
  assign sweep_home = (LANES == 2) || (slot_cycle[1] == BANK_ID[0]);

  // channel pick, registered before the queue
  logic [3:0] request;
  logic [1:0] pick_pointer;
  logic       source_valid;
  logic [1:0] source_channel;
  event_t     source;
  logic       pick_valid;
  event_t     pick;
  logic       pick_load;
  logic       pick_leaves;

  always_comb begin
    logic [1:0] channel;
    for (int c = 0; c < 4; c++) begin
      request[c] = cand_valid[c] && (cand_vector[c][1:0] == BANK_ID);
    end
    source_valid = request != 4'd0;
    source_channel = pick_pointer;
    for (int k = 3; k >= 0; k--) begin
      channel = pick_pointer + 2'(k);
      if (request[channel]) begin
        source_channel = channel;
      end
    end
  end

  assign source.row = cand_vector[source_channel][9:2];
  assign source.win_events = cand_win_events[source_channel];
  assign source.win_bytes = cand_win_bytes[source_channel];
  assign source.mod_events = cand_mod_events[source_channel];
  assign source.solicited = cand_solicited[source_channel];
  assign source.error = cand_error[source_channel];

  assign pick_load = source_valid && (!pick_valid || pick_leaves);

  always_comb begin
    cand_taken = 4'd0;
    cand_taken[source_channel] = pick_load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_pointer <= 2'd0;
    end else begin
      pick_valid <= pick_load || (pick_valid && !pick_leaves);
      if (pick_load) begin
        pick_pointer <= source_channel + 2'd1;
      end
    end
  end

  // every load has a candidate for this bank
  logic pick_clk;

  aim_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (source_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (pick_load) begin
      pick <= source;
    end
  end

  // event queue, a ring of four entries
  // A picked event merges only into the youngest entry, and never into the one
  // being issued. An older entry of a vector may sit ahead of a younger one of
  // the same vector, and merging past the younger one would move events across
  // its solicited flag.
  event_t [3:0] queue;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   youngest;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         match_youngest;
  logic         queue_append;
  logic         queue_merge;
  event_t       write_event;
  event_t       issue_event;

  logic         event_available;
  logic         event_issue;

  assign match_youngest = (queue_count != 3'd0) && (pick.row == queue[youngest].row) && mergeable(pick.row);
  assign write_event = queue_merge ? merge(queue[youngest], pick) : pick;
  assign issue_event = (queue_count == 3'd0) ? pick : queue[queue_head];

  assign event_available = (queue_count != 3'd0) || pick_valid;
  assign event_issue = read_slot && event_available && credit_held;

  always_comb begin
    queue_append = 1'b0;
    queue_merge = 1'b0;
    pick_leaves = 1'b0;
    if (event_issue && queue_count == 3'd0) begin
      pick_leaves = 1'b1;
    end else if (pick_valid) begin
      if (match_youngest && !(event_issue && queue_count == 3'd1)) begin
        queue_merge = 1'b1;
        pick_leaves = 1'b1;
      end else if (event_issue || queue_count != 3'd4) begin
        queue_append = 1'b1;
        pick_leaves = 1'b1;
      end
    end
  end

  always_comb begin
    queue_count_next = queue_count;
    if (event_issue && queue_count != 3'd0 && !queue_append) begin
      queue_count_next = queue_count - 3'd1;
    end else if (queue_append && !(event_issue && queue_count != 3'd0)) begin
      queue_count_next = queue_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      youngest <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (event_issue && queue_count != 3'd0) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_append) begin
        queue_tail <= queue_tail + 2'd1;
        youngest <= queue_tail;
      end
    end
  end

  // Each entry's clock runs while a picked event waits and the entry is the tail or
  // the youngest. The merge compare stays out of the enable because of its depth.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pick_valid && (queue_tail == 2'(i) || youngest == 2'(i))) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if ((queue_append && queue_tail == 2'(i)) || (queue_merge && youngest == 2'(i))) begin
        queue[i] <= write_event;
      end
    end
  end

  // idle slots rotate over checks, sweep rows and indirect commands
  logic [7:0] sweep_row;
  logic       check_ready;
  logic       sweep_ready;
  logic       idle_slot;
  logic       check_issue;
  logic       sweep_issue;
  logic [1:0] rotation;

  // whether the rotation gives an idle slot to the sweep
  function automatic logic sweep_wins(logic [1:0] turn, logic check, logic sweep, logic indirect);
    case (turn)
      2'd0: return sweep && !check;
      2'd1: return sweep;
      default: return sweep && !indirect && !check;
    endcase
  endfunction

  assign idle_slot = read_slot && !event_issue;
  assign check_ready = fetch_valid && credit_held;
  // the claim is made from this bank's own state, so that the pair's choice never
  // depends on its own
  assign sweep_claim = idle_slot && sweep_home && sweep_wins(rotation, check_ready, sweep_pending, ind_request);
  assign sweep_ready = sweep_pending && (sweep_home || !pair_sweep_claim);

  always_comb begin
    check_issue = 1'b0;
    sweep_issue = 1'b0;
    ind_issue = 1'b0;
    if (idle_slot) begin
      case (rotation)
        2'd0: begin
          if (check_ready) check_issue = 1'b1;
          else if (sweep_ready) sweep_issue = 1'b1;
          else if (ind_request) ind_issue = 1'b1;
        end
        2'd1: begin
          if (sweep_ready) sweep_issue = 1'b1;
          else if (ind_request) ind_issue = 1'b1;
          else if (check_ready) check_issue = 1'b1;
        end
        default: begin
          if (ind_request) ind_issue = 1'b1;
          else if (check_ready) check_issue = 1'b1;
          else if (sweep_ready) sweep_issue = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= 2'd0;
    end else if (check_issue) begin
      rotation <= 2'd1;
    end else if (sweep_issue) begin
      rotation <= 2'd2;
    end else if (ind_issue) begin
      rotation <= 2'd0;
    end
  end

  assign fetch_take = check_issue;
  assign credit_use = event_issue || check_issue;

  // sweep progress
  logic sweep_clk;

  aim_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_start || (idle_slot && sweep_pending) || rst),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      sweep_row <= 8'd0;
    end else if (sweep_start) begin
      sweep_pending <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweep_issue) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_pending <= 1'b0;
      end
    end
  end

  // issue
  logic       any_issue;
  logic [7:0] issue_row;
  logic [1:0] issue_kind;

  assign any_issue = event_issue || check_issue || sweep_issue || ind_issue;

  always_comb begin
    issue_kind = OP_EVENT;
    issue_row = issue_event.row;
    if (check_issue) begin
      issue_kind = OP_CHECK;
      issue_row = fetch_vector[9:2];
    end else if (sweep_issue) begin
      issue_kind = OP_SWEEP;
      issue_row = sweep_row;
    end else if (ind_issue) begin
      issue_kind = OP_INDIRECT;
      issue_row = ind_row;
    end
  end

  // operation registers, held from the read to the end of the second update cycle
  logic       u1_valid;
  logic       u2_valid;
  logic       w_valid;
  logic [1:0] op_kind;
  logic [7:0] op_row;
  logic       op_forward;
  logic [1:0] op_cmd;
  event_t     op_event;
  logic [7:0] w_row;
  logic       op_vector_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      u1_valid <= any_issue;
      u2_valid <= u1_valid;
      w_valid <= u2_valid;
    end
  end

  // any_issue flattened, so that the gate enable stays shallow
  logic op_load;
  logic op_clk;

  assign op_load = read_slot && (((event_available || fetch_valid) && credit_held) || sweep_ready || ind_request);

  aim_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load || rst),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (any_issue) begin
      op_kind <= issue_kind;
      op_row <= issue_row;
      op_event <= issue_event;
      op_cmd <= ind_cmd;
      // the operation in its second update cycle writes in the next cycle
      op_forward <= u2_valid && (op_row == issue_row);
    end
  end

  assign op_vector_zero = (BANK_ID == 2'd0) && (op_row == 8'd0);

  // macro
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [127:0] row_q;
  logic [127:0] row_next;

  assign ram_ce = init_active || w_valid || any_issue;
  assign ram_we = init_active || w_valid;
  assign ram_addr = init_active ? init_row : (w_valid ? w_row : issue_row);
  assign ram_wdata = init_active ? '0 : row_q;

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

  // first update cycle: forwarding, pending sum, fire decision
  logic [127:0] row_in;
  logic [15:0]  pending;
  logic [16:0]  pending_sum;
  logic [15:0]  pending_saturated;
  logic [7:0]   count_threshold;
  logic         threshold_reached;
  logic         moderated;
  logic [14:0]  until_deadline;
  logic         deadline_passed;
  logic         fire;
  logic [15:0]  fire_count;
  logic [1:0]   fire_cause;
  logic         open_batch;
  logic         check_clear;
  logic         check_reinsert;

  assign row_in = op_forward ? row_q : ram_rdata;
  assign pending = row_in[ROW_PENDING_LSB +: 16];
  assign pending_sum = 17'(add({8'd0, pending}, {8'd0, op_event.mod_events}, 1'b0));
  assign pending_saturated = pending_sum[16] ? '1 : pending_sum[15:0];
  assign count_threshold = (row_in[ROW_COUNT_THR_LSB +: 8] == 8'd0) ? 8'd1 : row_in[ROW_COUNT_THR_LSB +: 8];
  assign threshold_reached = pending_sum >= {9'd0, count_threshold};
  assign moderated = op_event.mod_events != 16'd0;
  assign until_deadline = 15'(add({9'd0, row_in[ROW_DEADLINE_LSB +: 15]}, {9'd0, ~now_tick}, 1'b1));
  assign deadline_passed = !((until_deadline != 15'd0) && (until_deadline[14:10] == 5'd0));

  always_comb begin
    fire = 1'b0;
    fire_count = pending_saturated;
    fire_cause = op_event.solicited ? CAUSE_SOLICITED : CAUSE_COUNT;
    open_batch = 1'b0;
    check_clear = 1'b0;
    check_reinsert = 1'b0;
    if (op_kind == OP_EVENT) begin
      if (op_vector_zero) begin
        fire = op_event.error || moderated;
        fire_count = op_event.error ? 16'd1 : op_event.mod_events;
        fire_cause = CAUSE_ERROR;
      end else begin
        fire = moderated && (threshold_reached || op_event.solicited);
        open_batch = moderated && !fire && (pending == 16'd0);
      end
    end else if (op_kind == OP_CHECK) begin
      fire = (pending != 16'd0) && deadline_passed;
      fire_count = pending;
      fire_cause = CAUSE_TIME;
      check_clear = (pending == 16'd0) || deadline_passed;
      check_reinsert = (pending != 16'd0) && !deadline_passed;
    end
  end

  logic        fire_q;
  logic [15:0] pending_q;
  logic        open_batch_q;
  logic        check_clear_q;
  logic        check_reinsert_q;
  logic        row_clk;
  logic        update1_clk;

  // update cycle clocks
  aim_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (u1_valid || u2_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  aim_clock_gate u_update1_gate (
    .clk         (clk),
    .enable      (u1_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (update1_clk)
  );

  always_ff @(posedge row_clk) begin
    if (u1_valid) begin
      row_q <= row_in;
    end else if (u2_valid) begin
      row_q <= row_next;
    end
  end

  always_ff @(posedge update1_clk) begin
    if (u1_valid) begin
      fire_q <= fire;
      pending_q <= pending_saturated;
      open_batch_q <= open_batch;
      check_clear_q <= check_clear;
      check_reinsert_q <= check_reinsert;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_req_valid <= 1'b0;
      credit_free <= 1'b0;
    end else begin
      fire_req_valid <= u1_valid && fire;
      credit_free <= u1_valid && (op_kind == OP_EVENT || op_kind == OP_CHECK) && !fire;
    end
  end

  always_ff @(posedge update1_clk) begin
    if (u1_valid) begin
      fire_req_data <= '0;
      fire_req_data[FIRE_VECTOR_LSB +: 10] <= {op_row, BANK_ID};
      fire_req_data[FIRE_COUNT_LSB +: 16] <= fire_count;
      fire_req_data[FIRE_CAUSE_LSB +: 2] <= fire_cause;
    end
  end

  assign lane_valid = u1_valid && (op_kind == OP_SWEEP);
  assign lane_row = row_in;

  // second update cycle: window counts, batch opening, lane results, indirect writes
  logic [16:0]  events_sum;
  logic [24:0]  bytes_sum;
  logic [9:0]   time_threshold;
  logic [14:0]  batch_deadline;
  logic         insert;
  logic [14:0]  insert_deadline;

  assign events_sum = 17'(add({8'd0, row_q[ROW_WIN_EVENTS_LSB +: 16]}, {8'd0, op_event.win_events}, 1'b0));
  assign bytes_sum = add(row_q[ROW_WIN_BYTES_LSB +: 24], op_event.win_bytes, 1'b0);
  assign time_threshold = (row_q[ROW_TIME_THR_LSB +: 10] < 10'(TIME_THR_MIN)) ? 10'(TIME_THR_MIN) : row_q[ROW_TIME_THR_LSB +: 10];
  assign batch_deadline = 15'(add({9'd0, now_tick}, {14'd0, time_threshold}, 1'b0));

  always_comb begin
    row_next = row_q;
    insert = 1'b0;
    insert_deadline = row_q[ROW_DEADLINE_LSB +: 15];
    case (op_kind)
      OP_EVENT: begin
        row_next[ROW_WIN_EVENTS_LSB +: 16] = events_sum[16] ? '1 : events_sum[15:0];
        row_next[ROW_WIN_BYTES_LSB +: 24] = bytes_sum[24] ? '1 : bytes_sum[23:0];
        if (!op_vector_zero) begin
          row_next[ROW_PENDING_LSB +: 16] = fire_q ? 16'd0 : pending_q;
        end
        if (open_batch_q) begin
          row_next[ROW_DEADLINE_LSB +: 15] = batch_deadline;
          insert_deadline = batch_deadline;
          if (!row_q[ROW_IN_HEAP_BIT]) begin
            row_next[ROW_IN_HEAP_BIT] = 1'b1;
            insert = 1'b1;
          end
        end
      end
      OP_CHECK: begin
        if (fire_q) begin
          row_next[ROW_PENDING_LSB +: 16] = 16'd0;
        end
        if (check_clear_q) begin
          row_next[ROW_IN_HEAP_BIT] = 1'b0;
        end
        insert = check_reinsert_q;
      end
      OP_SWEEP: begin
        row_next[ROW_WIN_EVENTS_LSB +: 16] = 16'd0;
        row_next[ROW_WIN_BYTES_LSB +: 24] = 24'd0;
        row_next[ROW_EVENT_AVG_LSB +: 16] = lane_event_avg;
        row_next[ROW_BYTE_AVG_LSB +: 16] = lane_byte_avg;
        row_next[ROW_BAND_LSB +: 3] = lane_band;
        row_next[ROW_COUNT_THR_LSB +: 8] = lane_count_thr;
        row_next[ROW_TIME_THR_LSB +: 10] = lane_time_thr;
      end
      default: begin
        if (op_cmd == CMD_FIELD) begin
          row_next[ROW_PROFILE_LSB +: 3] = ind_wdata[ROW_PROFILE_LSB +: 3];
        end else if (op_cmd == CMD_ROW) begin
          row_next[ROW_PENDING_LSB-1:0] = ind_wdata[ROW_PENDING_LSB-1:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid <= 1'b0;
      ind_finish <= 1'b0;
    end else begin
      ins_valid <= u2_valid && insert;
      ind_finish <= u2_valid && (op_kind == OP_INDIRECT);
    end
  end

  logic update2_clk;

  aim_clock_gate u_update2_gate (
    .clk         (clk),
    .enable      (u2_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (update2_clk)
  );

  always_ff @(posedge update2_clk) begin
    if (u2_valid) begin
      w_row <= op_row;
      ins_vector <= {op_row, BANK_ID};
      ins_deadline <= insert_deadline;
    end
  end

  assign row_out = row_q;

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
      assert (!(w_valid && any_issue))
        else $error("vector bank %0d read in its write slot", BANK);
      assert (!(any_issue && u1_valid))
        else $error("vector bank %0d read in two adjacent cycles", BANK);
      assert (!(check_issue && fetch_vector[1:0] != BANK_ID))
        else $error("vector bank %0d fetched a vector of another bank", BANK);
      assert (queue_count <= 3'd4)
        else $error("vector bank %0d event queue overflow", BANK);
      assert (!(pick_valid && pick_load && !pick_leaves))
        else $error("vector bank %0d overwrote its picked event", BANK);
      assert (!(queue_merge && queue_append))
        else $error("vector bank %0d merged and appended one event", BANK);
      assert (op_load == any_issue)
        else $error("vector bank %0d operation gate differs from its issue", BANK);
      assert ((sweep_issue && sweep_home) == sweep_claim)
        else $error("vector bank %0d sweep claim differs from its sweep in its home slot", BANK);
      assert (!(sweep_issue && !sweep_home && pair_sweep_claim))
        else $error("vector bank %0d swept in the slot that its pair claimed", BANK);
      assert (!(u1_valid && !op_forward) || ram_read_q)
        else $error("vector bank %0d row %0d read data taken without a read in the cycle before", BANK, op_row);
    end
  end
`endif

endmodule
