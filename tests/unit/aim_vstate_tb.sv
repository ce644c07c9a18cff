`ifndef AIM_ICG_MODEL
`define AIM_ICG_MODEL
// behavioural stand-in for the library clock gate
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA || SE;
  end
  assign GCLK = CLK && enable_latch;
endmodule
`endif

module aim_vstate_tb #(
  parameter int LANES = 2
);

  import aim_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // timer
  logic [15:0] cfg_window = 16'd3;
  logic [14:0] timer_tick;
  logic        timer_close;
  logic        init_active;
  logic [7:0]  init_row;
  logic        init_done;

  aim_timer u_timer (
    .clk          (clk),
    .rst          (rst),
    .cfg_window   (cfg_window),
    .now_tick     (timer_tick),
    .window_close (timer_close),
    .init_active  (init_active),
    .init_row     (init_row),
    .init_done    (init_done)
  );

  // device under test
  logic [14:0]      now_tick = '0;
  logic             window_close = 1'b0;
  logic [3:0]       vev_valid = '0;
  logic [3:0]       vev_ready;
  logic [3:0][9:0]  vev_vector = '0;
  logic [3:0][15:0] vev_win_events = '0;
  logic [3:0][31:0] vev_win_bytes = '0;
  logic [3:0][15:0] vev_mod_events = '0;
  logic [3:0]       vev_solicited = '0;
  logic [3:0]       vev_error = '0;
  logic [3:0]       ins_valid;
  logic [3:0][9:0]  ins_vector;
  logic [3:0][14:0] ins_deadline;
  logic [3:0]       fetch_valid = '0;
  logic [3:0][9:0]  fetch_vector = '0;
  logic [3:0]       fetch_take;
  logic [3:0]       fire_req_valid;
  logic [3:0][31:0] fire_req_data;
  logic [3:0]       credit_held;
  logic [3:0]       credit_use;
  logic [3:0]       credit_free;
  logic             prof_we = 1'b0;
  logic [5:0]       prof_addr = '0;
  logic [17:0]      prof_wdata = '0;
  logic [17:0]      prof_rdata;
  logic             ind_valid = 1'b0;
  logic [9:0]       ind_index = '0;
  logic [1:0]       ind_cmd = '0;
  logic [127:0]     ind_wdata = '0;
  logic             ind_done;
  logic [127:0]     ind_rdata;
  logic             sweep_active;
  logic             overrun_inc;
  logic             fire_valid;
  logic             fire_ready = 1'b1;
  logic [31:0]      fire_data;

  aim_vstate #(
    .LANES (LANES)
  ) u_vstate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .init_active    (init_active),
    .init_row       (init_row),
    .now_tick       (now_tick),
    .window_close   (window_close),
    .vev_valid      (vev_valid),
    .vev_ready      (vev_ready),
    .vev_vector     (vev_vector),
    .vev_win_events (vev_win_events),
    .vev_win_bytes  (vev_win_bytes),
    .vev_mod_events (vev_mod_events),
    .vev_solicited  (vev_solicited),
    .vev_error      (vev_error),
    .ins_valid      (ins_valid),
    .ins_vector     (ins_vector),
    .ins_deadline   (ins_deadline),
    .fetch_valid    (fetch_valid),
    .fetch_vector   (fetch_vector),
    .fetch_take     (fetch_take),
    .fire_req_valid (fire_req_valid),
    .fire_req_data  (fire_req_data),
    .credit_held    (credit_held),
    .credit_use     (credit_use),
    .credit_free    (credit_free),
    .prof_we        (prof_we),
    .prof_addr      (prof_addr),
    .prof_wdata     (prof_wdata),
    .prof_rdata     (prof_rdata),
    .ind_valid      (ind_valid),
    .ind_index      (ind_index),
    .ind_cmd        (ind_cmd),
    .ind_wdata      (ind_wdata),
    .ind_done       (ind_done),
    .ind_rdata      (ind_rdata),
    .sweep_active   (sweep_active),
    .overrun_inc    (overrun_inc)
  );

  aim_fire u_fire (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (fire_req_valid),
    .req_data    (fire_req_data),
    .credit_use  (credit_use),
    .credit_free (credit_free),
    .credit_held (credit_held),
    .fire_valid  (fire_valid),
    .fire_ready  (fire_ready),
    .fire_data   (fire_data)
  );

  // reference model of the vector rows
  logic [127:0] model_row [1024];
  logic [17:0]  model_profile [64];
  int           expected_count [1024][$];
  int           expected_cause [1024][$];
  int           expected_insert [1024][$];
  bit           loose [1024];
  longint       loose_fired [1024];

  function automatic int field(int v, int lsb, int width);
    return int'((model_row[v] >> lsb) & ((128'd1 << width) - 1));
  endfunction

  function automatic void set_field(int v, int lsb, int width, int value);
    logic [127:0] mask;
    mask = ((128'd1 << width) - 1) << lsb;
    model_row[v] = (model_row[v] & ~mask) | ((128'(value) << lsb) & mask);
  endfunction

  function automatic void expect_fire(int v, int count, int cause);
    expected_count[v].push_back(count);
    expected_cause[v].push_back(cause);
  endfunction

  function automatic void model_event(int v, int win, longint bytes, int moderated, bit solicited, bit error);
    int events;
    int pending;
    int sum;
    int threshold;
    int time_threshold;
    int deadline;
    bit sol;
    longint byte_sum;
    events = field(v, ROW_WIN_EVENTS_LSB, 16) + win;
    set_field(v, ROW_WIN_EVENTS_LSB, 16, events > 65535 ? 65535 : events);
    byte_sum = longint'(field(v, ROW_WIN_BYTES_LSB, 24)) + bytes;
    set_field(v, ROW_WIN_BYTES_LSB, 24, byte_sum > 64'hFFFFFF ? 32'hFFFFFF : int'(byte_sum));
    sol = solicited && moderated != 0;
    if (v == 0) begin
      if (error || moderated != 0) expect_fire(0, error ? 1 : moderated, CAUSE_ERROR);
      return;
    end
    if (moderated == 0) return;
    pending = field(v, ROW_PENDING_LSB, 16);
    sum = pending + moderated;
    if (sum > 65535) sum = 65535;
    threshold = field(v, ROW_COUNT_THR_LSB, 8);
    if (threshold == 0) threshold = 1;
    if (sum >= threshold || sol) begin
      expect_fire(v, sum, sol ? CAUSE_SOLICITED : CAUSE_COUNT);
      set_field(v, ROW_PENDING_LSB, 16, 0);
      return;
    end
    if (pending == 0) begin
      time_threshold = field(v, ROW_TIME_THR_LSB, 10);
      if (time_threshold < 32) time_threshold = 32;
      deadline = (int'(now_tick) + time_threshold) % 32768;
      set_field(v, ROW_DEADLINE_LSB, 15, deadline);
      if (field(v, ROW_IN_HEAP_BIT, 1) == 0) begin
        set_field(v, ROW_IN_HEAP_BIT, 1, 1);
        expected_insert[v].push_back(deadline);
      end
    end
    set_field(v, ROW_PENDING_LSB, 16, sum);
  endfunction

  function automatic bit passed(int deadline, int tick);
    int ahead;
    ahead = (deadline - tick) & 32'h7FFF;
    return !(ahead >= 1 && ahead <= 1023);
  endfunction

  function automatic void model_check(int v);
    int pending;
    int deadline;
    pending = field(v, ROW_PENDING_LSB, 16);
    deadline = field(v, ROW_DEADLINE_LSB, 15);
    if (pending == 0) begin
      set_field(v, ROW_IN_HEAP_BIT, 1, 0);
    end else if (passed(deadline, int'(now_tick))) begin
      expect_fire(v, pending, CAUSE_TIME);
      set_field(v, ROW_PENDING_LSB, 16, 0);
      set_field(v, ROW_IN_HEAP_BIT, 1, 0);
    end else begin
      expected_insert[v].push_back(deadline);
    end
  endfunction

  function automatic void model_sweep_row(int v);
    int e, b, a, y, band, entry;
    e = field(v, ROW_WIN_EVENTS_LSB, 16);
    b = field(v, ROW_WIN_BYTES_LSB, 24);
    a = field(v, ROW_EVENT_AVG_LSB, 16);
    y = field(v, ROW_BYTE_AVG_LSB, 16);
    a = a - a / 8 + e / 8;
    y = y - y / 8 + (b / 256) / 8;
    band = 0;
    for (int k = 0; k < 16; k++) if (a >= (1 << k)) band = k / 2;
    entry = int'(model_profile[field(v, ROW_PROFILE_LSB, 3) * 8 + band]);
    set_field(v, ROW_WIN_EVENTS_LSB, 16, 0);
    set_field(v, ROW_WIN_BYTES_LSB, 24, 0);
    set_field(v, ROW_EVENT_AVG_LSB, 16, a);
    set_field(v, ROW_BYTE_AVG_LSB, 16, y);
    set_field(v, ROW_BAND_LSB, 3, band);
    set_field(v, ROW_COUNT_THR_LSB, 8, entry & 255);
    set_field(v, ROW_TIME_THR_LSB, 10, entry >> 8);
  endfunction

  // event channels
  typedef struct {
    int     vector;
    int     win;
    longint bytes;
    int     moderated;
    bit     solicited;
    bit     error;
  } event_t;

  event_t channel_queue [4][$];
  int     accept_cycle [4];
  int     channel_stalls = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (vev_valid[c] && vev_ready[c]) begin
        void'(channel_queue[c].pop_front());
        accept_cycle[c] = cycle;
      end else if (vev_valid[c]) begin
        channel_stalls++;
      end
    end
  end

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (channel_queue[c].size() != 0) begin
        vev_valid[c] <= 1'b1;
        vev_vector[c] <= 10'(channel_queue[c][0].vector);
        vev_win_events[c] <= 16'(channel_queue[c][0].win);
        vev_win_bytes[c] <= 32'(channel_queue[c][0].bytes);
        vev_mod_events[c] <= 16'(channel_queue[c][0].moderated);
        vev_solicited[c] <= channel_queue[c][0].solicited;
        vev_error[c] <= channel_queue[c][0].error;
      end else begin
        vev_valid[c] <= 1'b0;
      end
    end
  end

  task automatic send(int c, int v, int win, longint bytes, int moderated, bit solicited = 0, bit error = 0, bit apply = 1);
    event_t e;
    e.vector = v;
    e.win = win;
    e.bytes = bytes;
    e.moderated = moderated;
    e.solicited = solicited;
    e.error = error;
    channel_queue[c].push_back(e);
    if (apply) model_event(v, win, bytes, moderated, solicited, error);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      if (vev_valid != 0 || fire_valid || fetch_valid != 0 || ind_valid || sweep_active) quiet = 0;
      else quiet++;
    end
  endtask

  // fire sink and scoreboard
  int  fires = 0;
  bit  fire_was_stalled = 1'b0;
  logic [31:0] stalled_data;

  always @(posedge clk) begin
    if (fire_was_stalled && (!fire_valid || fire_data != stalled_data)) begin
      fail("fire request changed before it was taken");
    end
    fire_was_stalled = fire_valid && !fire_ready;
    stalled_data = fire_data;
    if (fire_valid && fire_ready) begin
      int v, count, cause;
      v = int'(fire_data[FIRE_VECTOR_LSB +: 10]);
      count = int'(fire_data[FIRE_COUNT_LSB +: 16]);
      cause = int'(fire_data[FIRE_CAUSE_LSB +: 2]);
      fires++;
      if (fire_data[31:28] != 4'd0) fail("fire request has unused bits set");
      if (loose[v]) begin
        loose_fired[v] += count;
      end else if (expected_count[v].size() == 0) begin
        fail($sformatf("unexpected fire vector %0d count %0d cause %0d", v, count, cause));
      end else begin
        int want_count, want_cause;
        want_count = expected_count[v].pop_front();
        want_cause = expected_cause[v].pop_front();
        if (count != want_count || cause != want_cause)
          fail($sformatf("fire vector %0d count %0d cause %0d, expected count %0d cause %0d", v, count, cause, want_count, want_cause));
      end
    end
  end

  // heap stand-in
  bit heap_entry [1024];
  int heap_deadline [1024];
  bit owed [1024];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ins_valid[b]) begin
        int v, d;
        v = int'(ins_vector[b]);
        d = int'(ins_deadline[b]);
        if (v % 4 != b) fail($sformatf("insert of vector %0d from bank %0d", v, b));
        if (v == 0) fail("insert for the error vector");
        if (heap_entry[v] || owed[v]) fail($sformatf("second deadline entry for vector %0d", v));
        if (!loose[v]) begin
          if (expected_insert[v].size() == 0) fail($sformatf("unexpected insert vector %0d deadline %0d", v, d));
          else begin
            int want;
            want = expected_insert[v].pop_front();
            if (want != d) fail($sformatf("insert vector %0d deadline %0d, expected %0d", v, d, want));
          end
        end
        heap_entry[v] = 1'b1;
        heap_deadline[v] = d;
      end
      if (fetch_take[b]) begin
        int v;
        v = int'(fetch_vector[b]);
        if (!fetch_valid[b]) fail("fetch taken while not valid");
        owed[v] = 1'b0;
        if (!loose[v]) model_check(v);
      end
    end
    for (int v = 1; v < 1024; v++) begin
      if (heap_entry[v] && passed(heap_deadline[v], int'(now_tick))) begin
        heap_entry[v] = 1'b0;
        owed[v] = 1'b1;
      end
    end
  end

  bit fetch_hold = 1'b0;

  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      fetch_valid[b] <= 1'b0;
      if (!fetch_hold) begin
        for (int v = 1023 - (3 - b); v >= 0; v -= 4) begin
          if (owed[v]) begin
            fetch_valid[b] <= 1'b1;
            fetch_vector[b] <= 10'(v);
          end
        end
      end
    end
  end

  // indirect access and profile port
  task automatic indirect(int v, int command, logic [127:0] data, output logic [127:0] result);
    @(negedge clk);
    ind_valid = 1'b1;
    ind_index = 10'(v);
    ind_cmd = 2'(command);
    ind_wdata = data;
    @(posedge clk);
    while (!ind_done) @(posedge clk);
    result = ind_rdata;
    @(negedge clk);
    ind_valid = 1'b0;
  endtask

  task automatic check_row(int v, string label);
    logic [127:0] row;
    indirect(v, 0, '0, row);
    if (row !== model_row[v]) begin
      fail($sformatf("%s: row %0d is %032h, expected %032h", label, v, row, model_row[v]));
    end
  endtask

  task automatic write_row(int v, logic [127:0] data);
    logic [127:0] row;
    indirect(v, 2, data, row);
    model_row[v][95:0] = data[95:0];
  endtask

  task automatic write_select(int v, int select);
    logic [127:0] row;
    logic [127:0] data;
    data = '1;
    data[ROW_PROFILE_LSB +: 3] = 3'(select);
    indirect(v, 1, data, row);
    set_field(v, ROW_PROFILE_LSB, 3, select);
  endtask

  task automatic write_profile(int index, int count, int time_threshold);
    @(negedge clk);
    prof_we = 1'b1;
    prof_addr = 6'(index);
    prof_wdata = {10'(time_threshold), 8'(count)};
    @(negedge clk);
    prof_we = 1'b0;
    model_profile[index] = {10'(time_threshold), 8'(count)};
  endtask

  // thresholds set through a whole-row write, other fields kept
  task automatic set_thresholds(int v, int count, int time_threshold);
    logic [127:0] data;
    data = model_row[v];
    data[ROW_COUNT_THR_LSB +: 8] = 8'(count);
    data[ROW_TIME_THR_LSB +: 10] = 10'(time_threshold);
    write_row(v, data);
  endtask

  task automatic close_window();
    @(negedge clk);
    window_close = 1'b1;
    @(negedge clk);
    window_close = 1'b0;
    for (int v = 0; v < 1024; v++) model_sweep_row(v);
  endtask

  task automatic advance(int ticks);
    @(negedge clk);
    now_tick = now_tick + 15'(ticks);
  endtask

  // latency of a lone error event, from acceptance to the first cycle of fire_valid
  int latency_min = 1000;
  int latency_max = 0;

  task automatic measure_latency(int c, int skew);
    int start;
    idle(skew);
    send(c, 0, 1, 64, 0, 0, 1);
    @(posedge clk);
    while (!(vev_valid[c] && vev_ready[c])) @(posedge clk);
    start = cycle;
    @(posedge clk);
    while (!fire_valid) @(posedge clk);
    if (cycle - start > latency_max) latency_max = cycle - start;
    if (cycle - start < latency_min) latency_min = cycle - start;
    idle(4);
  endtask

  // sweep under spread traffic
  // With every bank busy in one of its two read slots, each bank has one idle read
  // slot in four cycles for its 256 rows, 1,024 cycles. With one lane the two banks
  // of a read phase may meet their events in the same slot and then share one lane
  // start in four cycles, 2,048 cycles for their 512 rows. The bounds add 64 cycles
  // for the pipeline and the start of the traffic.
  localparam int SWEEP_BOUND = (LANES == 2) ? 1_024 + 64 : 2_048 + 64;
  // rows 200 to 207 of each bank take the traffic
  localparam int TRAFFIC_ROW = 200;
  int sweep_worst = 0;
  bit traffic_run = 1'b0;

  task automatic sweep_under_traffic(int order);
    int bank_of_slot [4];
    int pool [$];
    int rest;
    int close_cycle;
    int length;
    int stalls_before;
    int k;
    logic [127:0] row;
    // the order-th permutation of the four banks over the four cycles
    pool = '{0, 1, 2, 3};
    rest = order;
    for (int s = 0; s < 4; s++) begin
      int pick;
      pick = rest % (4 - s);
      rest = rest / (4 - s);
      bank_of_slot[s] = pool[pick];
      pool.delete(pick);
    end
    drain();
    stalls_before = channel_stalls;
    traffic_run = 1'b1;
    fork
      begin
        // cycle 4n + s carries an event of bank bank_of_slot[s] on channel s
        @(posedge clk);
        while (cycle % 4 != 3) @(posedge clk);
        k = 0;
        while (traffic_run) begin
          @(posedge clk);
          #2;
          send(k % 4, 4 * (TRAFFIC_ROW + (k / 4) % 8) + bank_of_slot[k % 4], 1, 128, 0, 0, 0, 0);
          k++;
        end
      end
      begin
        idle(200);
        @(negedge clk);
        window_close = 1'b1;
        close_cycle = cycle;
        @(negedge clk);
        window_close = 1'b0;
        for (int v = 0; v < 1024; v++) model_sweep_row(v);
        @(posedge clk);
        while (sweep_active && cycle - close_cycle <= SWEEP_BOUND) @(posedge clk);
        length = cycle - close_cycle;
        if (sweep_active) fail($sformatf("sweep with banks %0d %0d %0d %0d on cycles 0 to 3 not ended %0d cycles after the close",
                                         bank_of_slot[0], bank_of_slot[1], bank_of_slot[2], bank_of_slot[3], length));
        if (length > sweep_worst) sweep_worst = length;
        idle(16);
        traffic_run = 1'b0;
      end
    join
    drain();
    if (channel_stalls != stalls_before)
      fail($sformatf("spread traffic stalled the channels %0d times", channel_stalls - stalls_before));
    // which window each event fell in depends on when its row was swept, so the
    // traffic's rows are taken from the design
    for (int r = TRAFFIC_ROW; r < TRAFFIC_ROW + 8; r++) begin
      for (int b = 0; b < 4; b++) begin
        indirect(4 * r + b, 0, '0, row);
        model_row[4 * r + b] = row;
      end
    end
  endtask

  // timer checks
  int tick_seen = 0;
  int last_tick_cycle = -1;
  int close_seen = 0;
  int last_close_cycle = -1;
  int init_cycles = 0;
  int init_done_cycle = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (init_active) begin
        if (int'(init_row) != init_cycles) fail("init row out of sequence");
        init_cycles++;
        if (vev_ready != 0) fail("vev_ready high during initialization");
      end
      if (init_done && init_done_cycle < 0) init_done_cycle = cycle;
      if (init_active && init_done) fail("init_active and init_done both high");
    end
  end

  logic [14:0] previous_tick = '0;
  always @(posedge clk) begin
    if (!rst && timer_tick != previous_tick) begin
      int gap;
      gap = (last_tick_cycle < 0) ? cycle - init_done_cycle : cycle - last_tick_cycle;
      if (timer_tick != previous_tick + 15'd1) fail("tick skipped");
      if (gap != 512) fail($sformatf("tick after %0d cycles", gap));
      last_tick_cycle = cycle;
      tick_seen++;
    end
    previous_tick = timer_tick;
    if (!rst && timer_close) begin
      if (last_close_cycle >= 0 && cycle - last_close_cycle != 16 * 512)
        fail($sformatf("window close after %0d cycles", cycle - last_close_cycle));
      last_close_cycle = cycle;
      close_seen++;
    end
  end

  int overruns = 0;
  always @(posedge clk) if (overrun_inc) overruns++;

  // tests
  initial begin
    logic [127:0] row;
    logic [127:0] data;
    int base;
    int total;
    int events_before;

    for (int v = 0; v < 1024; v++) model_row[v] = '0;
    for (int i = 0; i < 64; i++) model_profile[i] = {10'd32, 8'd1};

    idle(5);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    while (init_active) @(posedge clk);
    if (init_cycles != 256) fail($sformatf("initialization took %0d cycles", init_cycles));
    idle(4);
    if (vev_ready != 4'hF) fail("vev_ready low after initialization");
    if (prof_rdata != {10'd32, 8'd1}) fail("profile entry reset value");

    // latency, both slot phases
    $display("test latency");
    for (int k = 0; k < 8; k++) measure_latency(k % 4, k % 3);
    drain();
    if (latency_min != 4) fail($sformatf("best latency %0d cycles, expected 4", latency_min));
    if (latency_max > 5) fail($sformatf("worst latency %0d cycles, expected at most 5", latency_max));

    // a zero row fires each moderated event, plain events only count
    $display("test zero row");
    send(1, 5, 1, 1500, 1);
    send(2, 6, 1, 3000, 0);
    send(3, 6, 1, 3000, 0, 1);
    drain();
    check_row(5, "zero row");
    check_row(6, "plain events");

    // error vector
    $display("test error vector");
    send(0, 0, 1, 100, 0, 0, 1);
    send(1, 0, 0, 0, 1);
    send(2, 0, 1, 200, 0);
    send(3, 0, 1, 300, 1, 1);
    drain();
    check_row(0, "error vector");

    // profile table port and window close with averages, band and profile load
    $display("test window close");
    for (int i = 0; i < 64; i++) write_profile(i, (i * 37 + 5) % 256, (i * 53 + 11) % 1024);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      prof_addr = 6'(i);
      @(posedge clk);
      if (prof_rdata != model_profile[i]) fail($sformatf("profile entry %0d reads %05h", i, prof_rdata));
    end
    write_select(9, 3);
    write_select(10, 5);
    write_select(11, 7);
    write_select(12, 1);
    send(0, 9, 40, 100000, 0);
    send(1, 10, 20000, 5000000, 0);
    send(2, 11, 65535, 16777215, 0);
    send(3, 12, 300, 300000, 0);
    send(0, 12, 300, 300000, 0);
    drain();
    close_window();
    drain();
    for (int v = 0; v < 16; v++) check_row(v, "window close");
    send(1, 10, 1000, 1000, 0);
    drain();
    close_window();
    drain();
    check_row(10, "second window close");

    // merged group reaches the threshold while its bank waits for a credit
    $display("test merged group");
    set_thresholds(8, 10, 100);
    fire_ready = 1'b0;
    for (int k = 0; k < 8; k++) send(k % 2, 0, 1, 64, 0, 0, 1);
    idle(30);
    send(2, 8, 4, 400, 4, 0, 0, 0);
    send(3, 8, 4, 400, 4, 0, 0, 0);
    send(2, 8, 4, 400, 4, 0, 0, 0);
    send(3, 8, 1, 100, 0, 1, 0, 0);
    idle(20);
    model_event(8, 13, 1300, 12, 0, 0);
    fire_ready = 1'b1;
    drain();
    check_row(8, "merged group");

    // a later event of the head vector queued behind a solicited group of that vector
    $display("test merge order");
    set_thresholds(61, 200, 100);
    fire_ready = 1'b0;
    for (int k = 0; k < 9; k++) send(k % 2, 0, 1, 64, 0, 0, 1);
    idle(30);
    send(2, 73, 1, 10, 1);
    idle(10);
    send(1, 61, 2, 20, 2);
    send(1, 65, 1, 10, 1);
    send(1, 61, 1, 10, 1, 1);
    send(1, 69, 1, 10, 1);
    send(1, 61, 1, 10, 1);
    idle(20);
    fire_ready = 1'b1;
    drain();
    check_row(61, "merge order");

    // solicited events
    $display("test solicited");
    set_thresholds(13, 200, 100);
    send(0, 13, 3, 30, 3);
    drain();
    send(1, 13, 1, 10, 0, 1);
    drain();
    send(2, 13, 1, 10, 1, 1);
    drain();
    check_row(13, "solicited");

    // pending count saturates
    $display("test pending saturation");
    set_thresholds(17, 255, 200);
    send(0, 17, 10, 10, 10);
    drain();
    send(1, 17, 1, 10, 65535);
    drain();
    check_row(17, "pending saturation");

    // window counts saturate, 16 MB completion
    $display("test window saturation");
    send(0, 21, 30000, 64'd16777216, 0);
    send(1, 21, 30000, 64'hFFFFFFFF, 0);
    send(2, 21, 30000, 5, 0);
    drain();
    check_row(21, "window saturation");
    close_window();
    drain();
    check_row(21, "window saturation close");

    // deadline checks: fire on time, clear, reinsert
    $display("test deadline checks");
    set_thresholds(25, 200, 40);
    set_thresholds(29, 2, 40);
    set_thresholds(33, 2, 40);
    send(0, 25, 1, 1, 1);
    send(1, 29, 1, 1, 1);
    send(2, 33, 1, 1, 1);
    drain();
    send(1, 29, 1, 1, 1);
    send(2, 33, 1, 1, 1);
    drain();
    advance(20);
    send(2, 33, 1, 1, 1);
    drain();
    advance(20);
    drain();
    check_row(25, "check fired");
    check_row(29, "check cleared");
    check_row(33, "check reinserted");
    advance(20);
    drain();
    check_row(33, "check reinserted then fired");

    // a deadline 600 ticks ahead has not passed, one 20,000 ticks behind has
    $display("test deadline range");
    set_thresholds(37, 2, 1000);
    set_thresholds(57, 50, 40);
    send(0, 37, 1, 1, 1);
    drain();
    send(1, 37, 1, 1, 1);
    drain();
    advance(600);
    send(2, 37, 1, 1, 1);
    drain();
    advance(400);
    drain();
    check_row(37, "deadline ahead");
    send(3, 57, 1, 1, 1);
    drain();
    fetch_hold = 1'b1;
    advance(20000);
    idle(3);
    fetch_hold = 1'b0;
    drain();
    check_row(57, "deadline long passed");
    advance(600);
    drain();
    check_row(37, "deadline ahead then fired");

    // expiry and window close on one vector in adjacent slots
    $display("test expiry against window close");
    set_thresholds(1, 50, 40);
    set_thresholds(5, 50, 40);
    send(0, 1, 2, 2, 2);
    send(1, 5, 3, 3, 3);
    drain();
    fetch_hold = 1'b1;
    advance(40);
    idle(3);
    close_window();
    fetch_hold = 1'b0;
    drain();
    check_row(1, "expiry and close");
    check_row(5, "expiry and close");

    // field write racing an expiry
    $display("test field write against expiry");
    set_thresholds(41, 50, 40);
    send(0, 41, 5, 5, 5);
    drain();
    fetch_hold = 1'b1;
    advance(40);
    idle(3);
    fork
      begin
        idle(1);
        fetch_hold = 1'b0;
      end
      write_select(41, 6);
    join
    drain();
    check_row(41, "field write and expiry");

    // whole-row write keeps pending, deadline and in-heap
    $display("test whole-row write");
    set_thresholds(45, 50, 60);
    send(3, 45, 2, 2, 2);
    drain();
    data = '1;
    data[ROW_COUNT_THR_LSB +: 8] = 8'd50;
    write_row(45, data);
    check_row(45, "whole-row write");
    advance(60);
    drain();
    check_row(45, "whole-row write then expiry");

    // fire_ready held low: back-pressure, nothing lost
    $display("test fire back-pressure");
    events_before = channel_stalls;
    fire_ready = 1'b0;
    for (int k = 0; k < 48; k++) send(k % 4, 100 + k, 1, 10, 5);
    for (int k = 0; k < 6; k++) send(k % 4, 0, 1, 10, 0, 0, 1);
    idle(300);
    if (channel_stalls == events_before) fail("no back-pressure on the event channels");
    fire_ready = 1'b1;
    drain();
    for (int k = 0; k < 48; k += 7) check_row(100 + k, "back-pressure");

    // shared vector from four channels, one event a cycle, no back-pressure
    $display("test shared vector rate");
    set_thresholds(50, 255, 1000);
    loose[50] = 1'b1;
    loose_fired[50] = 0;
    events_before = channel_stalls;
    for (int k = 0; k < 800; k++) begin
      @(posedge clk);
      #2;
      send(k % 4, 50, 1, 100, 1, 0, 0, 0);
    end
    drain();
    if (channel_stalls != events_before)
      fail($sformatf("shared vector stalled the channels %0d times", channel_stalls - events_before));
    indirect(50, 0, '0, row);
    total = int'(loose_fired[50]) + int'(row[ROW_PENDING_LSB +: 16]);
    if (total != 800) fail($sformatf("shared vector counted %0d of 800 events", total));
    if (row[ROW_WIN_EVENTS_LSB +: 16] != 16'd800) fail("shared vector window events");
    if (row[ROW_WIN_BYTES_LSB +: 24] != 24'd80000) fail("shared vector window bytes");
    model_row[50] = row;
    loose[50] = 1'b0;

    // two channels meeting in one cycle, as context banks of one read phase do
    $display("test shared vector with colliding channels");
    set_thresholds(54, 255, 1000);
    loose[54] = 1'b1;
    loose_fired[54] = 0;
    events_before = channel_stalls;
    for (int k = 0; k < 200; k++) begin
      @(posedge clk);
      #2;
      send(0, 54, 1, 100, 1, 0, 0, 0);
      idle(2);
      #2;
      send(1, 54, 1, 100, 1, 0, 0, 0);
      @(posedge clk);
      #2;
      send(2, 54, 1, 100, 1, 0, 0, 0);
      send(3, 54, 1, 100, 1, 0, 0, 0);
    end
    drain();
    if (channel_stalls != events_before)
      fail($sformatf("colliding channels stalled %0d times", channel_stalls - events_before));
    indirect(54, 0, '0, row);
    total = int'(loose_fired[54]) + int'(row[ROW_PENDING_LSB +: 16]);
    if (total != 800) fail($sformatf("shared vector counted %0d of 800 events", total));
    model_row[54] = row;
    loose[54] = 1'b0;

    // overrun, and latency while a sweep runs
    $display("test overrun");
    base = overruns;
    close_window();
    idle(40);
    @(negedge clk);
    window_close = 1'b1;
    @(negedge clk);
    window_close = 1'b0;
    latency_max = 0;
    for (int k = 0; k < 8; k++) measure_latency(k % 4, k % 3);
    if (latency_max > 5) fail($sformatf("latency %0d cycles during a sweep", latency_max));
    drain();
    if (overruns != base + 1) fail("overrun not counted");

    // Sweep under spread traffic: one plain event every fourth cycle into each vector
    // bank, each bank on one cycle of four, for every assignment of the four cycles
    // to the four banks. That includes each bank meeting its events in its home slot,
    // where it sweeps first, and the two banks of one read phase meeting
    // theirs in the same slot. A window close then has to end its sweep within the
    // bound while the traffic runs, and every event is taken in its cycle.
    $display("test sweep under spread traffic");
    sweep_worst = 0;
    for (int order = 0; order < 24; order++) sweep_under_traffic(order);
    $display("sweep under spread traffic: longest %0d cycles, bound %0d", sweep_worst, SWEEP_BOUND);

    // every row against the model
    $display("test final rows");
    fetch_hold = 1'b1;
    for (int v = 0; v < 1024; v++) check_row(v, "final");
    for (int v = 0; v < 1024; v++) begin
      if (expected_count[v].size() != 0) fail($sformatf("vector %0d missed %0d fires", v, expected_count[v].size()));
      if (expected_insert[v].size() != 0 && !heap_entry[v]) fail($sformatf("vector %0d missed an insert", v));
    end
    while (close_seen < 3) @(posedge clk);
    if (tick_seen < 32) fail("timer ticks not seen");
    if (close_seen < 2) fail("timer window close not seen");

    $display("latency best %0d worst %0d cycles, fires %0d, channel stalls %0d, ended at cycle %0d", latency_min,
             latency_max, fires, channel_stalls, cycle);
    if (errors == 0) $display("PASS aim_vstate_tb LANES=%0d", LANES);
    else $display("FAIL aim_vstate_tb LANES=%0d errors %0d", LANES, errors);
    $finish;
  end

  // cycle limit
  // A passing run ends at cycle 68,161 with one lane and 49,257 with two. The limit is
  // about twice the longer, so that added tests have room while a hang ends within seconds.
  localparam int CYCLE_LIMIT = 140_000;

  always @(posedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: cycle limit of %0d reached, the run hangs", cycle, CYCLE_LIMIT);
      $fatal(1, "FAIL aim_vstate_tb LANES=%0d stopped at the cycle limit", LANES);
    end
  end

endmodule
