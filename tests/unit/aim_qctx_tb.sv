module aim_qctx_tb;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_ARMED = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_ARM_EVENT = 3;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst;
  logic        init_active;
  logic [7:0]  init_row;
  logic        cfg_enable;

  logic        cpl_valid;
  logic        cpl_ready;
  logic [63:0] cpl_data;
  logic        db_valid;
  logic        db_ready;
  logic [31:0] db_data;

  logic [3:0]        bank_valid;
  logic [3:0]        bank_doorbell;
  logic [3:0][10:0]  bank_queue;
  logic [3:0][7:0]   bank_count;
  logic [3:0][31:0]  bank_data;
  logic [3:0]        bank_solicited;
  logic [3:0]        bank_error;
  logic [3:0]        bank_disarm;
  logic [3:0]        bank_pop;
  logic              ingress_dropped_inc;

  logic        ind_valid;
  logic [10:0] ind_index;
  logic [1:0]  ind_cmd;
  logic [63:0] ind_wdata;
  logic        ind_done;
  logic [63:0] ind_rdata;
  logic [1:0]  dropped_count;

  logic [3:0]        vev_valid;
  logic [3:0]        vev_ready;
  logic [3:0][9:0]   vev_vector;
  logic [3:0][15:0]  vev_win_events;
  logic [3:0][31:0]  vev_win_bytes;
  logic [3:0][15:0]  vev_mod_events;
  logic [3:0]        vev_solicited;
  logic [3:0]        vev_error;

  aim_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .init_active    (init_active),
    .cfg_enable     (cfg_enable),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .bank_valid     (bank_valid),
    .bank_doorbell  (bank_doorbell),
    .bank_queue     (bank_queue),
    .bank_count     (bank_count),
    .bank_data      (bank_data),
    .bank_solicited (bank_solicited),
    .bank_error     (bank_error),
    .bank_disarm    (bank_disarm),
    .bank_pop       (bank_pop),
    .dropped_inc    (ingress_dropped_inc)
  );

  aim_qctx u_qctx (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .init_active         (init_active),
    .init_row            (init_row),
    .bank_valid          (bank_valid),
    .bank_doorbell       (bank_doorbell),
    .bank_queue          (bank_queue),
    .bank_count          (bank_count),
    .bank_data           (bank_data),
    .bank_solicited      (bank_solicited),
    .bank_error          (bank_error),
    .bank_disarm         (bank_disarm),
    .bank_pop            (bank_pop),
    .ind_valid           (ind_valid),
    .ind_index           (ind_index),
    .ind_cmd             (ind_cmd),
    .ind_wdata           (ind_wdata),
    .ind_done            (ind_done),
    .ind_rdata           (ind_rdata),
    .ingress_dropped_inc (ingress_dropped_inc),
    .dropped_count       (dropped_count),
    .vev_valid           (vev_valid),
    .vev_ready           (vev_ready),
    .vev_vector          (vev_vector),
    .vev_win_events      (vev_win_events),
    .vev_win_bytes       (vev_win_bytes),
    .vev_mod_events      (vev_mod_events),
    .vev_solicited       (vev_solicited),
    .vev_error           (vev_error)
  );

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // reference model
  typedef struct {
    int          queue;
    int          vector;
    int          kind;
    logic [31:0] bytes;
    logic        solicited;
  } event_t;

  logic [63:0] model_context [2048];
  event_t      expected [4][$];
  longint      dropped_expected = 0;
  bit          touched [2048];
  int          disabled_errors = 0;

  // a queue whose enable bit is rewritten under its error completions; its context is settled afterwards
  int          toggle_queue = -1;

  function automatic logic [31:0] add_saturating(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  function automatic void model_completion(input logic [63:0] data);
    int          queue;
    logic [63:0] state;
    event_t      e;
    queue = int'(data[10:0]);
    touched[queue] = 1'b1;
    if (!cfg_enable || (!model_context[queue][0] && !data[48] && queue != toggle_queue)) begin
      dropped_expected++;
      return;
    end
    if (queue == toggle_queue && !data[48]) begin
      fail($sformatf("bench: plain completion on toggled queue %0d", queue));
    end
    state = model_context[queue];
    if (!state[0] && queue != toggle_queue) begin
      disabled_errors++;
    end
    if (state[0] && queue != toggle_queue) begin
      state[31:16] = state[31:16] + 16'd1;
      state[63:32] = add_saturating(state[63:32], data[47:16]);
    end
    e.queue = queue;
    e.bytes = data[47:16];
    e.solicited = 1'b0;
    if (data[48]) begin
      e.vector = 0;
      e.kind = KIND_ERROR;
    end else if (state[1]) begin
      e.vector = int'(state[12:3]);
      e.kind = KIND_ARMED;
      e.solicited = data[49];
    end else begin
      e.vector = int'(state[12:3]);
      e.kind = KIND_PLAIN;
      state[2] = 1'b1;
    end
    model_context[queue] = state;
    expected[queue % 4].push_back(e);
  endfunction

  function automatic void model_doorbell(input logic [31:0] data);
    int          queue;
    logic [63:0] state;
    logic [15:0] remaining;
    event_t      e;
    queue = int'(data[10:0]);
    touched[queue] = 1'b1;
    state = model_context[queue];
    if (!cfg_enable || !state[0]) begin
      return;
    end
    if (data[12:11] == 2'd0) begin
      remaining = state[31:16] - data[31:16];
      if (state[2] && remaining != 16'd0) begin
        e.queue = queue;
        e.vector = int'(state[12:3]);
        e.kind = KIND_ARM_EVENT;
        e.bytes = '0;
        e.solicited = 1'b0;
        expected[queue % 4].push_back(e);
      end
      state[31:16] = remaining;
      state[1] = 1'b1;
      state[2] = 1'b0;
      state[63:32] = '0;
    end else if (data[12:11] == 2'd1) begin
      state[1] = 1'b0;
    end
    model_context[queue] = state;
  endfunction

  // event checker
  // race_queue names a queue whose vector is being rewritten under traffic: its events may carry
  // the old vector and then the new one, never the old after the new
  int race_queue = -1;
  int race_old_vector;
  int race_new_vector;
  bit race_old_seen;
  bit race_new_seen;

  int  observed_arm_events [1024];
  int  observed_plain [1024];
  int  observed_moderated [1024];
  int  merged_events = 0;
  int  max_merge = 0;
  longint events_seen = 0;

  function automatic bit vector_matches(input event_t e, input int vector);
    if (race_queue >= 0 && e.queue == race_queue) begin
      if (vector == race_new_vector) begin
        race_new_seen = 1'b1;
        return 1'b1;
      end
      if (vector == race_old_vector && !race_new_seen) begin
        race_old_seen = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    end
    return vector == e.vector;
  endfunction

  function automatic void check_event(input int bank);
    int          vector;
    int          win;
    int          moderated;
    logic [31:0] bytes;
    logic [31:0] bytes_sum;
    logic        solicited_any;
    event_t      e;
    event_t      first;
    vector = int'(vev_vector[bank]);
    win = int'(vev_win_events[bank]);
    moderated = int'(vev_mod_events[bank]);
    bytes = vev_win_bytes[bank];
    events_seen++;
    if (win == 0) begin
      observed_arm_events[vector]++;
      if (moderated != 1 || bytes != 0 || vev_solicited[bank] || vev_error[bank]) begin
        fail($sformatf("bank %0d arm event malformed: mod %0d bytes %0h", bank, moderated, bytes));
      end
      if (expected[bank].size() == 0) begin
        fail($sformatf("bank %0d unexpected arm event to vector %0d", bank, vector));
        return;
      end
      e = expected[bank].pop_front();
      if (e.kind != KIND_ARM_EVENT || !vector_matches(e, vector)) begin
        fail($sformatf("bank %0d arm event to vector %0d, expected kind %0d vector %0d queue %0d",
                       bank, vector, e.kind, e.vector, e.queue));
      end
      return;
    end
    if (expected[bank].size() < win) begin
      fail($sformatf("bank %0d event of %0d completions, only %0d expected", bank, win, expected[bank].size()));
      expected[bank].delete();
      return;
    end
    if (win > 1) begin
      merged_events++;
    end
    if (win > max_merge) begin
      max_merge = win;
    end
    first = expected[bank][0];
    bytes_sum = '0;
    solicited_any = 1'b0;
    for (int i = 0; i < win; i++) begin
      e = expected[bank].pop_front();
      if (e.kind != first.kind || e.queue != first.queue) begin
        fail($sformatf("bank %0d merged event of %0d spans queues %0d and %0d or kinds", bank, win, first.queue, e.queue));
      end
      bytes_sum = add_saturating(bytes_sum, e.bytes);
      solicited_any |= e.solicited;
    end
    if (first.kind == KIND_ERROR) begin
      if (!vev_error[bank] || vector != 0 || win != 1 || moderated != 0 || vev_solicited[bank]) begin
        fail($sformatf("bank %0d error event malformed: vector %0d win %0d mod %0d", bank, vector, win, moderated));
      end
    end else if (first.kind == KIND_ARMED) begin
      observed_moderated[vector] += moderated;
      if (vev_error[bank] || moderated != win || vev_solicited[bank] != solicited_any || !vector_matches(first, vector)) begin
        fail($sformatf("bank %0d moderated event: vector %0d win %0d mod %0d sol %0b, expected vector %0d queue %0d sol %0b",
                       bank, vector, win, moderated, vev_solicited[bank], first.vector, first.queue, solicited_any));
      end
    end else if (first.kind == KIND_PLAIN) begin
      observed_plain[vector] += win;
      if (vev_error[bank] || moderated != 0 || vev_solicited[bank] || !vector_matches(first, vector)) begin
        fail($sformatf("bank %0d plain event: vector %0d win %0d mod %0d, expected vector %0d queue %0d",
                       bank, vector, win, moderated, first.vector, first.queue));
      end
    end else begin
      fail($sformatf("bank %0d completion event where an arm event of queue %0d was expected", bank, first.queue));
    end
    if (bytes != bytes_sum) begin
      fail($sformatf("bank %0d event bytes %0h, expected %0h", bank, bytes, bytes_sum));
    end
  endfunction

  // stimulus
  logic [63:0]  cpl_stream [$];
  logic [31:0]  db_stream [$];
  logic [95:0]  pair_stream [$];
  int           cpl_rate = 100;
  int           db_rate = 100;
  int           ready_rate = 100;
  logic [3:0]   ready_hold_low = '0;

  longint cpl_accepted = 0;
  longint db_accepted = 0;
  longint stall_cycles = 0;
  longint dropped_seen = 0;
  longint accept_cycle = -1;
  longint first_event_cycle = -1;

  always @(posedge clk) begin
    bit cpl_taken;
    bit db_taken;
    bit cpl_busy;
    bit db_busy;
    cycle <= cycle + 1;
    if (rst || init_active) begin
      cpl_valid <= 1'b0;
      db_valid <= 1'b0;
      if (cpl_ready || db_ready) begin
        fail("ready high during reset or initialization");
      end
    end else begin
      cpl_taken = cpl_valid && cpl_ready;
      db_taken = db_valid && db_ready;
      if (cpl_valid && !cpl_ready) begin
        stall_cycles++;
      end
      if (cpl_taken) begin
        model_completion(cpl_data);
        cpl_accepted++;
        accept_cycle = cycle;
      end
      if (db_taken) begin
        model_doorbell(db_data);
        db_accepted++;
      end
      cpl_busy = cpl_valid && !cpl_taken;
      db_busy = db_valid && !db_taken;
      if (!cpl_busy && !db_busy && pair_stream.size() > 0) begin
        logic [95:0] pair;
        pair = pair_stream.pop_front();
        cpl_valid <= 1'b1;
        cpl_data <= pair[95:32];
        db_valid <= 1'b1;
        db_data <= pair[31:0];
      end else begin
        if (!cpl_busy) begin
          if (cpl_stream.size() > 0 && $urandom_range(99) < cpl_rate) begin
            cpl_valid <= 1'b1;
            cpl_data <= cpl_stream.pop_front();
          end else begin
            cpl_valid <= 1'b0;
            cpl_data <= {$urandom, $urandom};
          end
        end
        if (!db_busy) begin
          if (db_stream.size() > 0 && $urandom_range(99) < db_rate) begin
            db_valid <= 1'b1;
            db_data <= db_stream.pop_front();
          end else begin
            db_valid <= 1'b0;
            db_data <= $urandom;
          end
        end
      end
    end
  end

  // event monitor and vev_ready
  logic [3:0]  held_valid;
  logic [75:0] held_event [4];

  always @(posedge clk) begin
    if (!rst) begin
      dropped_seen += longint'(dropped_count);
      for (int b = 0; b < 4; b++) begin
        logic [75:0] now_event;
        now_event = {vev_vector[b], vev_win_events[b], vev_win_bytes[b], vev_mod_events[b], vev_solicited[b], vev_error[b]};
        if (held_valid[b] && (!vev_valid[b] || now_event != held_event[b])) begin
          fail($sformatf("bank %0d event changed or withdrawn before it was taken", b));
        end
        held_valid[b] <= vev_valid[b] && !vev_ready[b];
        held_event[b] <= now_event;
        if (vev_valid[b] && vev_ready[b]) begin
          check_event(b);
        end
        if (vev_valid[b] && first_event_cycle < 0) begin
          first_event_cycle = cycle;
        end
        vev_ready[b] <= !ready_hold_low[b] && ($urandom_range(99) < ready_rate);
      end
    end else begin
      held_valid <= '0;
      vev_ready <= '0;
    end
  end

  // coverage of the hazards
  int forwarded [4];
  int spare_used [4];
  int error_behind_write [2];
  bit field_write_in_s3 [4];

  initial begin
    error_behind_write[0] = 0;
    error_behind_write[1] = 0;
  end

  for (genvar b = 0; b < 4; b++) begin : g_cover
    initial begin
      forwarded[b] = 0;
      spare_used[b] = 0;
    end
    always @(posedge clk) begin
      if (u_qctx.g_bank[b].u_bank.s1_valid && u_qctx.g_bank[b].u_bank.s1_forward) begin
        forwarded[b]++;
      end
      // an error completion that takes its context from the field write ahead of it
      if (u_qctx.g_bank[b].u_bank.s1_valid && u_qctx.g_bank[b].u_bank.s1_forward
          && u_qctx.g_bank[b].u_bank.s1_same_half && field_write_in_s3[b]
          && u_qctx.g_bank[b].u_bank.s1_kind == 2'd0 && u_qctx.g_bank[b].u_bank.s1_error) begin
        error_behind_write[u_qctx.g_bank[b].u_bank.s1_enable]++;
      end
      field_write_in_s3[b] <= u_qctx.g_bank[b].u_bank.s2_valid && u_qctx.g_bank[b].u_bank.s2_kind == 2'd2
                              && u_qctx.g_bank[b].u_bank.s2_cmd == 2'd1;
      if (!u_qctx.g_bank[b].u_bank.u_events.room) begin
        spare_used[b]++;
      end
    end
  end

  // indirect port
  // the command is driven and its result sampled at the falling edge, away from the flops
  int ind_requests = 0;
  int ind_dones = 0;
  bit ind_outstanding = 1'b0;

  always @(negedge clk) begin
    if (ind_done) begin
      ind_dones++;
      if (!ind_outstanding) begin
        fail("ind_done without a request");
      end
    end
  end

  task automatic indirect(input logic [1:0] cmd, input int index, input logic [63:0] wdata,
                          output logic [63:0] rdata, input bit apply = 1'b1);
    int waited;
    @(negedge clk);
    ind_valid = 1'b1;
    ind_cmd = cmd;
    ind_index = 11'(index);
    ind_wdata = wdata;
    ind_requests++;
    ind_outstanding = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!ind_done && waited < 5000);
    if (!ind_done) begin
      fail($sformatf("indirect command %0d to queue %0d never completed", cmd, index));
    end
    rdata = ind_rdata;
    @(negedge clk);
    ind_outstanding = 1'b0;
    ind_valid = 1'b0;
    ind_wdata = {$urandom, $urandom};
    if (apply) begin
      touched[index] = 1'b1;
      if (cmd == 2'd1) begin
        model_context[index][0] = wdata[0];
        model_context[index][12:3] = wdata[12:3];
      end else if (cmd == 2'd2) begin
        model_context[index] = {wdata[63:16], 3'd0, wdata[12:0]};
      end
    end
  endtask

  task automatic set_queue(input int queue, input bit enable, input int vector);
    logic [63:0] unused;
    indirect(2'd1, queue, {51'd0, 10'(vector), 2'b00, enable}, unused);
  endtask

  function automatic logic [63:0] completion(input int queue, input logic [31:0] bytes,
                                             input bit error = 0, input bit solicited = 0);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[10:0] = 11'(queue);
    data[47:16] = bytes;
    data[48] = error;
    data[49] = solicited;
    return data;
  endfunction

  function automatic logic [31:0] doorbell(input int queue, input int operation, input int consumed);
    logic [31:0] data;
    data = $urandom;
    data[10:0] = 11'(queue);
    data[12:11] = 2'(operation);
    data[31:16] = 16'(consumed);
    return data;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // waits until every stimulus is taken and every expected event has left
  task automatic drain(input string name);
    int waited;
    int saved_rate;
    saved_rate = ready_rate;
    waited = 0;
    while ((cpl_stream.size() > 0 || db_stream.size() > 0 || pair_stream.size() > 0 || cpl_valid || db_valid)
           && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    ready_hold_low = '0;
    ready_rate = 100;
    waited = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) > 0
           && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    for (int b = 0; b < 4; b++) begin
      if (expected[b].size() != 0) begin
        fail($sformatf("%s: %0d events of bank %0d never arrived", name, expected[b].size(), b));
        expected[b].delete();
      end
    end
    if (dropped_seen != dropped_expected) begin
      fail($sformatf("%s: dropped %0d, expected %0d", name, dropped_seen, dropped_expected));
      dropped_seen = dropped_expected;
    end
    ready_rate = saved_rate;
  endtask

  task automatic check_contexts(input string name);
    logic [63:0] value;
    int checked;
    checked = 0;
    for (int q = 0; q < 2048; q++) begin
      if (touched[q]) begin
        indirect(2'd0, q, 64'd0, value, 1'b0);
        checked++;
        if (value !== model_context[q]) begin
          fail($sformatf("%s: state of queue %0d is %016h, expected %016h", name, q, value, model_context[q]));
        end
      end
    end
    $display("%s: %0d contexts checked", name, checked);
  endtask

  // queue sets
  // queues q and q ^ 4 share a row, so their updates exercise the row forwarding
  int pool [$];

  initial begin
    logic [63:0] value;
    int          q;
    int          previous;
    longint      start_cycle;
    longint      start_accepted;
    longint      start_db;
    int          errors_before;
    int          errors_taken;
    int          plain_before;
    longint      start_stall;
    int          vector_of [2048];

    rst = 1'b1;
    init_active = 1'b1;
    init_row = '0;
    cfg_enable = 1'b1;
    ind_valid = 1'b0;
    ind_index = '0;
    ind_cmd = '0;
    ind_wdata = '0;
    cpl_valid = 1'b0;
    db_valid = 1'b0;
    for (int i = 0; i < 2048; i++) begin
      model_context[i] = '0;
      touched[i] = 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      observed_arm_events[i] = 0;
      observed_plain[i] = 0;
      observed_moderated[i] = 0;
    end

    // reset and initialization
    wait_cycles(5);
    @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < 256; i++) begin
      init_row = 8'(i);
      @(negedge clk);
    end
    init_active = 1'b0;
    wait_cycles(3);

    // contexts are zero after initialization
    for (int i = 0; i < 16; i++) begin
      q = (i * 131) % 2048;
      touched[q] = 1'b1;
    end
    check_contexts("initial");

    // queue pool: rows shared by both contexts in every bank
    for (int i = 0; i < 16; i++) begin
      pool.push_back(i);
    end
    for (int i = 0; i < 8; i++) begin
      pool.push_back(2040 + i);
    end
    for (int i = 0; i < 8; i++) begin
      pool.push_back(600 + 8 * i + i % 4);
    end
    foreach (pool[i]) begin
      vector_of[pool[i]] = 1 + $urandom_range(299);
      set_queue(pool[i], (i % 11) != 5, vector_of[pool[i]]);
    end

    // latency with idle banks
    q = 1;
    first_event_cycle = -1;
    cpl_stream.push_back(completion(q, 32'd64));
    drain("latency");
    $display("latency: accepted at cycle %0d, vev_valid seen at cycle %0d (%0d cycles)",
             accept_cycle, first_event_cycle, first_event_cycle - accept_cycle);
    if (first_event_cycle - accept_cycle != 4) begin
      fail($sformatf("latency %0d cycles, expected 4", first_event_cycle - accept_cycle));
    end

    // random traffic
    cpl_rate = 70;
    db_rate = 20;
    ready_rate = 75;
    previous = pool[0];
    for (int i = 0; i < 6000; i++) begin
      logic [31:0] bytes;
      q = ($urandom_range(99) < 45) ? previous : pool[$urandom_range(pool.size() - 1)];
      previous = q;
      bytes = ($urandom_range(99) < 3) ? 32'hffff_ff00 + $urandom_range(255) : 32'($urandom_range(9000));
      cpl_stream.push_back(completion(q, bytes, $urandom_range(99) < 4, $urandom_range(99) < 10));
      if ($urandom_range(99) < 30) begin
        db_stream.push_back(doorbell(pool[$urandom_range(pool.size() - 1)], $urandom_range(99) < 60 ? 0 : $urandom_range(3),
                                     $urandom_range(99) < 50 ? 0 : $urandom_range(40)));
      end
    end
    drain("random");
    check_contexts("random");
    $display("random: %0d completions, %0d doorbells, %0d events, %0d merged (largest %0d)",
             cpl_accepted, db_accepted, events_seen, merged_events, max_merge);
    $display("random: forwarded reads per bank %0d %0d %0d %0d, cycles with the event spare in use %0d %0d %0d %0d",
             forwarded[0], forwarded[1], forwarded[2], forwarded[3],
             spare_used[0], spare_used[1], spare_used[2], spare_used[3]);
    $display("random: %0d error completions on disabled queues", disabled_errors);
    for (int b = 0; b < 4; b++) begin
      if (forwarded[b] == 0 || spare_used[b] == 0 || merged_events == 0) begin
        fail($sformatf("random traffic missed a hazard in bank %0d", b));
      end
    end
    if (disabled_errors == 0) begin
      fail("random traffic sent no error completion to a disabled queue");
    end

    // arm on an armed queue sends nothing, arm after completions while disarmed sends one
    q = 17;
    vector_of[q] = 901;
    set_queue(q, 1'b1, 901);
    db_stream.push_back(doorbell(q, 0, 0));
    drain("arm setup");
    for (int i = 0; i < 3; i++) begin
      cpl_stream.push_back(completion(q, 32'd100));
    end
    drain("armed completions");
    db_stream.push_back(doorbell(q, 0, 0));
    drain("arm on armed queue");
    if (observed_arm_events[901] != 0 || observed_moderated[901] != 3) begin
      fail($sformatf("arm on an armed queue: %0d arm events, %0d moderated", observed_arm_events[901], observed_moderated[901]));
    end
    db_stream.push_back(doorbell(q, 1, 0));
    drain("disarm");
    for (int i = 0; i < 2; i++) begin
      cpl_stream.push_back(completion(q, 32'd100));
    end
    drain("disarmed completions");
    db_stream.push_back(doorbell(q, 0, 0));
    drain("arm after completions");
    db_stream.push_back(doorbell(q, 0, 0));
    drain("second arm");
    if (observed_arm_events[901] != 1 || observed_plain[901] != 2) begin
      fail($sformatf("arm after completions: %0d arm events, %0d plain", observed_arm_events[901], observed_plain[901]));
    end
    $display("arm: %0d moderated, %0d plain, %0d arm events on vector 901",
             observed_moderated[901], observed_plain[901], observed_arm_events[901]);

    // completion and doorbell on one queue in one cycle: completion first
    q = 25;
    set_queue(q, 1'b1, 902);
    drain("pair setup");
    pair_stream.push_back({completion(q, 32'd7), doorbell(q, 0, 0)});
    drain("pair");
    check_contexts("pair");
    if (observed_plain[902] != 1 || observed_arm_events[902] != 1 || model_context[q][31:16] != 16'd1) begin
      fail($sformatf("completion and doorbell in one cycle: %0d plain, %0d arm events",
                     observed_plain[902], observed_arm_events[902]));
    end

    // pending modulo 65,536
    q = 33;
    set_queue(q, 1'b1, 903);
    for (int i = 0; i < 65537; i++) begin
      cpl_stream.push_back(completion(q, 32'h0001_0000));
    end
    cpl_rate = 100;
    drain("wrap completions");
    db_stream.push_back(doorbell(q, 0, 65535));
    drain("wrap arm");
    indirect(2'd0, q, 64'd0, value, 1'b0);
    $display("wrap: pending %0d after 65537 completions and arm with consumed 65535, %0d arm events",
             value[31:16], observed_arm_events[903]);
    if (value[31:16] != 16'd2 || observed_arm_events[903] != 1 || observed_plain[903] != 65537) begin
      fail("pending count modulo 65,536");
    end
    check_contexts("wrap");

    // merge cap: a waiting head keeps taking completions of its queue up to 255
    q = 9;
    ready_hold_low[1] = 1'b1;
    cpl_rate = 100;
    for (int i = 0; i < 900; i++) begin
      cpl_stream.push_back(completion(q, 32'd3));
    end
    cpl_stream.push_back(completion(q, 32'd3, 1'b1));
    for (int i = 0; i < 3; i++) begin
      cpl_stream.push_back(completion(q, 32'd3));
    end
    start_accepted = cpl_accepted;
    max_merge = 0;
    wait_cycles(1000);
    $display("merge cap: %0d of 904 completions of one queue taken while its bank is held", cpl_accepted - start_accepted);
    if (cpl_accepted - start_accepted < 900 || cpl_accepted - start_accepted > 902) begin
      fail("completions of one queue do not merge into a waiting entry, or an error completion merged");
    end
    ready_hold_low = '0;
    drain("merge cap");
    $display("merge cap: largest merged event %0d", max_merge);
    if (max_merge != 255) begin
      fail($sformatf("largest merged event %0d, expected 255", max_merge));
    end

    // disabled queue drops, held back behind two events so that they merge; its error
    // completions wait behind them for the stalled event channel, report, and leave the context alone
    q = 41;
    set_queue(q, 1'b1, 904);
    db_stream.push_back(doorbell(q, 0, 0));
    drain("disabled queue setup");
    cpl_stream.push_back(completion(q, 32'd6));
    drain("disabled queue setup");
    db_stream.push_back(doorbell(q, 1, 0));
    drain("disabled queue setup");
    cpl_stream.push_back(completion(q, 32'd7));
    drain("disabled queue setup");
    set_queue(q, 1'b0, 904);
    set_queue(45, 1'b1, 905);
    ready_hold_low[1] = 1'b1;
    cpl_stream.push_back(completion(45, 32'd5));
    cpl_stream.push_back(completion(45, 32'd5));
    wait_cycles(20);
    errors_before = disabled_errors;
    plain_before = observed_plain[904];
    for (int i = 0; i < 600; i++) begin
      cpl_stream.push_back(completion(q, 32'd5));
    end
    cpl_stream.push_back(completion(q, 32'd70, 1'b1, 1'b1));
    cpl_stream.push_back(completion(q, 32'd80, 1'b1));
    db_stream.push_back(doorbell(q, 0, 0));
    start_accepted = dropped_seen;
    wait_cycles(700);
    ready_hold_low = '0;
    start_cycle = cycle;
    while (dropped_seen - start_accepted < 600 && cycle - start_cycle < 1000) begin
      @(posedge clk);
    end
    $display("disabled queue: %0d dropped, counted within %0d cycles of the release",
             dropped_seen - start_accepted, cycle - start_cycle);
    if (cycle - start_cycle > 600 / 3 + 30) begin
      fail("dropped completions counted too slowly");
    end
    drain("disabled queue");
    if (dropped_seen - start_accepted != 600 || observed_plain[904] != plain_before || disabled_errors - errors_before != 2) begin
      fail("disabled queue drops");
    end
    check_contexts("disabled queue");

    // unit disabled
    @(negedge clk);
    cfg_enable = 1'b0;
    wait_cycles(2);
    start_accepted = dropped_seen;
    start_db = events_seen;
    for (int i = 0; i < 40; i++) begin
      cpl_stream.push_back(completion(pool[i % pool.size()], 32'd9, i % 3 == 0));
      db_stream.push_back(doorbell(pool[(i * 7) % pool.size()], 0, 0));
    end
    drain("unit disabled");
    @(negedge clk);
    cfg_enable = 1'b1;
    wait_cycles(2);
    $display("unit disabled: %0d dropped, %0d events", dropped_seen - start_accepted, events_seen - start_db);
    if (dropped_seen - start_accepted != 40 || events_seen != start_db) begin
      fail("unit disabled drops");
    end
    check_contexts("unit disabled");

    // vev_ready held low
    ready_hold_low = 4'hf;
    cpl_rate = 100;
    db_rate = 50;
    for (int i = 0; i < 200; i++) begin
      cpl_stream.push_back(completion(pool[$urandom_range(pool.size() - 1)], 32'($urandom_range(500))));
      if (i % 3 == 0) begin
        db_stream.push_back(doorbell(pool[$urandom_range(pool.size() - 1)], $urandom_range(1), 0));
      end
    end
    start_accepted = cpl_accepted;
    wait_cycles(300);
    $display("held: %0d of 200 completions taken while vev_ready is low", cpl_accepted - start_accepted);
    if (cpl_accepted - start_accepted >= 200 || cpl_ready) begin
      fail("vev_ready held low does not stop the banks");
    end
    // an event may still wait in the skid buffer behind a pair for a full bank queue
    for (int b = 0; b < 4; b++) begin
      if (expected[b].size() > 0 && !vev_valid[b] && bank_valid[b]) begin
        fail($sformatf("bank %0d holds no event while %0d are owed", b, expected[b].size()));
      end
    end
    ready_hold_low = '0;
    drain("held");
    check_contexts("held");

    // field write racing completions and doorbells on the same queue and row
    q = 6;
    race_queue = q;
    race_old_vector = int'(model_context[q][12:3]);
    race_new_vector = 700 + race_old_vector % 100;
    if (!model_context[q][0]) begin
      set_queue(q, 1'b1, race_old_vector);
    end
    race_old_seen = 1'b0;
    race_new_seen = 1'b0;
    cpl_rate = 50;
    db_rate = 30;
    ready_rate = 90;
    for (int i = 0; i < 400; i++) begin
      cpl_stream.push_back(completion((i % 3 == 2) ? q ^ 4 : q, 32'd11));
      if (i % 4 == 0) begin
        db_stream.push_back(doorbell(q, $urandom_range(1), $urandom_range(3)));
      end
    end
    wait_cycles(150);
    indirect(2'd1, q, {51'd0, 10'(race_new_vector), 3'b001}, value, 1'b0);
    drain("race");
    model_context[q][12:3] = 10'(race_new_vector);
    model_context[q][0] = 1'b1;
    $display("race: events of queue %0d carried the old vector: %0b, the new vector: %0b",
             q, race_old_seen, race_new_seen);
    if (!race_old_seen || !race_new_seen) begin
      fail("field write did not race the traffic");
    end
    race_queue = -1;
    check_contexts("race");

    // enable bit toggled by field writes under error completions of the queue, with plain
    // completions of the other queue of its row; every error reports once and none is dropped
    q = 50;
    set_queue(q, 1'b1, 906);
    set_queue(q ^ 4, 1'b1, 907);
    drain("toggle setup");
    toggle_queue = q;
    cpl_rate = 40;
    ready_rate = 90;
    for (int i = 0; i < 900; i++) begin
      cpl_stream.push_back((i % 3 == 2) ? completion(q ^ 4, 32'd11) : completion(q, 32'd3, 1'b1));
    end
    for (int i = 0; i < 40; i++) begin
      wait_cycles($urandom_range(40, 4));
      indirect(2'd1, q, {51'd0, 10'd906, 2'b00, 1'(i % 2)}, value, 1'b0);
    end
    drain("toggle");
    toggle_queue = -1;
    indirect(2'd0, q, 64'd0, value, 1'b0);
    errors_taken = int'(16'(value[31:16] - model_context[q][31:16]));
    $display("toggle: queue %0d took %0d of 600 error completions while enabled; errors read behind the field write of their row: %0d disabled, %0d enabled",
             q, errors_taken, error_behind_write[0], error_behind_write[1]);
    if (value[63:32] != model_context[q][63:32] + 32'(3 * errors_taken) || errors_taken == 0 || errors_taken >= 600) begin
      fail("toggle: pending count and bytes of the toggled queue");
    end
    if (error_behind_write[0] == 0 || error_behind_write[1] == 0) begin
      fail("toggle: no error completion read the row of a field write ahead of it");
    end
    model_context[q][31:16] = value[31:16];
    model_context[q][63:32] = value[63:32];
    check_contexts("toggle");

    // whole-row write
    @(negedge clk);
    cfg_enable = 1'b0;
    wait_cycles(2);
    q = 12;
    indirect(2'd0, q ^ 4, 64'd0, value, 1'b0);
    indirect(2'd2, q, {32'h1234_5678, 16'h00ff, 3'b111, 10'd333, 3'b101}, value);
    @(negedge clk);
    cfg_enable = 1'b1;
    wait_cycles(2);
    check_contexts("whole-row write");
    db_stream.push_back(doorbell(q, 0, 32'h00f0));
    drain("whole-row write");
    if (observed_arm_events[333] != 1) begin
      fail("arm after a whole-row write");
    end
    check_contexts("whole-row arm");

    // throughput, spread over the banks
    ready_rate = 100;
    cpl_rate = 100;
    db_rate = 12;
    for (int i = 0; i < 4000; i++) begin
      int choice;
      choice = $urandom_range(5);
      cpl_stream.push_back(completion(pool[(choice * 4 + i % 4) % 16 + 16 * (choice % 2)], 32'd100));
      if (i % 8 == 0) begin
        db_stream.push_back(doorbell(pool[$urandom_range(pool.size() - 1)], $urandom_range(1), 0));
      end
    end
    wait_cycles(20);
    start_cycle = cycle;
    start_accepted = cpl_accepted;
    start_stall = stall_cycles;
    wait_cycles(3000);
    $display("throughput spread: %0d completions in %0d cycles, %0d stall cycles",
             cpl_accepted - start_accepted, cycle - start_cycle, stall_cycles - start_stall);
    if (cpl_accepted - start_accepted != cycle - start_cycle || stall_cycles != start_stall) begin
      fail("spread completions stalled");
    end
    drain("throughput spread");

    // throughput, one bank, distinct queues with doorbells
    db_rate = 100;
    for (int i = 0; i < 3000; i++) begin
      cpl_stream.push_back(completion(4 * (i % 8), 32'd100));
      if (i % 4 == 0) begin
        db_stream.push_back(doorbell(4 * ((i + 3) % 8), $urandom_range(1), 0));
      end
    end
    wait_cycles(50);
    start_cycle = cycle;
    start_accepted = cpl_accepted;
    start_db = db_accepted;
    wait_cycles(2000);
    $display("throughput one bank: %0d completions and %0d doorbells in %0d cycles",
             cpl_accepted - start_accepted, db_accepted - start_db, cycle - start_cycle);
    // the fill of the bank queue and skid buffer at both ends of the window is allowed for
    if (2 * (cpl_accepted - start_accepted + db_accepted - start_db + 6) < cycle - start_cycle) begin
      fail("one bank below one operation every second cycle");
    end
    drain("throughput one bank");

    // throughput, consecutive completions of one queue
    for (int i = 0; i < 3000; i++) begin
      cpl_stream.push_back(completion(8, 32'd100));
    end
    wait_cycles(50);
    start_cycle = cycle;
    start_accepted = cpl_accepted;
    wait_cycles(2000);
    $display("throughput one queue: %0d completions in %0d cycles",
             cpl_accepted - start_accepted, cycle - start_cycle);
    if (cpl_accepted - start_accepted != cycle - start_cycle) begin
      fail("one queue below one completion a cycle");
    end
    drain("throughput one queue");
    check_contexts("final");

    if (ind_dones != ind_requests) begin
      fail($sformatf("%0d indirect commands, %0d done", ind_requests, ind_dones));
    end
    $display("totals: %0d completions, %0d doorbells, %0d events, %0d dropped, %0d indirect commands",
             cpl_accepted, db_accepted, events_seen, dropped_seen, ind_requests);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "aim_qctx_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL: time-out");
    $fatal(1, "aim_qctx_tb time-out");
  end

endmodule
