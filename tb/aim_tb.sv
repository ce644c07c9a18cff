`timescale 1ns/1ps

module aim_tb;

  localparam int QUEUES = 2048;
  localparam int VECTORS = 1024;
  localparam int TICK = 512;
  localparam int INIT_CYCLES = 256;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_WINDOW = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_DROPPED = 12'h010;
  localparam logic [11:0] A_OVERRUNS = 12'h014;
  localparam logic [11:0] A_OWED = 12'h018;
  localparam logic [11:0] A_TARGET = 12'h020;
  localparam logic [11:0] A_CMD = 12'h024;
  localparam logic [11:0] A_DATA0 = 12'h028;
  localparam logic [11:0] A_DATA1 = 12'h02C;
  localparam logic [11:0] A_DATA2 = 12'h030;
  localparam logic [11:0] A_DATA3 = 12'h034;
  localparam logic [11:0] A_PROFILE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h41494D01;

  localparam int CMD_READ = 0;
  localparam int CMD_FIELD = 1;
  localparam int CMD_ROW = 2;

  localparam int STALL_LATENCY = 128;
  // A waiting vector bank is granted a credit within four grants of the rotation and then
  // has at most nine requests ahead of it, so 13 takes at one every fourth cycle, plus the pipeline.
  localparam int SHARE_LATENCY = 13 * 4 + 12;

  localparam int CAUSE_COUNT = 0;
  localparam int CAUSE_TIME = 1;
  localparam int CAUSE_ERROR = 2;
  localparam int CAUSE_SOLICITED = 3;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    period_ns = 1.1428;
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
  logic        cpl_ready;
  logic [63:0] cpl_data = '0;
  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [31:0] db_data = '0;
  logic        fire_valid;
  logic        fire_ready = 1'b1;
  logic [31:0] fire_data;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aim dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .db_valid   (db_valid),
    .db_ready   (db_ready),
    .db_data    (db_data),
    .fire_valid (fire_valid),
    .fire_ready (fire_ready),
    .fire_data  (fire_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .pready     (pready),
    .prdata     (prdata),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string  test_name;
  int     seed = 1;
  bit     failed = 1'b0;
  bit     trace = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    failed = 1'b1;
    $finish;
  endfunction

  // pending events of one vector, oldest first
  typedef struct packed {
    longint cycle;
    longint stall;
    int     time_lo;
    int     time_hi;
    bit     solicited;
  } event_t;

  // queue contexts as the bench expects them
  bit          ctx_enable [QUEUES];
  bit          ctx_arm [QUEUES];
  bit          ctx_notify [QUEUES];
  int unsigned ctx_vector [QUEUES];
  int unsigned ctx_pending [QUEUES];
  longint      ctx_bytes [QUEUES];

  // queues whose enable bit is rewritten under traffic, settled afterwards from their context
  localparam longint RACE_ERROR_BYTES = 8192;
  bit          ctx_racing [QUEUES];
  int          race_plain [QUEUES];
  int          race_errors [QUEUES];

  // vector rows as the bench expects them
  event_t      unreported [VECTORS][$];
  longint      events_total [VECTORS];
  longint      fired_total [VECTORS];
  longint      solicited_events [VECTORS];
  longint      solicited_fires [VECTORS];
  longint      count_fires [VECTORS];
  longint      time_fires [VECTORS];
  int          count_lo [VECTORS];
  int          count_hi [VECTORS];
  int          time_lo [VECTORS];
  int          time_hi [VECTORS];
  int          row_count_raw [VECTORS];
  int          row_time_raw [VECTORS];
  int          row_profile [VECTORS];
  longint      late_extra [VECTORS];
  longint      window_events [VECTORS];
  longint      window_bytes [VECTORS];
  longint      event_average [VECTORS];
  longint      byte_average [VECTORS];
  longint      last_fire_cycle [VECTORS];
  int          last_fire_cause [VECTORS];
  int          last_fire_count [VECTORS];

  // exact prediction for spaced traffic
  bit          exact = 1'b0;
  bit          prefix_check = 1'b0;
  int          predicted [VECTORS];
  int          expect_q [VECTORS][$];

  // solicited events waiting for their fire
  typedef struct packed {
    longint order;
    longint cycle;
    longint stall;
  } solicited_t;

  solicited_t  solicited_wait [VECTORS][$];
  bit          solicited_strict = 1'b0;
  int          solicited_limit = 200;
  longint      solicited_latency_max = 0;

  // fire latency of each vector bank, with or without the stalled cycles
  bit          bank_latency_on = 1'b0;
  bit          bank_latency_raw = 1'b0;
  longint      bank_latency_max [4];

  // deadline window of time fires, for phases with known thresholds
  bit          time_strict = 1'b0;
  longint      time_late_limit = 0;
  longint      time_late_max [4];

  // error vector
  longint      error_queue [$];
  longint      error_events = 0;
  longint      error_fires = 0;

  // registers as the bench expects them
  bit          ctrl_enable = 1'b0;
  int          window_length = 256;
  int          profile_count [8][8];
  int          profile_time [8][8];
  longint      dropped = 0;

  // observation
  bit          rst_prev = 1'b0;
  longint      rst_fall = 0;
  longint      rst_rise = -1;
  longint      ready_cycle = -1;
  bit          core_up = 1'b0;
  longint      stall_cycles = 0;
  bit          fire_hold = 1'b0;
  logic [31:0] fire_prev = '0;
  bit          fire_valid_prev = 1'b0;
  longint      fire_rise_cycle = -1;
  longint      cpl_accepted = 0;
  longint      db_accepted = 0;
  longint      last_cpl_cycle = -1;
  longint      fires_seen = 0;
  longint      first_accept = -1;
  int          slack_ticks = 4;
  longint      late_extra_all = 0;

  // stimulus
  logic [63:0] cpl_fifo [$];
  logic [31:0] db_fifo [$];
  int          fire_ready_mode = 0;
  int          fire_low_permille = 50;

  function automatic int effective_count(input int raw);
    return (raw == 0) ? 1 : raw;
  endfunction

  function automatic int effective_time(input int raw);
    return (raw < 32) ? 32 : raw;
  endfunction

  function automatic longint sat(input longint value, input longint limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic longint tick_now();
    if (ready_cycle < 0)
      return 0;
    return (cycle - ready_cycle) / TICK;
  endfunction

  // model reset
  function automatic void model_reset();
    for (int q = 0; q < QUEUES; q++) begin
      ctx_enable[q] = 0;
      ctx_arm[q] = 0;
      ctx_notify[q] = 0;
      ctx_vector[q] = 0;
      ctx_pending[q] = 0;
      ctx_bytes[q] = 0;
      ctx_racing[q] = 0;
      race_plain[q] = 0;
      race_errors[q] = 0;
    end
    for (int v = 0; v < VECTORS; v++) begin
      unreported[v].delete();
      expect_q[v].delete();
      solicited_wait[v].delete();
      events_total[v] = 0;
      fired_total[v] = 0;
      solicited_events[v] = 0;
      solicited_fires[v] = 0;
      count_fires[v] = 0;
      time_fires[v] = 0;
      count_lo[v] = 1;
      count_hi[v] = 1;
      time_lo[v] = 32;
      time_hi[v] = 32;
      row_count_raw[v] = 0;
      row_time_raw[v] = 0;
      row_profile[v] = 0;
      late_extra[v] = 0;
      window_events[v] = 0;
      window_bytes[v] = 0;
      event_average[v] = 0;
      byte_average[v] = 0;
      predicted[v] = 0;
      last_fire_cycle[v] = -1;
    end
    error_queue.delete();
    error_events = 0;
    error_fires = 0;
    ctrl_enable = 0;
    window_length = 256;
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 8; b++) begin
        profile_count[p][b] = 1;
        profile_time[p][b] = 32;
      end
    dropped = 0;
  endfunction

  // one event reaching a vector as a moderated event
  function automatic void moderated_event(input int v, input bit solicited);
    event_t item;
    if (v == 0) begin
      error_events++;
      error_queue.push_back(cycle);
      if (exact)
        expect_q[0].push_back((CAUSE_ERROR << 16) | 1);
      return;
    end
    item.cycle = cycle;
    item.stall = stall_cycles;
    item.time_lo = time_lo[v];
    item.time_hi = time_hi[v];
    item.solicited = solicited;
    unreported[v].push_back(item);
    events_total[v]++;
    if (solicited) begin
      solicited_t record;
      record.order = events_total[v];
      record.cycle = cycle;
      record.stall = stall_cycles;
      solicited_wait[v].push_back(record);
      solicited_events[v]++;
    end
    if (exact) begin
      if (count_lo[v] != count_hi[v])
        fail($sformatf("bench: exact prediction with an unknown count threshold on vector %0d", v));
      predicted[v] = int'(sat(predicted[v] + 1, 65535));
      if (predicted[v] >= count_lo[v] || solicited) begin
        expect_q[v].push_back(((solicited ? CAUSE_SOLICITED : CAUSE_COUNT) << 16) | predicted[v]);
        predicted[v] = 0;
      end
    end
  endfunction

  function automatic void window_event(input int v, input longint bytes);
    window_events[v] = sat(window_events[v] + 1, 65535);
    window_bytes[v] = sat(window_bytes[v] + bytes, 24'hFFFFFF);
  endfunction

  function automatic void on_completion(input logic [63:0] data);
    int q;
    int v;
    longint bytes;
    q = int'(data[10:0]);
    bytes = longint'(data[47:16]);
    cpl_accepted++;
    if (trace)
      $display("%0d completion queue %0d bytes %0d error %0d solicited %0d", cycle, q, bytes, data[48], data[49]);
    last_cpl_cycle = cycle;
    if (!ctrl_enable || (!ctx_racing[q] && !ctx_enable[q] && !data[48])) begin
      dropped = sat(dropped + 1, 65535);
      return;
    end
    if (ctx_racing[q]) begin
      if (bytes != (data[48] ? RACE_ERROR_BYTES : 1))
        fail($sformatf("bench: completion of %0d bytes on racing queue %0d", bytes, q));
      if (!data[48]) begin
        race_plain[q]++;
        return;
      end
      race_errors[q]++;
    end else if (ctx_enable[q]) begin
      ctx_pending[q] = (ctx_pending[q] + 1) & 16'hFFFF;
      ctx_bytes[q] = sat(ctx_bytes[q] + bytes, 32'hFFFFFFFF);
    end
    if (data[48]) begin
      window_event(0, bytes);
      moderated_event(0, 1'b0);
    end else begin
      v = int'(ctx_vector[q]);
      window_event(v, bytes);
      if (ctx_arm[q])
        moderated_event(v, data[49]);
      else
        ctx_notify[q] = 1;
    end
  endfunction

  function automatic void on_doorbell(input logic [31:0] data);
    int q;
    int unsigned remaining;
    bit send;
    q = int'(data[10:0]);
    db_accepted++;
    if (trace)
      $display("%0d doorbell queue %0d operation %0d consumed %0d", cycle, q, data[12:11], data[31:16]);
    if (!ctrl_enable || !ctx_enable[q])
      return;
    case (data[12:11])
      2'd0: begin
        remaining = (ctx_pending[q] - int'(data[31:16])) & 16'hFFFF;
        send = ctx_notify[q] && remaining != 0;
        ctx_pending[q] = remaining;
        ctx_arm[q] = 1;
        ctx_notify[q] = 0;
        ctx_bytes[q] = 0;
        if (send)
          moderated_event(int'(ctx_vector[q]), 1'b0);
      end
      2'd1: ctx_arm[q] = 0;
      default: ;
    endcase
  endfunction

  // due cycle of the oldest pending event; the unit's tick may lag the bench's by a few cycles
  function automatic void check_time_window(input int v);
    event_t item;
    longint opened;
    longint due_early;
    longint due_late;
    item = unreported[v][0];
    if (item.time_lo != item.time_hi)
      return;
    opened = item.cycle - ready_cycle;
    due_early = ready_cycle + ((opened - 16) / TICK + item.time_lo) * TICK - 16;
    due_late = ready_cycle + ((opened + 16) / TICK + item.time_lo) * TICK + 16;
    if (cycle < due_early)
      fail($sformatf("vector %0d time fire at cycle %0d, before its deadline at cycle %0d", v, cycle, due_early));
    if (cycle - due_late - (stall_cycles - item.stall) > time_late_limit)
      fail($sformatf("vector %0d time fire %0d cycles after its deadline, limit %0d", v, cycle - due_late, time_late_limit));
    if (cycle - due_late > time_late_max[v % 4])
      time_late_max[v % 4] = cycle - due_late;
  endfunction

  // a solicited fire reports every solicited event its count covers, and no other fire may cover one
  function automatic void settle_solicited(input int v, input int cause, input longint covered);
    int settled;
    longint latency;
    settled = 0;
    while (solicited_wait[v].size() != 0 && solicited_wait[v][0].order <= covered) begin
      latency = cycle - solicited_wait[v][0].cycle - (stall_cycles - solicited_wait[v][0].stall);
      if (latency > solicited_latency_max)
        solicited_latency_max = latency;
      if (cause != CAUSE_SOLICITED && solicited_strict)
        fail($sformatf("vector %0d fired cause %0d count %0d covering the solicited event accepted at cycle %0d", v, cause, covered - fired_total[v], solicited_wait[v][0].cycle));
      void'(solicited_wait[v].pop_front());
      settled++;
    end
    // several queues on a vector can reorder events, so outside strict phases the oldest is taken
    if (cause == CAUSE_SOLICITED && settled == 0) begin
      if (solicited_strict || solicited_wait[v].size() == 0)
        fail($sformatf("vector %0d solicited fire of count %0d covers no solicited event", v, covered - fired_total[v]));
      else
        void'(solicited_wait[v].pop_front());
    end
  endfunction

  function automatic void on_fire(input logic [31:0] data);
    int v;
    int count;
    int cause;
    int expected;
    longint age;
    bit any_solicited;
    v = int'(data[9:0]);
    count = int'(data[25:10]);
    cause = int'(data[27:26]);
    fires_seen++;
    if (trace)
      $display("%0d fire vector %0d cause %0d count %0d", cycle, v, cause, count);
    if (data[31:28] != 0)
      fail($sformatf("fire request 0x%08x has reserved bits set", data));
    if (exact && expect_q[v].size() != 0) begin
      expected = expect_q[v].pop_front();
      if (cause != (expected >> 16) || count != (expected & 16'hFFFF))
        fail($sformatf("vector %0d fired cause %0d count %0d, expected cause %0d count %0d", v, cause, count, expected >> 16, expected & 16'hFFFF));
    end else if (exact) begin
      if (cause != CAUSE_TIME || count != predicted[v])
        fail($sformatf("vector %0d fired cause %0d count %0d, expected nothing but a time fire of count %0d", v, cause, count, predicted[v]));
      predicted[v] = 0;
    end
    // a group of one armed queue on vector 0 may fire once with its count
    if (v == 0) begin
      if (cause != CAUSE_ERROR || count == 0)
        fail($sformatf("error vector fired cause %0d count %0d, expected cause error", cause, count));
      if (error_fires + count > error_events)
        fail($sformatf("error vector fired count %0d with %0d error events outstanding", count, error_events - error_fires));
      error_fires += count;
      for (int i = 0; i < count; i++)
        void'(error_queue.pop_front());
      return;
    end
    if (cause == CAUSE_ERROR)
      fail($sformatf("vector %0d fired with cause error", v));
    if (count == 0)
      fail($sformatf("vector %0d fired with count 0", v));
    if (fired_total[v] + count > events_total[v])
      fail($sformatf("vector %0d fired count %0d with only %0d moderated events unreported", v, count, events_total[v] - fired_total[v]));
    if (bank_latency_on && unreported[v].size() != 0) begin
      age = cycle - unreported[v][0].cycle;
      if (!bank_latency_raw)
        age -= stall_cycles - unreported[v][0].stall;
      if (age > bank_latency_max[v % 4])
        bank_latency_max[v % 4] = age;
    end
    any_solicited = 0;
    for (int i = 0; i < count && i < unreported[v].size(); i++)
      any_solicited |= unreported[v][i].solicited;
    // with one queue per vector a fire covers the oldest events, so its cause shows the order
    if (prefix_check && (cause == CAUSE_SOLICITED) != any_solicited)
      fail($sformatf("vector %0d fired cause %0d count %0d, but its %0d oldest unreported events %s a solicited one", v, cause, count, count, any_solicited ? "include" : "do not include"));
    case (cause)
      CAUSE_COUNT: begin
        if (count < count_lo[v])
          fail($sformatf("vector %0d count fire of %0d below its count threshold %0d", v, count, count_lo[v]));
        count_fires[v]++;
      end
      CAUSE_TIME: begin
        age = cycle - unreported[v][0].cycle;
        if (time_strict)
          check_time_window(v);
        if (age + 64 < longint'(TICK) * (unreported[v][0].time_lo - 1))
          fail($sformatf("vector %0d time fire %0d cycles after its batch opened, threshold %0d ticks", v, age, unreported[v][0].time_lo));
        if (count >= count_hi[v])
          fail($sformatf("vector %0d time fire of %0d at or above its count threshold %0d", v, count, count_hi[v]));
        time_fires[v]++;
      end
      CAUSE_SOLICITED: begin
        if (solicited_fires[v] >= solicited_events[v])
          fail($sformatf("vector %0d solicited fire with no solicited event", v));
        solicited_fires[v]++;
      end
      default: ;
    endcase
    settle_solicited(v, cause, fired_total[v] + count);
    fired_total[v] += count;
    for (int i = 0; i < count; i++)
      void'(unreported[v].pop_front());
    last_fire_cycle[v] = cycle;
    last_fire_cause[v] = cause;
    last_fire_count[v] = count;
  endfunction

  // lateness of pending events
  function automatic void check_lateness();
    longint limit;
    event_t item;
    for (int v = 1; v < VECTORS; v++) begin
      if (unreported[v].size() != 0) begin
        item = unreported[v][0];
        limit = longint'(TICK) * (item.time_hi + slack_ticks) + (stall_cycles - item.stall) + late_extra[v] + late_extra_all;
        if (cycle - item.cycle > limit)
          fail($sformatf("vector %0d: event accepted at cycle %0d still unreported after %0d cycles (threshold %0d ticks)", v, item.cycle, cycle - item.cycle, item.time_hi));
      end
    end
    for (int v = 1; v < VECTORS; v++)
      if (solicited_wait[v].size() != 0
          && cycle - solicited_wait[v][0].cycle - (stall_cycles - solicited_wait[v][0].stall) > solicited_limit)
        fail($sformatf("vector %0d: solicited event accepted at cycle %0d not fired after %0d cycles", v, solicited_wait[v][0].cycle, solicited_limit));
    if (error_queue.size() != 0 && cycle - error_queue[0] > 1024 + stall_cycles)
      fail($sformatf("error event accepted at cycle %0d never fired", error_queue[0]));
  endfunction

  // core side: monitor first, then drivers
  always @(posedge clk) begin
    bit quiet;
    cycle <= cycle + 1;

    if (!rst_n && rst_prev) begin
      rst_fall = cycle;
      core_up = 0;
    end
    if (rst_n && !rst_prev) begin
      rst_rise = cycle;
      ready_cycle = -1;
      model_reset();
      core_up = 1;
    end
    rst_prev = rst_n;

    quiet = (!rst_n && cycle >= rst_fall + 4) || (rst_n && (rst_rise < 0 || cycle < rst_rise + INIT_CYCLES));
    if (quiet && cycle >= 4) begin
      if (cpl_ready)
        fail("cpl_ready high during reset or initialization");
      if (db_ready)
        fail("db_ready high during reset or initialization");
      if (fire_valid)
        fail("fire_valid high during reset or initialization");
    end
    if (rst_n && rst_rise >= 0 && ready_cycle < 0 && cpl_ready)
      ready_cycle = cycle;
    if (rst_n && ready_cycle >= 0 && first_accept < 0 && cpl_valid && cpl_ready)
      first_accept = cycle;

    if (!fire_ready)
      stall_cycles++;

    if (rst_n && core_up) begin
      if (fire_hold) begin
        if (!fire_valid)
          fail("fire_valid fell before the request was taken");
        else if (fire_data !== fire_prev)
          fail($sformatf("fire_data changed from 0x%08x to 0x%08x while waiting", fire_prev, fire_data));
      end
      if (fire_valid && !fire_valid_prev)
        fire_rise_cycle = cycle;
      if (fire_valid && fire_ready)
        on_fire(fire_data);
      if (cpl_valid && cpl_ready)
        on_completion(cpl_data);
      if (db_valid && db_ready)
        on_doorbell(db_data);
      fire_hold = fire_valid && !fire_ready;
      fire_prev = fire_data;
      fire_valid_prev = fire_valid;
      if (cycle % 64 == 0)
        check_lateness();
    end else begin
      fire_hold = 0;
      fire_valid_prev = 0;
    end

    // drivers
    if (cpl_valid && cpl_ready && cpl_fifo.size() != 0)
      void'(cpl_fifo.pop_front());
    if (db_valid && db_ready && db_fifo.size() != 0)
      void'(db_fifo.pop_front());
    cpl_valid <= cpl_fifo.size() != 0;
    cpl_data <= (cpl_fifo.size() != 0) ? cpl_fifo[0] : 64'd0;
    db_valid <= db_fifo.size() != 0;
    db_data <= (db_fifo.size() != 0) ? db_fifo[0] : 32'd0;
    case (fire_ready_mode)
      0: fire_ready <= 1'b1;
      1: fire_ready <= ($urandom_range(999) >= fire_low_permille);
      3: fire_ready <= (cycle % 4 == 0);
      default: fire_ready <= 1'b0;
    endcase
  end

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // stimulus helpers
  function automatic logic [63:0] completion(input int q, input longint bytes, input bit error, input bit solicited);
    logic [63:0] data;
    data = '0;
    data[10:0] = q[10:0];
    data[47:16] = bytes[31:0];
    data[48] = error;
    data[49] = solicited;
    return data;
  endfunction

  function automatic logic [31:0] doorbell(input int q, input int operation, input int consumed);
    logic [31:0] data;
    data = '0;
    data[10:0] = q[10:0];
    data[12:11] = operation[1:0];
    data[31:16] = consumed[15:0];
    return data;
  endfunction

  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_tick(input longint tick, input int offset);
    wait_until_cycle(ready_cycle + tick * TICK + offset);
  endtask

  task automatic wait_fifos_empty();
    longint start;
    start = cycle;
    while (cpl_fifo.size() != 0 || db_fifo.size() != 0 || cpl_valid || db_valid) begin
      @(posedge clk);
      if (cycle - start > 600000)
        fail("completions or doorbells not accepted");
    end
  endtask

  task automatic send_completion(input int q, input longint bytes, input bit error, input bit solicited);
    cpl_fifo.push_back(completion(q, bytes, error, solicited));
  endtask

  task automatic send_doorbell(input int q, input int operation, input int consumed);
    db_fifo.push_back(doorbell(q, operation, consumed));
  endtask

  function automatic int unreported_total();
    int total;
    total = error_queue.size();
    for (int v = 1; v < VECTORS; v++)
      total += unreported[v].size();
    return total;
  endfunction

  // wait until every event has been reported
  task automatic drain(input longint limit);
    longint start;
    start = cycle;
    wait_fifos_empty();
    while (unreported_total() != 0 || fire_valid) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d events still unreported after %0d cycles", unreported_total(), limit));
    end
  endtask

  // exact mode takes the current unreported counts as predicted pending
  function automatic void exact_on();
    for (int v = 0; v < VECTORS; v++) begin
      predicted[v] = (v == 0) ? 0 : unreported[v].size();
      expect_q[v].delete();
    end
    exact = 1;
  endfunction

  function automatic void exact_off();
    for (int v = 0; v < VECTORS; v++)
      expect_q[v].delete();
    exact = 0;
  endfunction

  task automatic check_expectations_met();
    for (int v = 0; v < VECTORS; v++)
      if (expect_q[v].size() != 0)
        fail($sformatf("vector %0d: %0d expected fire requests missing", v, expect_q[v].size()));
  endtask

  // APB master
  bit apb_time_check = 0;
  int apb_wait_limit = 4000;

  // one process carries out every transfer, so the callers stay small
  bit          apb_busy = 0;
  bit          apb_write_request;
  logic [11:0] apb_address;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strobe;
  logic [31:0] apb_rdata;
  bit          apb_error;

  initial begin
    forever begin
      int cycles;
      wait (apb_busy);
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_write_request;
      paddr <= apb_address;
      pwdata <= apb_write_request ? apb_wdata : $urandom();
      pstrb <= apb_write_request ? apb_strobe : 4'd0;
      pprot <= 3'($urandom_range(7));
      cycles = 1;
      @(posedge pclk);
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        if (pready)
          break;
        if (cycles > apb_wait_limit)
          fail($sformatf("APB transfer to 0x%03x never ended", apb_address));
      end
      apb_rdata = prdata;
      apb_error = pslverr;
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      if (apb_time_check && cycles > 8)
        fail($sformatf("APB transfer to 0x%03x took %0d pclk cycles with the core idle", apb_address, cycles));
      apb_busy = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    wait (!apb_busy);
    apb_write_request = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_strobe = strobe;
    apb_busy = 1;
    wait (!apb_busy);
    rdata = apb_rdata;
    error = apb_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, 4'hF, unused, error);
    if (error)
      fail($sformatf("write to 0x%03x ended with pslverr", address));
    if (address == A_CTRL)
      ctrl_enable = data[0];
    if (address == A_WINDOW)
      window_length = (data[15:0] < 16) ? 16 : int'(data[15:0]);
    if (address >= A_PROFILE && address < 12'h200) begin
      profile_count[(address - A_PROFILE) >> 5][((address - A_PROFILE) >> 2) & 7] = int'(data[7:0]);
      profile_time[(address - A_PROFILE) >> 5][((address - A_PROFILE) >> 2) & 7] = int'(data[25:16]);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, 4'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%03x ended with pslverr", address));
  endtask

  task automatic expect_register_body(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data, value));
  endtask

  // indirect access
  task automatic ind_command_body(input bit vector_target, input int index, input int command, output bit error);
    logic [31:0] data;
    int polls;
    apb_write(A_TARGET, (32'(index & 12'h7FF) << 16) | 32'(vector_target));
    apb_write(A_CMD, 32'(command));
    polls = 0;
    do begin
      apb_read(A_CMD, data);
      polls++;
      if (polls > 2000)
        fail("indirect command stays busy");
    end while (data[31]);
    error = data[30];
  endtask

  task automatic read_context_body(input int q, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] upper;
    bit error;
    ind_command_body(1'b0, q, CMD_READ, error);
    if (error)
      fail($sformatf("read of context %0d refused", q));
    apb_read(A_DATA0, low);
    apb_read(A_DATA1, high);
    value = {high, low};
    apb_read(A_DATA2, upper);
    if (upper != 0)
      fail("IND_DATA2 not zero after a context read");
    apb_read(A_DATA3, upper);
    if (upper != 0)
      fail("IND_DATA3 not zero after a context read");
  endtask

  task automatic read_row_body(input int v, output logic [127:0] value);
    logic [31:0] word;
    bit error;
    ind_command_body(1'b1, v, CMD_READ, error);
    if (error)
      fail($sformatf("read of vector row %0d refused", v));
    apb_read(A_DATA0, word);
    value[31:0] = word;
    apb_read(A_DATA1, word);
    value[63:32] = word;
    apb_read(A_DATA2, word);
    value[95:64] = word;
    apb_read(A_DATA3, word);
    value[127:96] = word;
  endtask

  task automatic queue_fields_body(input int q, input int v, input bit enable);
    bit error;
    apb_write(A_DATA0, (32'(v) << 3) | 32'(enable));
    ind_command_body(1'b0, q, CMD_FIELD, error);
    if (error)
      fail($sformatf("field write of context %0d refused", q));
    ctx_enable[q] = enable;
    ctx_vector[q] = v;
  endtask

  task automatic select_profile_body(input int v, input int profile);
    bit error;
    apb_write(A_DATA2, 32'(profile) << 11);
    ind_command_body(1'b1, v, CMD_FIELD, error);
    if (error)
      fail($sformatf("field write of vector row %0d refused", v));
    row_profile[v] = profile;
  endtask

  task automatic write_profile_all_bands(input int profile, input int count, input int time_threshold);
    for (int b = 0; b < 8; b++)
      apb_write(A_PROFILE + 12'(4 * (8 * profile + b)), (32'(time_threshold) << 16) | 32'(count));
  endtask

  // thresholds that a close loads, taken over every band of the row's profile
  function automatic void model_close_begin_body();
    int clo;
    int chi;
    int tlo;
    int thi;
    for (int v = 1; v < VECTORS; v++) begin
      clo = count_lo[v];
      chi = count_hi[v];
      tlo = time_lo[v];
      thi = time_hi[v];
      for (int b = 0; b < 8; b++) begin
        clo = (effective_count(profile_count[row_profile[v]][b]) < clo) ? effective_count(profile_count[row_profile[v]][b]) : clo;
        chi = (effective_count(profile_count[row_profile[v]][b]) > chi) ? effective_count(profile_count[row_profile[v]][b]) : chi;
        tlo = (effective_time(profile_time[row_profile[v]][b]) < tlo) ? effective_time(profile_time[row_profile[v]][b]) : tlo;
        thi = (effective_time(profile_time[row_profile[v]][b]) > thi) ? effective_time(profile_time[row_profile[v]][b]) : thi;
      end
      count_lo[v] = clo;
      count_hi[v] = chi;
      time_lo[v] = tlo;
      time_hi[v] = thi;
    end
  endfunction

  function automatic void model_close_end_body();
    for (int v = 1; v < VECTORS; v++) begin
      count_lo[v] = 65535;
      count_hi[v] = 0;
      time_lo[v] = 1023;
      time_hi[v] = 0;
      for (int b = 0; b < 8; b++) begin
        count_lo[v] = (effective_count(profile_count[row_profile[v]][b]) < count_lo[v]) ? effective_count(profile_count[row_profile[v]][b]) : count_lo[v];
        count_hi[v] = (effective_count(profile_count[row_profile[v]][b]) > count_hi[v]) ? effective_count(profile_count[row_profile[v]][b]) : count_hi[v];
        time_lo[v] = (effective_time(profile_time[row_profile[v]][b]) < time_lo[v]) ? effective_time(profile_time[row_profile[v]][b]) : time_lo[v];
        time_hi[v] = (effective_time(profile_time[row_profile[v]][b]) > time_hi[v]) ? effective_time(profile_time[row_profile[v]][b]) : time_hi[v];
      end
      if (count_lo[v] == count_hi[v])
        row_count_raw[v] = profile_count[row_profile[v]][0];
      else
        row_count_raw[v] = -1;
      if (time_lo[v] == time_hi[v])
        row_time_raw[v] = profile_time[row_profile[v]][0];
      else
        row_time_raw[v] = -1;
    end
  endfunction

  // estimator, for rows whose window counts the bench knows exactly
  function automatic int band_of(input longint average);
    int msb;
    msb = 0;
    for (int i = 0; i < 16; i++)
      if (average[i])
        msb = i;
    return (average == 0) ? 0 : msb / 2;
  endfunction

  function automatic void model_estimate(input int v);
    event_average[v] = event_average[v] - event_average[v] / 8 + window_events[v] / 8;
    byte_average[v] = byte_average[v] - byte_average[v] / 8 + (window_bytes[v] / 256) / 8;
    window_events[v] = 0;
    window_bytes[v] = 0;
  endfunction

  // wait for a window close to be swept
  longint sweep_low_poll = -1;

  task automatic wait_sweep_body(input longint limit);
    logic [31:0] status;
    longint start;
    longint poll;
    start = cycle;
    sweep_low_poll = -1;
    do begin
      poll = cycle;
      apb_read(A_STATUS, status);
      if (!status[1])
        sweep_low_poll = poll;
      if (cycle - start > limit)
        fail("no window sweep started");
    end while (!status[1]);
    do begin
      apb_read(A_STATUS, status);
      if (cycle - start > limit + 20000)
        fail("window sweep never ended");
    end while (status[1]);
  endtask

  // Checks of window fields against one modelled close rest on no other close coming before
  // their rows are read, and the reads take APB time. From its own cycle count and the
  // window rule the bench keeps the earliest cycle at which the next close can start, less
  // one tick for a WINDOW write's crossing into the core and the unit's tick lagging its own.
  bit     close_guard = 0;
  longint close_origin = 0;
  longint close_window = 256;
  longint close_earliest = 0;

  function automatic void close_premise(input string span);
    if (close_guard && cycle > close_earliest)
      fail($sformatf("bench: %s ran to cycle %0d, past cycle %0d, where the next window close can start; the bench's own APB time broke the premise of its check",
                     span, cycle, close_earliest));
  endfunction

  // row and context comparison
  task automatic check_context_body(input int q);
    logic [63:0] value;
    logic [63:0] expected;
    read_context_body(q, value);
    expected = '0;
    expected[0] = ctx_enable[q];
    expected[1] = ctx_arm[q];
    expected[2] = ctx_notify[q];
    expected[12:3] = ctx_vector[q][9:0];
    expected[31:16] = ctx_pending[q][15:0];
    expected[63:32] = ctx_bytes[q][31:0];
    if (value !== expected)
      fail($sformatf("context %0d reads 0x%016x, expected 0x%016x", q, value, expected));
  endtask

  function automatic bit threshold_matches(input int value, input int raw, input bit is_time);
    if (raw < 0)
      return 1;
    if (value == raw)
      return 1;
    return is_time ? (value == effective_time(raw)) : (value == effective_count(raw));
  endfunction

  // idle means every pending event has long been checked, so the heap bit is clear
  task automatic check_row_body(input int v, input bit windows_known, input bit idle);
    logic [127:0] row;
    int pending;
    read_row_body(v, row);
    close_premise($sformatf("the read of vector row %0d", v));
    pending = (v == 0) ? 0 : unreported[v].size();
    if (int'(row[111:96]) != pending)
      fail($sformatf("vector %0d pending count %0d, expected %0d", v, row[111:96], pending));
    if (pending != 0 && !row[127])
      fail($sformatf("vector %0d holds %0d pending events without its in-heap bit", v, pending));
    if (idle && row[127])
      fail($sformatf("vector %0d in-heap bit set with nothing pending long after its deadline", v));
    if (v == 0 && (row[127] || row[111:96] != 0))
      fail("error vector holds a pending count or a deadline entry");
    if (int'(row[77:75]) != row_profile[v])
      fail($sformatf("vector %0d profile select %0d, expected %0d", v, row[77:75], row_profile[v]));
    if (v != 0 && !threshold_matches(int'(row[85:78]), row_count_raw[v], 0))
      fail($sformatf("vector %0d count threshold %0d, expected %0d", v, row[85:78], row_count_raw[v]));
    if (v != 0 && !threshold_matches(int'(row[95:86]), row_time_raw[v], 1))
      fail($sformatf("vector %0d time threshold %0d, expected %0d", v, row[95:86], row_time_raw[v]));
    if (windows_known) begin
      if (longint'(row[15:0]) != window_events[v])
        fail($sformatf("vector %0d window events %0d, expected %0d", v, row[15:0], window_events[v]));
      if (longint'(row[39:16]) != window_bytes[v])
        fail($sformatf("vector %0d window bytes %0d, expected %0d", v, row[39:16], window_bytes[v]));
      if (longint'(row[55:40]) != event_average[v])
        fail($sformatf("vector %0d event average %0d, expected %0d", v, row[55:40], event_average[v]));
      if (longint'(row[71:56]) != byte_average[v])
        fail($sformatf("vector %0d byte average %0d, expected %0d", v, row[71:56], byte_average[v]));
      if (int'(row[74:72]) != band_of(event_average[v]))
        fail($sformatf("vector %0d band %0d, expected %0d", v, row[74:72], band_of(event_average[v])));
    end
  endtask


  // one process carries out the composite register operations, so each is expanded once
  localparam int OP_IND = 0;
  localparam int OP_READ_CONTEXT = 1;
  localparam int OP_READ_ROW = 2;
  localparam int OP_QUEUE_FIELDS = 3;
  localparam int OP_SELECT_PROFILE = 4;
  localparam int OP_CHECK_CONTEXT = 5;
  localparam int OP_CHECK_ROW = 6;
  localparam int OP_EXPECT = 7;
  localparam int OP_CLOSE_BEGIN = 8;
  localparam int OP_CLOSE_END = 9;
  localparam int OP_SWEEP = 10;

  bit           op_busy = 0;
  int           op_code;
  int           op_a;
  int           op_b;
  int           op_c;
  longint       op_limit;
  logic [31:0]  op_value;
  string        op_name;
  logic [127:0] op_result;
  bit           op_error;

  task automatic engine_call(input int code, input int a, input int b, input int c);
    wait (!op_busy);
    op_code = code;
    op_a = a;
    op_b = b;
    op_c = c;
    op_busy = 1;
    wait (!op_busy);
  endtask

  initial begin
    forever begin
      logic [63:0] context_value;
      logic [127:0] row_value;
      bit error;
      wait (op_busy);
      case (op_code)
        OP_IND: begin
          ind_command_body(op_a[0], op_b, op_c, error);
          op_error = error;
        end
        OP_READ_CONTEXT: begin
          read_context_body(op_a, context_value);
          op_result = {64'd0, context_value};
        end
        OP_READ_ROW: begin
          read_row_body(op_a, row_value);
          op_result = row_value;
        end
        OP_QUEUE_FIELDS: queue_fields_body(op_a, op_b, op_c[0]);
        OP_SELECT_PROFILE: select_profile_body(op_a, op_b);
        OP_CHECK_CONTEXT: check_context_body(op_a);
        OP_CHECK_ROW: check_row_body(op_a, op_b[0], op_c[0]);
        OP_EXPECT: expect_register_body(12'(op_a), op_value, op_name);
        OP_CLOSE_BEGIN: model_close_begin_body();
        OP_CLOSE_END: model_close_end_body();
        OP_SWEEP: wait_sweep_body(op_limit);
        default: ;
      endcase
      op_busy = 0;
    end
  end

  task automatic ind_command(input bit vector_target, input int index, input int command, output bit error);
    engine_call(OP_IND, int'(vector_target), index, command);
    error = op_error;
  endtask

  task automatic read_context(input int q, output logic [63:0] value);
    engine_call(OP_READ_CONTEXT, q, 0, 0);
    value = op_result[63:0];
  endtask

  task automatic read_row(input int v, output logic [127:0] value);
    engine_call(OP_READ_ROW, v, 0, 0);
    value = op_result;
  endtask

  task automatic enable_queue(input int q, input int v);
    engine_call(OP_QUEUE_FIELDS, q, v, 1);
  endtask

  task automatic disable_queue(input int q, input int v);
    engine_call(OP_QUEUE_FIELDS, q, v, 0);
  endtask

  task automatic select_profile(input int v, input int profile);
    engine_call(OP_SELECT_PROFILE, v, profile, 0);
  endtask

  task automatic check_context(input int q);
    engine_call(OP_CHECK_CONTEXT, q, 0, 0);
  endtask

  task automatic check_row(input int v, input bit windows_known, input bit idle);
    engine_call(OP_CHECK_ROW, v, int'(windows_known), int'(idle));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    wait (!op_busy);
    op_value = value;
    op_name = name;
    engine_call(OP_EXPECT, int'(address), 0, 0);
  endtask

  task automatic model_close_begin();
    engine_call(OP_CLOSE_BEGIN, 0, 0, 0);
  endtask

  task automatic model_close_end();
    engine_call(OP_CLOSE_END, 0, 0, 0);
  endtask

  task automatic wait_sweep(input longint limit);
    wait (!op_busy);
    op_limit = limit;
    engine_call(OP_SWEEP, 0, 0, 0);
  endtask

  // A close began after the last STATUS read that found no sweep running, and by the window
  // rule no earlier than WINDOW ticks after the close before. With a new origin, a close
  // whose sweep was already running at the first read is let go, since its start is unknown.
  task automatic wait_close(input bit new_origin);
    longint start_low;
    forever begin
      wait_sweep(longint'(TICK) * 20);
      if (sweep_low_poll >= 0 || !new_origin)
        break;
    end
    start_low = sweep_low_poll;
    if (!new_origin && close_origin + close_window * TICK > start_low)
      start_low = close_origin + close_window * TICK;
    close_origin = start_low;
    close_window = window_length;
    close_earliest = close_origin + close_window * TICK - TICK;
  endtask

  // A WINDOW write lands inside its transfer: the window before it must not close first.
  // After it, the window closes WINDOW ticks after the last close, or at the next tick when
  // as many ticks were counted already.
  task automatic window_write(input int value);
    longint began;
    began = cycle;
    apb_write(A_WINDOW, 32'(value));
    close_premise("the WINDOW write");
    close_window = window_length;
    close_earliest = close_origin + close_window * TICK;
    if (began > close_earliest)
      close_earliest = began;
    close_earliest -= TICK;
  endtask

  // resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint start;
    start = cycle;
    while (ready_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > INIT_CYCLES + 64)
        fail("cpl_ready never rose after reset");
    end
    if (trace)
      $display("rst_n rose at cycle %0d, cpl_ready at %0d", rst_rise, ready_cycle);
    if (ready_cycle > rst_rise + INIT_CYCLES + 3 + 4)
      fail($sformatf("initialization took %0d cycles after rst_n rose", ready_cycle - rst_rise));
    repeat (3) @(posedge pclk);
    apb_read(A_STATUS, status);
    if (!status[0])
      fail("STATUS bit 0 clear after initialization");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    wait_core_ready();
  endtask

  // setup shared by most runs
  task automatic start_unit(input int window);
    power_on();
    apb_write(A_WINDOW, 32'(window));
    apb_write(A_CTRL, 32'd1);
  endtask

  // random traffic on a list of queues
  int  traffic_queues [$];
  bit  traffic_on = 0;
  int  traffic_cpl_permille = 500;
  int  traffic_db_permille = 50;
  int  traffic_error_permille = 10;
  int  traffic_solicited_permille = 10;

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && traffic_queues.size() != 0) begin
        if (cpl_fifo.size() < 2 && $urandom_range(999) < traffic_cpl_permille)
          cpl_fifo.push_back(completion(traffic_queues[$urandom_range(traffic_queues.size() - 1)], $urandom_range(4096, 1),
                                        $urandom_range(999) < traffic_error_permille, $urandom_range(999) < traffic_solicited_permille));
        if (db_fifo.size() < 2 && $urandom_range(999) < traffic_db_permille) begin
          int q;
          int operation;
          int consumed;
          q = traffic_queues[$urandom_range(traffic_queues.size() - 1)];
          operation = ($urandom_range(9) < 7) ? 0 : (($urandom_range(3) == 0) ? 2 + $urandom_range(1) : 1);
          consumed = (ctx_pending[q] > 2) ? int'(ctx_pending[q]) - $urandom_range(2) : 0;
          db_fifo.push_back(doorbell(q, operation, consumed));
        end
      end
    end
  end

  // final bookkeeping checks
  task automatic check_conservation();
    for (int v = 1; v < VECTORS; v++)
      if (fired_total[v] + unreported[v].size() != events_total[v])
        fail($sformatf("vector %0d: %0d fired and %0d pending of %0d events", v, fired_total[v], unreported[v].size(), events_total[v]));
    if (error_fires != error_events)
      fail($sformatf("error vector fired %0d times for %0d error events", error_fires, error_events));
  endtask

  function automatic longint total_events();
    longint total;
    total = 0;
    for (int v = 1; v < VECTORS; v++)
      total += events_total[v];
    return total;
  endfunction

  function automatic longint total_time_fires();
    longint total;
    total = 0;
    for (int v = 1; v < VECTORS; v++)
      total += time_fires[v];
    return total;
  endfunction

  // workload: queues spread over the four context banks
  bit workload_on = 0;

  task automatic test_workload();
    int hot [16];
    int cold [16];
    int bank_hot [4][$];
    int bank_cold [4][$];
    int steady [$];
    int used [int];
    int next_index [4];
    int q;
    longint c0;
    longint c1;
    longint a0;
    longint a1;
    longint figure;
    longint start_ns;

    start_unit(16);
    write_profile_all_bands(0, 6, 32);
    write_profile_all_bands(1, 16, 40);

    // vectors spread over the banks
    for (int i = 0; i < 16; i++) begin
      hot[i] = 1 + ((i * 131 + 7) % 1023);
      while (used.exists(hot[i]))
        hot[i] = 1 + (hot[i] % 1023);
      used[hot[i]] = 1;
    end
    for (int i = 0; i < 16; i++) begin
      cold[i] = 1 + ((i * 257 + 500) % 1023);
      while (used.exists(cold[i]))
        cold[i] = 1 + (cold[i] % 1023);
      used[cold[i]] = 1;
    end
    for (int i = 0; i < 4; i++)
      select_profile(hot[i], 1);

    // two to four queues on each hot vector, one queue on each cold vector
    for (int b = 0; b < 4; b++)
      next_index[b] = 8;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 2 + i % 3; j++) begin
        int b;
        b = (i + j) % 4;
        q = 4 * next_index[b] + b;
        next_index[b]++;
        enable_queue(q, hot[i]);
        bank_hot[b].push_back(q);
        if (j == 0)
          steady.push_back(q);
      end
    for (int i = 0; i < 16; i++) begin
      q = 4 * next_index[i % 4] + i % 4;
      next_index[i % 4]++;
      enable_queue(q, cold[i]);
      bank_cold[i % 4].push_back(q);
    end

    // thresholds come from the first close
    if (tick_now() < 18)
      wait_tick(18, 0);
    model_close_end();
    for (int b = 0; b < 4; b++) begin
      foreach (bank_hot[b][i])
        send_doorbell(bank_hot[b][i], 0, 0);
      foreach (bank_cold[b][i])
        send_doorbell(bank_cold[b][i], 0, 0);
    end
    wait_fifos_empty();

    // sustained traffic
    fire_ready_mode = 1;
    fire_low_permille = 50;
    workload_on = 1;
    start_ns = longint'($time);
    fork
      begin
        longint n;
        n = 0;
        while (workload_on) begin
          while (cpl_fifo.size() < 4) begin
            int b;
            bit error;
            bit solicited;
            b = int'(n % 4);
            if ($urandom_range(999) < 1)
              q = bank_cold[b][$urandom_range(bank_cold[b].size() - 1)];
            else
              q = bank_hot[b][$urandom_range(bank_hot[b].size() - 1)];
            error = $urandom_range(999) < 5;
            solicited = 0;
            foreach (steady[i])
              if (steady[i] == q && $urandom_range(99) < 2)
                solicited = 1;
            cpl_fifo.push_back(completion(q, $urandom_range(4096, 64), error, solicited));
            n++;
          end
          if (db_fifo.size() == 0 && $urandom_range(99) < 8) begin
            int b;
            int consumed;
            bit is_steady;
            b = $urandom_range(3);
            q = bank_hot[b][$urandom_range(bank_hot[b].size() - 1)];
            is_steady = 0;
            foreach (steady[i])
              if (steady[i] == q)
                is_steady = 1;
            consumed = (ctx_pending[q] > 2) ? int'(ctx_pending[q]) - $urandom_range(2) : 0;
            if (!is_steady && $urandom_range(99) < 25)
              db_fifo.push_back(doorbell(q, 1, 0));
            else
              db_fifo.push_back(doorbell(q, 0, consumed));
          end
          @(posedge clk);
        end
      end
    join_none

    wait_cycles(2000);
    c0 = cycle;
    a0 = cpl_accepted;
    wait_cycles(24000);
    c1 = cycle;
    a1 = cpl_accepted;
    wait_cycles(4000);
    workload_on = 0;
    wait_fifos_empty();
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($time));
    figure = (a1 - a0) * 1000 / (c1 - c0);
    $display("FIGURE completions_per_kcycle %0d", figure);

    // every event reported, then the rows settle
    fire_ready_mode = 0;
    drain(longint'(TICK) * 48);
    wait_until_cycle(last_cpl_cycle + longint'(TICK) * 46);
    check_conservation();
    if (total_time_fires() == 0 || error_fires == 0)
      fail("workload produced no time fires or no error fires");
    for (int b = 0; b < 4; b++) begin
      check_context(bank_hot[b][0]);
      check_context(bank_cold[b][0]);
    end
    for (int i = 0; i < 16; i += 5) begin
      check_row(hot[i], 0, 1);
      check_row(cold[i], 0, 1);
    end
    expect_register(A_DROPPED, 32'd0, "DROPPED");
    if (figure < 1000)
      fail($sformatf("workload accepted %0d completions per kcycle, below 1000", figure));
  endtask

  // one context bank and one vector bank carry all traffic
  task automatic test_one_bank();
    int hot_queues [6] = '{4, 8, 12, 16, 20, 24};
    int hot_vectors [6] = '{4, 8, 12, 4, 8, 12};
    int cold_queues [5] = '{1, 2, 3, 5, 28};
    int cold_vectors [5] = '{'h105, 'h20A, 'h30F, 'h1F3, 'h040};
    longint c0;
    longint c1;
    longint a0;
    longint a1;
    longint d0;
    longint d1;
    longint figure;
    longint transfers;

    start_unit(16);
    write_profile_all_bands(0, 8, 32);
    foreach (hot_queues[i])
      enable_queue(hot_queues[i], hot_vectors[i]);
    foreach (cold_queues[i])
      enable_queue(cold_queues[i], cold_vectors[i]);
    if (tick_now() < 18)
      wait_tick(18, 0);
    model_close_end();
    foreach (hot_queues[i])
      send_doorbell(hot_queues[i], 0, 0);
    foreach (cold_queues[i])
      send_doorbell(cold_queues[i], 0, 0);
    wait_fifos_empty();

    // batches due while the burst runs
    wait_tick(19, 100);
    foreach (cold_queues[i])
      send_completion(cold_queues[i], 100, 0, 0);
    late_extra['h040] = longint'(TICK) * 40;

    // burst of runs of one queue, with doorbells
    wait_tick(22, 0);
    workload_on = 1;
    fork
      begin
        while (workload_on) begin
          if (cpl_fifo.size() < 4) begin
            int q;
            int run;
            q = hot_queues[$urandom_range(5)];
            run = $urandom_range(6, 1);
            repeat (run)
              cpl_fifo.push_back(completion(q, $urandom_range(2048, 64), 0, 0));
          end
          if (db_fifo.size() == 0 && $urandom_range(99) < 10) begin
            int q;
            q = hot_queues[$urandom_range(5)];
            if ($urandom_range(9) == 0)
              db_fifo.push_back(doorbell(q, 1, 0));
            else
              db_fifo.push_back(doorbell(q, 0, (ctx_pending[q] > 1) ? int'(ctx_pending[q]) - 1 : 0));
          end
          @(posedge clk);
        end
      end
    join_none
    wait_tick(24, 0);
    c0 = cycle;
    a0 = cpl_accepted;
    d0 = db_accepted;
    wait_tick(56, 0);
    c1 = cycle;
    a1 = cpl_accepted;
    d1 = db_accepted;
    wait_tick(60, 0);
    workload_on = 0;
    wait_fifos_empty();
    figure = (a1 - a0) * 1000 / (c1 - c0);
    transfers = (a1 - a0 + d1 - d0) * 1000 / (c1 - c0);
    $display("FIGURE one_bank_completions_per_kcycle %0d", figure);
    $display("one bank: %0d completions and doorbells per kcycle", transfers);

    drain(longint'(TICK) * 48);
    check_conservation();
    foreach (cold_vectors[i])
      if (time_fires[cold_vectors[i]] == 0)
        fail($sformatf("vector %0d never fired on time", cold_vectors[i]));
    foreach (hot_queues[i])
      check_context(hot_queues[i]);
    if (figure < 500 || transfers < 500)
      fail($sformatf("one bank accepted %0d completions and %0d transfers per kcycle, below 500", figure, transfers));

    // solicited completions waiting in context bank 0, one queue per vector
    begin
      int solicited_queues [6] = '{40, 44, 48, 52, 56, 60};
      longint solicited_before;
      foreach (solicited_queues[i]) begin
        enable_queue(solicited_queues[i], 600 + i);
        send_doorbell(solicited_queues[i], 0, 0);
      end
      wait_fifos_empty();
      wait_cycles(20);
      solicited_before = 0;
      foreach (solicited_queues[i])
        solicited_before += solicited_fires[600 + i];
      prefix_check = 1;
      solicited_strict = 1;
      solicited_limit = 64;
      for (int phase = 0; phase < 4; phase++) begin
        fire_ready_mode = (phase == 2) ? 2 : ((phase == 1) ? 1 : 0);
        fire_low_permille = 300;
        workload_on = 1;
        fork
          begin
            int last;
            last = -1;
            while (workload_on) begin
              if (cpl_fifo.size() < 6) begin
                int q;
                do
                  q = solicited_queues[$urandom_range(5)];
                while (q == last);
                last = q;
                repeat ((phase == 3) ? $urandom_range(5, 1) : $urandom_range(2, 1))
                  cpl_fifo.push_back(completion(q, $urandom_range(2048, 64), 0, $urandom_range(99) < 20));
              end
              if (db_fifo.size() < 2 && $urandom_range(99) < 30) begin
                int q;
                q = solicited_queues[$urandom_range(5)];
                db_fifo.push_back(doorbell(q, 0, (ctx_pending[q] > 1) ? int'(ctx_pending[q]) - 1 : 0));
              end
              @(posedge clk);
            end
          end
        join_none
        wait_cycles((phase == 2) ? 400 : 2000);
        workload_on = 0;
        if (phase != 2)
          wait_fifos_empty();
      end
      fire_ready_mode = 0;
      wait_fifos_empty();
      drain(longint'(TICK) * 48);
      prefix_check = 0;
      solicited_strict = 0;
      solicited_limit = 200;
      check_conservation();
      foreach (solicited_queues[i]) begin
        solicited_before -= solicited_fires[600 + i];
        check_context(solicited_queues[i]);
      end
      if (solicited_before > -50)
        fail($sformatf("only %0d solicited fires from context bank 0", -solicited_before));
    end
  endtask

  // single completions that fire at once
  task automatic test_latency();
    int queues [$];
    int worst;
    int measured;
    longint previous;
    longint accepted_at;
    int latency;
    int kind;

    start_unit(16);
    for (int h = 0; h < 4; h++)
      for (int b = 0; b < 4; b++) begin
        int q;
        int v;
        q = 4 * (4 * h + b + 1) + b;
        v = (h << 8) + 16 * (b + 1) + (b + h) % 4;
        enable_queue(q, v);
        queues.push_back(q);
      end
    foreach (queues[i])
      send_doorbell(queues[i], 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    exact_on();

    worst = 0;
    measured = 0;
    kind = 0;
    while (tick_now() < 40) begin
      for (int gap = 0; gap < 8; gap++)
        foreach (queues[i]) begin
          repeat (gap) @(posedge clk);
          previous = cpl_accepted;
          kind = (kind + 1) % 9;
          send_completion(queues[i], $urandom_range(1500, 1), kind == 3, kind == 7);
          while (cpl_accepted == previous)
            @(posedge clk);
          accepted_at = last_cpl_cycle;
          previous = fires_seen;
          while (fires_seen == previous) begin
            @(posedge clk);
            if (cycle - accepted_at > 200)
              fail($sformatf("completion on queue %0d accepted at cycle %0d never fired", queues[i], accepted_at));
          end
          latency = int'(fire_rise_cycle - 1 - accepted_at);
          if (latency < 0)
            fail("fire request seen before its completion was accepted");
          if (latency > worst)
            worst = latency;
          measured++;
        end
    end
    check_expectations_met();
    check_conservation();

    // one completion a cycle, every one firing, all four vector banks at once
    begin
      longint c0;
      longint a0;
      longint f0;
      longint rate;
      longint fire_rate;
      workload_on = 1;
      fork
        begin
          int n;
          n = 0;
          while (workload_on) begin
            while (cpl_fifo.size() < 4) begin
              cpl_fifo.push_back(completion(queues[n % queues.size()], 64, 0, 0));
              n++;
            end
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(200);
      c0 = cycle;
      a0 = cpl_accepted;
      f0 = fires_seen;
      wait_cycles(4000);
      rate = (cpl_accepted - a0) * 1000 / (cycle - c0);
      fire_rate = (fires_seen - f0) * 1000 / (cycle - c0);
      workload_on = 0;
      wait_fifos_empty();
      drain(2000);
      check_expectations_met();
      $display("all banks firing: %0d completions and %0d fires per kcycle", rate, fire_rate);
      if (rate < 990 || fire_rate < 990)
        fail($sformatf("with every completion firing, %0d completions and %0d fires per kcycle, below 990", rate, fire_rate));

      // the generator stalls half the time; every vector bank still fires within a bounded wait
      bank_latency_max = '{default: 0};
      bank_latency_on = 1;
      fire_ready_mode = 1;
      fire_low_permille = 500;
      workload_on = 1;
      fork
        begin
          int n;
          n = 0;
          while (workload_on) begin
            while (cpl_fifo.size() < 4) begin
              cpl_fifo.push_back(completion(queues[n % queues.size()], 64, 0, 0));
              n++;
            end
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(4000);
      workload_on = 0;
      wait_fifos_empty();
      fire_ready_mode = 0;
      drain(2000);
      bank_latency_on = 0;
      check_expectations_met();
      $display("fire latency under random stalls: %0d, %0d, %0d, %0d cycles in banks 0 to 3",
               bank_latency_max[0], bank_latency_max[1], bank_latency_max[2], bank_latency_max[3]);
      for (int b = 0; b < 4; b++)
        if (bank_latency_max[b] > STALL_LATENCY)
          fail($sformatf("vector bank %0d fire waited %0d cycles under random stalls, limit %0d", b, bank_latency_max[b], STALL_LATENCY));
    end

    // banks 0 and 1 keep a slow generator busy, banks 2 and 3 still get their turn
    begin
      int hot [$];
      int probes [$];
      int hot_next;
      int probe_next;
      foreach (queues[i])
        if (queues[i] % 4 < 2 && ctx_vector[queues[i]] % 4 < 2)
          hot.push_back(queues[i]);
        else if (queues[i] % 4 >= 2 && ctx_vector[queues[i]] % 4 >= 2)
          probes.push_back(queues[i]);
      exact_off();
      bank_latency_max = '{default: 0};
      bank_latency_on = 1;
      bank_latency_raw = 1;
      fire_ready_mode = 3;
      hot_next = 0;
      probe_next = 0;
      workload_on = 1;
      fork
        begin
          while (workload_on) begin
            while (cpl_fifo.size() < 4) begin
              if (hot_next % 16 == 15) begin
                cpl_fifo.push_back(completion(probes[probe_next % probes.size()], 64, 0, 0));
                probe_next++;
              end
              cpl_fifo.push_back(completion(hot[hot_next % hot.size()], 64, 0, 0));
              hot_next++;
            end
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(4000);
      workload_on = 0;
      wait_fifos_empty();
      fire_ready_mode = 0;
      drain(2000);
      bank_latency_on = 0;
      bank_latency_raw = 0;
      check_conservation();
      $display("fire latency with banks 0 and 1 saturated: %0d, %0d, %0d, %0d cycles in banks 0 to 3, %0d probes",
               bank_latency_max[0], bank_latency_max[1], bank_latency_max[2], bank_latency_max[3], probe_next);
      if (bank_latency_max[0] <= SHARE_LATENCY || bank_latency_max[1] <= SHARE_LATENCY)
        fail("bench: banks 0 and 1 never waited for the fire queue");
      for (int b = 2; b < 4; b++)
        if (bank_latency_max[b] > SHARE_LATENCY)
          fail($sformatf("vector bank %0d fire waited %0d cycles behind two saturated banks, limit %0d", b, bank_latency_max[b], SHARE_LATENCY));
    end
    $display("FIGURE fire_latency_max_cycles %0d", worst);
    $display("latency measured over %0d completions", measured);
    if (worst > 10)
      fail($sformatf("fire latency %0d cycles, above 10", worst));
  endtask

  // queues used by the reset runs
  int reset_queues [8] = '{0, 1, 2, 3, 4, 5, 6, 7};

  task automatic reset_setup();
    apb_write(A_CTRL, 32'd1);
    foreach (reset_queues[i])
      enable_queue(reset_queues[i], 100 + 37 * i);
    foreach (reset_queues[i])
      send_doorbell(reset_queues[i], 0, 0);
    wait_fifos_empty();
  endtask

  task automatic check_reset_values();
    logic [127:0] row;
    expect_register(A_ID, ID_VALUE, "ID");
    expect_register(A_CTRL, 32'd0, "CTRL");
    expect_register(A_WINDOW, 32'd256, "WINDOW");
    expect_register(A_OVERRUNS, 32'd0, "OVERRUNS");
    expect_register(A_OWED, 32'd0, "OWED");
    expect_register(A_DATA1, 32'd0, "IND_DATA1");
    expect_register(A_PROFILE + 12'h04, 32'h00200001, "PROFILE 0 band 1");
    check_context(reset_queues[3]);
    read_row(100 + 37 * 3, row);
    if (row[77:0] != 0 || row[127:96] != 0 || !(row[85:78] inside {0, 1}) || !(row[95:86] inside {0, 32}))
      fail($sformatf("vector row %0d reads 0x%032x after reset", 100 + 37 * 3, row));
  endtask

  // pready stays low while the APB side is in reset
  int presetn_low = 0;
  always @(posedge pclk) begin
    if (!presetn)
      presetn_low++;
    else
      presetn_low = 0;
    if (presetn_low >= 4 && pready)
      fail("pready high while presetn is low");
  end


  task automatic test_resets();
    logic [31:0] data;
    bit error;

    start_unit(16);
    reset_setup();
    traffic_queues = '{0, 1, 2, 3, 4, 5, 6, 7};
    traffic_cpl_permille = 600;
    traffic_db_permille = 60;
    traffic_error_permille = 10;
    traffic_solicited_permille = 0;
    traffic_on = 1;
    fire_ready_mode = 1;
    wait_cycles(3000);

    // core reset alone, in mid-traffic
    fork
      core_reset(20);
      begin
        wait (!rst_n);
        @(posedge pclk);
        apb_transfer(1'b1, A_DATA0, 32'h5A5A5A5A, 4'hF, data, error);
        if (!error)
          fail("APB write during core reset ended without pslverr");
      end
    join
    first_accept = -1;
    wait_cycles(40);
    apb_transfer(1'b1, A_CTRL, 32'd1, 4'hF, data, error);
    if (!error)
      fail("APB write during initialization ended without pslverr");
    if (cycle >= rst_rise + INIT_CYCLES)
      fail("bench: transfer meant for initialization came too late");
    wait (ready_cycle >= 0);
    wait_cycles(2);
    if (first_accept != ready_cycle)
      fail($sformatf("completion held valid through reset accepted at cycle %0d, ready rose at %0d", first_accept, ready_cycle));
    traffic_on = 0;
    wait_fifos_empty();
    repeat (3) @(posedge pclk);
    expect_register(A_DROPPED, 32'(dropped), "DROPPED");
    expect_register(A_DATA0, 32'd0, "IND_DATA0");
    check_reset_values();

    // traffic again, then the APB reset alone
    reset_setup();
    traffic_on = 1;
    wait_cycles(2000);
    fork
      apb_reset(6);
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_transfer(1'b0, A_CTRL, 32'd0, 4'h0, data, error);
        if (error || data != 1)
          fail($sformatf("read started during APB reset returned 0x%08x, pslverr %0d", data, error));
      end
    join
    wait_cycles(500);

    // a transfer right after the minimum APB reset
    apb_reset(4);
    apb_transfer(1'b0, A_ID, 32'd0, 4'h0, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("first read after APB reset returned 0x%08x, pslverr %0d", data, error));
    apb_write(A_DATA3, 32'hC0FFEE11);
    expect_register(A_DATA3, 32'hC0FFEE11, "IND_DATA3");
    expect_register(A_CTRL, 32'd1, "CTRL");
    wait_cycles(1000);
    traffic_on = 0;
    fire_ready_mode = 0;
    drain(longint'(TICK) * 40);
    check_conservation();
    foreach (reset_queues[i])
      check_context(reset_queues[i]);
    if (fires_seen == 0)
      fail("no fire request seen");
  endtask

  // resets of minimum length at every pclk cycle of a transfer
  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    realtime fall_time;
    realtime end_time;

    start_unit(65535);
    reset_setup();
    traffic_queues = '{0, 1, 2, 3, 4, 5, 6, 7};
    traffic_cpl_permille = 500;
    traffic_db_permille = 60;
    traffic_error_permille = 10;
    traffic_solicited_permille = 0;
    fire_ready_mode = 1;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        traffic_on = 1;
        wait_cycles($urandom_range(2000, 200));
        old_value = $urandom();
        new_value = ~old_value;
        apb_write(A_DATA1, old_value);
        fall_time = 0;
        fork
          begin
            apb_transfer(1'b1, A_DATA1, new_value, 4'hF, data, error);
            end_time = $realtime;
          end
          begin
            wait (psel);
            repeat (offset) @(posedge pclk);
            fall_time = $realtime;
            case (kind)
              0: core_reset(4);
              1: apb_reset(4);
              default: fork
                core_reset(4);
                apb_reset(4);
              join
            endcase
          end
        join
        if (kind != 1) begin
          // the core lost its state; a transfer ending well after the reset must carry pslverr
          if (end_time > fall_time + 30.0 && !error)
            fail($sformatf("transfer ending %0t after core reset (offset %0d) had no pslverr", end_time - fall_time, offset));
          if (end_time < fall_time && error)
            fail($sformatf("transfer ending before core reset (offset %0d) had pslverr", offset));
          apb_transfer(1'b0, A_ID, 32'd0, 4'h0, data, error);
          if (!error && cycle < rst_rise + INIT_CYCLES - 80)
            fail("transfer during initialization ended without pslverr");
          traffic_on = 0;
          wait_core_ready();
          wait_fifos_empty();
          expect_register(A_DATA1, 32'd0, "IND_DATA1 after core reset");
          expect_register(A_CTRL, 32'd0, "CTRL after core reset");
          expect_register(A_DROPPED, 32'(dropped), "DROPPED after core reset");
          check_context(reset_queues[offset]);
          reset_setup();
        end else begin
          apb_read(A_DATA1, data);
          if (data != old_value && data != new_value)
            fail($sformatf("IND_DATA1 reads 0x%08x after APB reset at offset %0d, neither 0x%08x nor 0x%08x", data, offset, old_value, new_value));
          expect_register(A_CTRL, 32'd1, "CTRL after APB reset");
        end
      end
    traffic_on = 0;
    fire_ready_mode = 0;
    drain(longint'(TICK) * 40);
    check_conservation();
    foreach (reset_queues[i])
      check_context(reset_queues[i]);
  endtask

  // back-pressure, long stalls and saturation
  task automatic test_backpressure();
    int saturated_queue = 40;
    int saturated_vector = 300;
    int stall_queues [4] = '{48, 49, 50, 51};
    int timed_queues [3] = '{52, 53, 54};
    int solicited_queues [12];
    int owed_rows [4] = '{200, 210, 5, 100};
    longint decided;
    bit dropped_ready;
    int band;

    start_unit(65535);
    write_profile_all_bands(0, 3, 32);

    // window and byte counts saturate on one vector
    enable_queue(saturated_queue, saturated_vector);
    repeat (65535)
      send_completion(saturated_queue, 1, 0, 0);
    wait_fifos_empty();
    check_context(saturated_queue);
    repeat (4465)
      send_completion(saturated_queue, 1, 0, 0);
    send_completion(saturated_queue, 32'h0100_0000, 0, 0);
    send_completion(saturated_queue, 32'hFFFF_FFFF, 0, 0);
    send_completion(saturated_queue, 32'hFFFF_FFFF, 0, 0);
    wait_fifos_empty();
    check_context(saturated_queue);
    check_row(saturated_vector, 1, 1);

    // the busiest vector lands in a high band at the close
    apb_write(A_WINDOW, 32'(tick_now() + 4));
    wait_sweep(longint'(TICK) * 8);
    for (int v = 0; v < VECTORS; v++)
      model_estimate(v);
    model_close_end();
    apb_write(A_WINDOW, 32'd65535);
    band = band_of(event_average[saturated_vector]);
    if (band != 6)
      fail($sformatf("bench: band of the saturated vector is %0d", band));
    row_count_raw[saturated_vector] = profile_count[0][band];
    row_time_raw[saturated_vector] = profile_time[0][band];
    check_row(saturated_vector, 1, 1);

    // fires wait in order while fire_ready is low
    foreach (stall_queues[i]) begin
      enable_queue(stall_queues[i], 21 + i);
      send_doorbell(stall_queues[i], 0, 0);
    end
    foreach (timed_queues[i]) begin
      enable_queue(timed_queues[i], 31 + i);
      send_doorbell(timed_queues[i], 0, 0);
    end
    foreach (owed_rows[i]) begin
      enable_queue(72 + i, 4 * owed_rows[i] + 2);
      send_doorbell(72 + i, 0, 0);
    end
    for (int i = 0; i < 12; i++) begin
      solicited_queues[i] = 60 + i;
      enable_queue(solicited_queues[i], 41 + i);
      send_doorbell(solicited_queues[i], 0, 0);
    end
    wait_fifos_empty();
    wait_cycles(50);
    prefix_check = 1;
    fire_ready_mode = 2;
    wait_cycles(4);
    dropped_ready = 0;
    decided = total_events() + error_events;
    for (int round = 0; round < 60; round++)
      foreach (stall_queues[i]) begin
        send_completion(stall_queues[i], 256, (round % 7) == 3 && i == 0, (round % 5) == 4);
        for (int k = 0; k < 8; k++) begin
          @(posedge clk);
          if (cpl_valid && !cpl_ready && !dropped_ready) begin
            dropped_ready = 1;
            if (total_events() + error_events - decided < 8)
              fail($sformatf("cpl_ready fell after only %0d events during a stall", total_events() + error_events - decided));
          end
        end
      end
    if (!dropped_ready)
      fail("cpl_ready never fell during a long fire_ready stall");
    wait_cycles(2000);
    fire_ready_mode = 0;
    wait_fifos_empty();
    drain(longint'(TICK) * 40);
    prefix_check = 0;
    exact_on();

    // a stall longer than the deadline range
    // Four rows of vector bank 2 open batches a tick apart, so their entries pop in that
    // order during the stall and their checks wait in the owed map.
    foreach (owed_rows[i]) begin
      send_completion(72 + i, 64, 0, 0);
      wait_cycles(TICK);
    end
    foreach (timed_queues[i])
      send_completion(timed_queues[i], 64, 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    fire_ready_mode = 2;
    for (int i = 0; i < 12; i++)
      send_completion(solicited_queues[i], 64, 0, 1);
    wait_cycles(longint'(TICK) * 1100);
    fire_ready_mode = 0;
    wait_fifos_empty();
    drain(longint'(TICK) * 8);
    check_expectations_met();
    foreach (timed_queues[i])
      if (time_fires[31 + i] != 1)
        fail($sformatf("vector %0d did not fire on time after the stall", 31 + i));

    // owed checks of one bank in round-robin order of row: 200, 210, then 5 and 100
    foreach (owed_rows[i]) begin
      if (time_fires[4 * owed_rows[i] + 2] != 1)
        fail($sformatf("vector %0d did not fire on time after the stall", 4 * owed_rows[i] + 2));
      if (i > 0 && last_fire_cycle[4 * owed_rows[i] + 2] < last_fire_cycle[4 * owed_rows[i - 1] + 2])
        fail($sformatf("vector %0d (row %0d) fired at cycle %0d, ahead of vector %0d (row %0d) at cycle %0d, against the round-robin order of the owed checks",
                       4 * owed_rows[i] + 2, owed_rows[i], last_fire_cycle[4 * owed_rows[i] + 2],
                       4 * owed_rows[i - 1] + 2, owed_rows[i - 1], last_fire_cycle[4 * owed_rows[i - 1] + 2]));
    end
    check_conservation();
    foreach (stall_queues[i])
      check_context(stall_queues[i]);
  endtask

  // register map, indirect access and field writes racing traffic
  task automatic test_indirect();
    logic [31:0] data;
    logic [63:0] context_value;
    logic [127:0] row;
    logic [127:0] written;
    bit error;
    int unmapped [8] = '{'h01C, 'h038, 'h03C, 'h0FC, 'h200, 'h404, 'h800, 'hFFC};
    longint accepted_at;
    longint deadline_low;
    int band;
    int event_counts [3] = '{800, 0, 4000};
    int event_bytes [3] = '{300, 0, 8192};
    bit race_on;

    power_on();
    apb_time_check = 1;

    // reset values
    expect_register(A_ID, ID_VALUE, "ID");
    expect_register(A_CTRL, 0, "CTRL");
    expect_register(A_WINDOW, 256, "WINDOW");
    apb_write(A_WINDOW, 16);
    expect_register(A_DROPPED, 0, "DROPPED");
    expect_register(A_OVERRUNS, 0, "OVERRUNS");
    expect_register(A_OWED, 0, "OWED");
    expect_register(A_TARGET, 0, "IND_TARGET");
    expect_register(A_CMD, 0, "IND_CMD");
    expect_register(A_DATA0, 0, "IND_DATA0");
    expect_register(A_DATA1, 0, "IND_DATA1");
    expect_register(A_DATA2, 0, "IND_DATA2");
    expect_register(A_DATA3, 0, "IND_DATA3");
    for (int i = 0; i < 64; i++)
      expect_register(A_PROFILE + 12'(4 * i), 32'h00200001, $sformatf("PROFILE %0d", i));
    apb_read(A_STATUS, data);
    if (data[31:3] != 0 || !data[0])
      fail($sformatf("STATUS reads 0x%08x", data));

    // every profile entry at full width, each bit both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 64; i++)
        apb_write(A_PROFILE + 12'(4 * i), profile_pattern(i, pass));
      for (int i = 0; i < 64; i++)
        expect_register(A_PROFILE + 12'(4 * i), profile_pattern(i, pass), $sformatf("PROFILE %0d, pattern %0d", i, pass));
    end

    // a close loads exactly the written entry: row 200 + p takes profile p and lands in band p
    wait_close(1);
    close_guard = 1;
    for (int p = 0; p < 8; p++) begin
      written = '0;
      written[55:40] = (p == 0) ? 16'd1 : 16'(3 << (2 * p));
      written[77:75] = 3'(p);
      apb_write(A_DATA0, written[31:0]);
      apb_write(A_DATA1, written[63:32]);
      apb_write(A_DATA2, written[95:64]);
      apb_write(A_DATA3, written[127:96]);
      ind_command(1'b1, 200 + p, CMD_ROW, error);
      if (error)
        fail($sformatf("whole-row write of vector row %0d refused", 200 + p));
      event_average[200 + p] = longint'(written[55:40]);
      row_profile[200 + p] = p;
    end
    close_premise("the whole-row writes of rows 200 to 207");
    wait_close(0);
    for (int v = 0; v < VECTORS; v++)
      model_estimate(v);
    model_close_end();

    // the checks take longer than a window of 16 ticks when the core clock is fast
    window_write(65535);
    for (int p = 0; p < 8; p++) begin
      if (band_of(event_average[200 + p]) != p)
        fail($sformatf("bench: row %0d lands in band %0d", 200 + p, band_of(event_average[200 + p])));
      read_row(200 + p, row);
      close_premise($sformatf("the read of vector row %0d", 200 + p));
      if (int'(row[85:78]) != profile_count[p][p] || int'(row[95:86]) != profile_time[p][p])
        fail($sformatf("vector %0d loaded count %0d time %0d at the close, profile %0d band %0d holds count %0d time %0d",
                       200 + p, row[85:78], row[95:86], p, p, profile_count[p][p], profile_time[p][p]));
      row_count_raw[200 + p] = profile_count[p][p];
      row_time_raw[200 + p] = profile_time[p][p];
      check_row(200 + p, 1, 1);
    end
    window_write(16);
    close_guard = 0;
    wait_sweep(longint'(TICK) * 20);
    for (int v = 0; v < VECTORS; v++)
      model_estimate(v);
    model_close_end();
    for (int i = 0; i < 64; i++)
      apb_write(A_PROFILE + 12'(4 * i), 32'h00200001);
    apb_write(A_TARGET, 0);
    apb_write(A_DATA0, 0);
    apb_write(A_DATA1, 0);
    apb_write(A_DATA2, 0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, 12'(unmapped[i]), 0, 0, data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped 0x%03x returned 0x%08x, pslverr %0d", unmapped[i], data, error));
      apb_transfer(1'b1, 12'(unmapped[i]), 32'hFFFFFFFF, 4'hF, data, error);
      if (!error)
        fail($sformatf("write of unmapped 0x%03x ended without pslverr", unmapped[i]));
    end
    expect_register(A_CTRL, 0, "CTRL after unmapped writes");
    expect_register(A_WINDOW, 16, "WINDOW after unmapped writes");
    expect_register(A_TARGET, 0, "IND_TARGET after unmapped writes");
    expect_register(A_DATA3, 0, "IND_DATA3 after unmapped writes");
    expect_register(A_PROFILE, 32'h00200001, "PROFILE 0 after unmapped writes");
    expect_register(12'h1FC, 32'h00200001, "PROFILE 63 after unmapped writes");

    // address bits 1:0, field masks, read-only registers
    expect_register(12'h003, ID_VALUE, "ID at 0x003");
    apb_transfer(1'b1, 12'h02B, 32'h13572468, 4'hF, data, error);
    expect_register(A_DATA0, 32'h13572468, "IND_DATA0 written at 0x02B");
    apb_write(12'h1FC, 32'hFFFFFFFF);
    expect_register(12'h1FC, 32'h03FF00FF, "PROFILE 63 field mask");
    apb_write(12'h1FC, 32'h00200001);
    apb_write(A_TARGET, 32'hFFFFFFFF);
    expect_register(A_TARGET, 32'h07FF0001, "IND_TARGET field mask");
    apb_write(A_TARGET, 0);
    apb_write(A_CTRL, 32'hFFFFFFFE);
    expect_register(A_CTRL, 0, "CTRL field mask");
    apb_transfer(1'b1, A_ID, 0, 4'hF, data, error);
    if (error)
      fail("write to ID ended with pslverr");
    expect_register(A_ID, ID_VALUE, "ID after a write");
    apb_transfer(1'b1, A_STATUS, 32'hFFFFFFFF, 4'hF, data, error);
    if (error)
      fail("write to STATUS ended with pslverr");
    apb_read(A_CMD, data);
    if (data[29:0] != 0)
      fail($sformatf("IND_CMD reads 0x%08x", data));

    // strobes
    apb_write(A_DATA0, 32'hFFFFFFFF);
    apb_transfer(1'b1, A_DATA0, 32'h11223344, 4'b0101, data, error);
    expect_register(A_DATA0, 32'hFF22FF44, "IND_DATA0 after strobes 0101");
    apb_transfer(1'b1, A_DATA0, 32'hAABBCCDD, 4'b1010, data, error);
    expect_register(A_DATA0, 32'hAA22CC44, "IND_DATA0 after strobes 1010");
    apb_transfer(1'b1, A_DATA0, 32'h0, 4'b0000, data, error);
    expect_register(A_DATA0, 32'hAA22CC44, "IND_DATA0 after strobes 0000");
    wait_sweep(longint'(TICK) * 20);
    apb_transfer(1'b1, A_WINDOW, 32'h00001234, 4'b0001, data, error);
    expect_register(A_WINDOW, 32'h34, "WINDOW after strobe 0001");
    apb_transfer(1'b1, A_WINDOW, 32'h00000200, 4'b0010, data, error);
    expect_register(A_WINDOW, 32'h234, "WINDOW after strobe 0010");
    apb_write(A_WINDOW, 5);
    expect_register(A_WINDOW, 16, "WINDOW written below 16");

    // dropped completions; the error on queue 7 goes to vector 0 instead
    send_completion(0, 10, 0, 0);
    send_completion(1, 10, 1, 0);
    send_completion(2, 10, 0, 1);
    wait_fifos_empty();
    apb_write(A_CTRL, 1);
    wait_cycles(10);
    send_completion(7, 10, 0, 0);
    send_completion(7, 10, 1, 0);
    wait_fifos_empty();
    wait_cycles(10);
    expect_register(A_DROPPED, 4, "DROPPED");
    apb_transfer(1'b1, A_DROPPED, 32'd0, 4'b0000, data, error);
    expect_register(A_DROPPED, 0, "DROPPED after a write without strobes");
    send_completion(7, 10, 0, 0);
    wait_fifos_empty();
    wait_cycles(10);
    expect_register(A_DROPPED, 1, "DROPPED counting again");
    apb_write(A_DROPPED, 0);
    expect_register(A_DROPPED, 0, "DROPPED after clear");
    apb_time_check = 0;

    // commands refused and accepted
    enable_queue(5, 77);
    check_context(5);
    apb_write(A_DATA0, 32'hFFFFFFFF);
    apb_write(A_DATA1, 32'hFFFFFFFF);
    ind_command(1'b0, 5, CMD_ROW, error);
    if (!error)
      fail("whole-row write accepted while the unit is enabled");
    check_context(5);
    ind_command(1'b0, 5, CMD_READ, error);
    if (error)
      fail("error bit not cleared by an accepted command");
    ind_command(1'b1, 1500, CMD_READ, error);
    if (!error)
      fail("vector index 1500 accepted");
    ind_command(1'b1, 1024, CMD_FIELD, error);
    if (!error)
      fail("vector index 1024 accepted");
    apb_write(A_DATA0, 32'h00000000);
    ind_command(1'b0, 5, 3, error);
    check_context(5);

    // estimator at window closes
    write_profile_all_bands(0, 200, 32);
    write_profile_all_bands(3, 200, 32);
    for (int b = 0; b < 8; b++)
      apb_write(A_PROFILE + 12'(4 * (8 + b)), (32'(32 + 8 * b) << 16) | 32'(2 + b));
    select_profile(40, 1);
    enable_queue(17, 40);
    model_close_begin();
    wait_close(1);
    close_guard = 1;
    model_close_end();
    for (int v = 0; v < VECTORS; v++)
      model_estimate(v);
    for (int round = 0; round < 3; round++) begin
      repeat (event_counts[round])
        send_completion(17, event_bytes[round], 0, 0);
      wait_fifos_empty();
      wait_cycles(20);
      check_row(40, 1, 1);
      wait_close(0);
      model_estimate(40);
      band = band_of(event_average[40]);
      row_count_raw[40] = profile_count[1][band];
      row_time_raw[40] = profile_time[1][band];
      count_lo[40] = effective_count(row_count_raw[40]);
      count_hi[40] = count_lo[40];
      time_lo[40] = effective_time(row_time_raw[40]);
      time_hi[40] = time_lo[40];
      check_row(40, 1, 1);
    end
    close_guard = 0;
    for (int v = 1; v < VECTORS; v++)
      if (v != 40)
        for (int b = 0; b < 1; b++) begin
          row_count_raw[v] = profile_count[row_profile[v]][0];
          row_time_raw[v] = profile_time[row_profile[v]][0];
        end

    // field writes racing completions, arm doorbells and expiries
    enable_queue(21, 50);
    send_doorbell(21, 0, 0);
    wait_fifos_empty();
    race_on = 1;
    fork
      begin
        longint stop;
        stop = cycle + 48000;
        while (cycle < stop) begin
          wait_cycles($urandom_range(140, 60));
          send_completion(21, $urandom_range(1000, 1), 0, 0);
          if ($urandom_range(5) == 0)
            send_doorbell(21, 0, (ctx_pending[21] > 0) ? int'(ctx_pending[21]) - $urandom_range(1) : 0);
        end
        race_on = 0;
      end
      begin
        int profile;
        profile = 0;
        while (race_on) begin
          enable_queue(21, 50);
          profile = 3 - profile;
          select_profile(50, profile);
        end
      end
    join
    wait_fifos_empty();
    drain(longint'(TICK) * 40);
    wait_until_cycle(last_cpl_cycle + longint'(TICK) * 38);
    check_context(21);
    check_row(50, 0, 1);
    exact_on();
    send_completion(21, 5, 0, 0);
    drain(longint'(TICK) * 40);
    check_expectations_met();
    exact_off();
    if (time_fires[50] < 2)
      fail("vector 50 fired fewer than twice on time");

    // whole-row writes while the unit is disabled
    apb_write(A_WINDOW, 65535);
    apb_write(A_CTRL, 0);
    wait_cycles(10);
    context_value = '0;
    context_value[0] = 1;
    context_value[1] = 1;
    context_value[2] = 1;
    context_value[12:3] = 10'd300;
    context_value[15:13] = 3'b111;
    context_value[31:16] = 16'h1234;
    context_value[63:32] = 32'hDEADBEEF;
    apb_write(A_DATA0, context_value[31:0]);
    apb_write(A_DATA1, context_value[63:32]);
    ind_command(1'b0, 9, CMD_ROW, error);
    if (error)
      fail("whole-row write of a context refused while the unit is disabled");
    ctx_enable[9] = 1;
    ctx_arm[9] = 1;
    ctx_notify[9] = 1;
    ctx_vector[9] = 300;
    ctx_pending[9] = 16'h1234;
    ctx_bytes[9] = 32'hDEADBEEF;
    check_context(9);

    written = '0;
    written[15:0] = 16'h0111;
    written[39:16] = 24'h002222;
    written[55:40] = 16'h0333;
    written[71:56] = 16'h0444;
    written[74:72] = 3'd5;
    written[77:75] = 3'd2;
    written[85:78] = 8'd8;
    written[95:86] = 10'd40;
    written[111:96] = 16'h5555;
    written[126:112] = 15'h6666;
    written[127] = 1'b1;
    apb_write(A_DATA0, written[31:0]);
    apb_write(A_DATA1, written[63:32]);
    apb_write(A_DATA2, written[95:64]);
    apb_write(A_DATA3, written[127:96]);
    ind_command(1'b1, 33, CMD_ROW, error);
    if (error)
      fail("whole-row write of a vector row refused while the unit is disabled");
    read_row(33, row);
    if (row[95:0] !== written[95:0] || row[127:96] != 0)
      fail($sformatf("vector row 33 reads 0x%032x after a whole-row write of 0x%032x", row, written));
    row_profile[33] = 2;
    row_count_raw[33] = 8;
    row_time_raw[33] = 40;
    count_lo[33] = 8;
    count_hi[33] = 8;
    time_lo[33] = 40;
    time_hi[33] = 40;
    window_events[33] = 16'h0111;
    window_bytes[33] = 24'h002222;
    event_average[33] = 16'h0333;
    byte_average[33] = 16'h0444;

    // a restored row keeps its pending count, deadline and heap entry
    apb_write(A_CTRL, 1);
    enable_queue(13, 33);
    send_doorbell(13, 0, 0);
    wait_fifos_empty();
    wait_cycles(10);
    exact_on();
    send_completion(13, 100, 0, 0);
    wait_cycles(20);
    accepted_at = last_cpl_cycle;
    send_completion(13, 100, 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    read_row(33, row);
    if (row[111:96] != 2 || !row[127])
      fail($sformatf("vector row 33 reads 0x%032x with two pending events", row));
    deadline_low = ((accepted_at - ready_cycle - 8) / TICK + 40) % 32768;
    if (((longint'(row[126:112]) - deadline_low) & 32'h7FFF) > 1)
      fail($sformatf("vector 33 deadline %0d, expected %0d or one later", row[126:112], deadline_low));
    apb_write(A_CTRL, 0);
    wait_cycles(10);
    written[15:0] = 16'h0007;
    written[111:96] = 16'h0000;
    written[126:112] = 15'h0000;
    written[127] = 1'b0;
    apb_write(A_DATA0, written[31:0]);
    apb_write(A_DATA3, written[127:96]);
    ind_command(1'b1, 33, CMD_ROW, error);
    if (error)
      fail("second whole-row write of vector row 33 refused");
    read_row(33, written);
    if (written[111:96] != 2 || !written[127] || written[126:112] != row[126:112] || written[15:0] != 7)
      fail($sformatf("vector row 33 reads 0x%032x after a whole-row write, pending, deadline or heap bit lost", written));
    window_events[33] = 7;
    apb_write(A_CTRL, 1);
    drain(longint'(TICK) * 48);
    check_expectations_met();
    if (time_fires[33] != 1)
      fail("restored vector 33 did not fire on time");
    send_completion(13, 100, 0, 0);
    drain(longint'(TICK) * 48);
    check_expectations_met();
    exact_off();
    check_conservation();
    expect_register(A_OWED, 32'd0, "OWED with few vectors");
  endtask

  // distinct per entry, every field bit set in half the entries and flipped by the second pass
  function automatic logic [31:0] profile_pattern(input int index, input int pass);
    logic [7:0] count;
    logic [9:0] time_threshold;
    count = 8'(index * 73 + 29);
    time_threshold = 10'(index * 331 + 517);
    if (pass != 0) begin
      count = ~count;
      time_threshold = ~time_threshold;
    end
    return {6'd0, time_threshold, 8'd0, count};
  endfunction

  // A queue whose enable bit was rewritten under traffic took each completion either enabled or
  // disabled. Plain completions carry 1 byte and errors RACE_ERROR_BYTES, so the pending bytes tell
  // how many of each the queue took, and the rest of its plain completions must have been dropped.
  task automatic settle_racing(input int q, output int plain_taken, output int errors_taken);
    logic [63:0] value;
    longint bytes_added;
    int pending_added;
    int v;
    read_context(q, value);
    bytes_added = longint'(value[63:32]) - ctx_bytes[q];
    pending_added = int'((value[31:16] - 16'(ctx_pending[q])) & 16'hFFFF);
    errors_taken = int'(bytes_added / RACE_ERROR_BYTES);
    plain_taken = int'(bytes_added % RACE_ERROR_BYTES);
    if (bytes_added < 0 || errors_taken > race_errors[q] || plain_taken > race_plain[q]
        || pending_added != errors_taken + plain_taken)
      fail($sformatf("queue %0d took %0d bytes and %0d completions, of %0d plain and %0d error completions sent",
                     q, bytes_added, pending_added, race_plain[q], race_errors[q]));
    v = int'(ctx_vector[q]);
    dropped = sat(dropped + race_plain[q] - plain_taken, 65535);
    window_events[v] = sat(window_events[v] + plain_taken, 65535);
    window_bytes[v] = sat(window_bytes[v] + plain_taken, 24'hFFFFFF);
    ctx_pending[q] = int'(value[31:16]);
    ctx_bytes[q] = longint'(value[63:32]);
    if (plain_taken != 0)
      ctx_notify[q] = 1;
    ctx_racing[q] = 0;
    check_context(q);
  endtask

  // error vector, solicited completions, drops
  task automatic test_error();
    logic [127:0] written;
    bit error;
    int burst_queues [4] = '{3, 6, 20, 14};
    int armed_queues [5] = '{32, 36, 40, 49, 61};
    bit stalled;
    bit race_on;
    int plain_taken [2];
    int errors_taken [2];
    int racing_plain;
    int racing_errors;

    power_on();
    apb_write(A_WINDOW, 65535);

    // vector 9 batches up to 50 events
    written = '0;
    written[85:78] = 8'd50;
    written[95:86] = 10'd100;
    apb_write(A_DATA0, written[31:0]);
    apb_write(A_DATA1, written[63:32]);
    apb_write(A_DATA2, written[95:64]);
    apb_write(A_DATA3, written[127:96]);
    ind_command(1'b1, 9, CMD_ROW, error);
    if (error)
      fail("whole-row write of vector row 9 refused");
    written[85:78] = 8'd3;
    written[95:86] = 10'd1000;
    apb_write(A_DATA2, written[95:64]);
    ind_command(1'b1, 18, CMD_ROW, error);
    if (error)
      fail("whole-row write of vector row 18 refused");
    row_count_raw[18] = 3;
    row_time_raw[18] = 1000;
    count_lo[18] = 3;
    count_hi[18] = 3;
    time_lo[18] = 1000;
    time_hi[18] = 1000;
    row_count_raw[9] = 50;
    row_time_raw[9] = 100;
    count_lo[9] = 50;
    count_hi[9] = 50;
    time_lo[9] = 100;
    time_hi[9] = 100;
    apb_write(A_CTRL, 1);
    enable_queue(3, 9);
    enable_queue(6, 17);
    enable_queue(10, 0);
    enable_queue(14, 0);
    enable_queue(26, 18);
    enable_queue(27, 18);
    enable_queue(30, 18);
    send_doorbell(26, 0, 0);
    send_doorbell(3, 0, 0);
    send_doorbell(10, 0, 0);
    send_doorbell(20, 0, 0);
    wait_fifos_empty();
    wait_cycles(10);
    exact_on();

    // spaced events
    for (int i = 0; i < 20; i++) begin
      send_completion(3, 100 + i, i % 2 == 0, 0);
      wait_cycles(12);
      send_completion(6, 200 + i, i % 3 != 2, 0);
      wait_cycles(12);
      send_completion(10, 50, 0, 0);
      wait_cycles(12);
      send_completion(14, 70, i % 4 == 0, 0);
      wait_cycles(12);
      if (i % 5 == 4)
        send_completion(3, 30, 0, 1);
      wait_cycles(12);
    end
    wait_fifos_empty();
    drain(2000);
    check_expectations_met();

    // plain events, solicited or not, never fire a vector one short of its threshold
    send_completion(26, 10, 0, 0);
    send_completion(26, 10, 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      send_completion(27, 20, 0, i % 2);
      wait_cycles(i);
    end
    for (int i = 0; i < 4; i++)
      send_completion(30, 30, 1, i % 2);
    wait_fifos_empty();
    wait_cycles(300);
    check_expectations_met();
    check_row(18, 1, 0);
    check_context(27);
    check_context(30);

    // threshold lowered under the pending count: still only a moderated event fires
    apb_write(A_CTRL, 0);
    wait_cycles(10);
    written = '0;
    written[85:78] = 8'd1;
    written[95:86] = 10'd1000;
    apb_write(A_DATA0, written[31:0]);
    apb_write(A_DATA1, written[63:32]);
    apb_write(A_DATA2, written[95:64]);
    apb_write(A_DATA3, written[127:96]);
    ind_command(1'b1, 18, CMD_ROW, error);
    if (error)
      fail("whole-row write of vector row 18 refused");
    row_count_raw[18] = 1;
    count_lo[18] = 1;
    count_hi[18] = 1;
    window_events[18] = 0;
    window_bytes[18] = 0;
    apb_write(A_CTRL, 1);
    wait_cycles(10);
    send_completion(27, 20, 0, 0);
    send_completion(27, 20, 0, 1);
    wait_fifos_empty();
    wait_cycles(100);
    check_expectations_met();
    check_row(18, 1, 0);
    send_completion(26, 10, 0, 0);
    drain(2000);
    check_expectations_met();
    if (count_fires[18] != 1)
      fail("vector 18 did not fire once on count");

    // error burst, one completion a cycle
    for (int i = 0; i < 400; i++)
      send_completion(burst_queues[i % 4], 8 + i, burst_queues[i % 4] == 3 || $urandom_range(1) == 1, 0);
    wait_fifos_empty();
    drain(4000);
    check_expectations_met();

    // queues 36, 61 and 70 are disabled with a state of their own
    enable_queue(32, 91);
    enable_queue(36, 90);
    enable_queue(40, 92);
    enable_queue(49, 95);
    enable_queue(53, 96);
    enable_queue(57, 97);
    enable_queue(61, 99);
    enable_queue(66, 98);
    enable_queue(70, 100);
    foreach (armed_queues[i])
      send_doorbell(armed_queues[i], 0, 0);
    wait_fifos_empty();
    send_completion(36, 40, 0, 0);
    send_completion(61, 50, 0, 0);
    send_completion(70, 70, 0, 0);
    wait_fifos_empty();
    send_doorbell(36, 1, 0);
    wait_fifos_empty();
    send_completion(36, 60, 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    disable_queue(36, 90);
    disable_queue(61, 99);
    disable_queue(70, 100);

    // errors of disabled queue 36 between completions of other queues in context bank 0, one a
    // cycle; queue 32 shares the row of queue 36
    for (int i = 0; i < 24; i++) begin
      send_completion(32, 10 + i, 0, 0);
      send_completion(36, 100 + i, 1, i % 3 == 0);
      send_completion(40, 20 + i, 0, 0);
      if (i % 4 == 1) begin
        send_completion(36, 5, 0, 0);
        send_completion(36, 5, 0, 0);
      end
      send_completion(20, 7, i % 2 == 1, 0);
    end
    wait_fifos_empty();
    drain(2000);
    check_expectations_met();
    expect_register(A_DROPPED, 32'(dropped), "DROPPED after errors of disabled queues");
    check_context(32);
    check_context(36);
    check_context(40);

    // errors of disabled queue 70 while the event channel of context bank 2 is stalled
    fire_ready_mode = 2;
    wait_cycles(4);
    for (int i = 0; i < 14; i++)
      send_completion(66, 30 + i, 1, 0);
    for (int i = 0; i < 30; i++)
      case (i % 5)
        0, 3: send_completion(70, 200 + i, 1, 0);
        1: send_completion(66, 40, 0, 0);
        2: send_completion(70, 9, 0, 0);
        default: send_completion(66, 300 + i, 1, 0);
      endcase
    stalled = 0;
    repeat (600) begin
      @(posedge clk);
      if (cpl_valid && !cpl_ready)
        stalled = 1;
    end
    if (!stalled)
      fail("bench: cpl_ready never fell while fire_ready was low");
    fire_ready_mode = 0;
    wait_fifos_empty();
    drain(4000);
    check_expectations_met();
    expect_register(A_DROPPED, 32'(dropped), "DROPPED after errors during a stall");
    check_context(66);
    check_context(70);
    check_row(98, 1, 1);

    // field writes turn queues 53 and 57 off and on under a random mix in context bank 1;
    // queue 53 shares the row of queue 49, and queue 57 that of disabled queue 61
    ctx_racing[53] = 1;
    ctx_racing[57] = 1;
    race_on = 1;
    fork
      begin
        int race_queues [4] = '{49, 53, 57, 61};
        int last;
        int q;
        bit race_error;
        last = -1;
        while (race_on) begin
          if (cpl_fifo.size() < 2) begin
            do
              q = race_queues[$urandom_range(3)];
            while (q == 49 && last == 49);
            last = q;
            race_error = $urandom_range(99) < 35;
            if (ctx_racing[q])
              send_completion(q, race_error ? RACE_ERROR_BYTES : 1, race_error, 0);
            else
              send_completion(q, $urandom_range(4096, 1), race_error, $urandom_range(99) < 5);
          end
          wait_cycles($urandom_range(4, 1));
        end
      end
      begin
        for (int toggle = 0; toggle < 24; toggle++)
          if ((toggle / 2) % 2 == 0)
            disable_queue((toggle % 2 == 0) ? 53 : 57, (toggle % 2 == 0) ? 96 : 97);
          else
            enable_queue((toggle % 2 == 0) ? 53 : 57, (toggle % 2 == 0) ? 96 : 97);
        race_on = 0;
      end
    join
    wait_fifos_empty();
    wait_cycles(50);
    racing_plain = race_plain[53] + race_plain[57];
    racing_errors = race_errors[53] + race_errors[57];
    settle_racing(53, plain_taken[0], errors_taken[0]);
    settle_racing(57, plain_taken[1], errors_taken[1]);
    $display("racing queues took %0d of %0d plain and %0d of %0d error completions",
             plain_taken[0] + plain_taken[1], racing_plain, errors_taken[0] + errors_taken[1], racing_errors);
    if (plain_taken[0] + plain_taken[1] == 0 || plain_taken[0] + plain_taken[1] == racing_plain
        || errors_taken[0] + errors_taken[1] == 0 || errors_taken[0] + errors_taken[1] == racing_errors)
      fail("bench: the field writes did not race the completions");
    drain(2000);
    check_expectations_met();
    expect_register(A_DROPPED, 32'(dropped), "DROPPED after the field write race");
    check_context(49);
    check_context(61);
    check_row(95, 1, 1);
    check_row(96, 1, 1);
    check_row(97, 1, 1);

    // disabled queue and disabled unit
    for (int i = 0; i < 30; i++)
      send_completion(20, 16, i % 2 == 1, 0);
    send_doorbell(20, 0, 0);
    wait_fifos_empty();
    apb_write(A_CTRL, 0);
    wait_cycles(10);
    for (int i = 0; i < 10; i++)
      send_completion(3, 16, i == 3, i == 5);
    send_completion(36, 16, 1, 0);
    send_completion(70, 16, 1, 0);
    send_doorbell(6, 0, 0);
    wait_fifos_empty();
    wait_cycles(10);
    apb_write(A_CTRL, 1);
    wait_cycles(10);
    send_completion(3, 40, 0, 1);
    drain(2000);
    check_expectations_met();
    expect_register(A_DROPPED, 32'(dropped), "DROPPED");
    check_context(3);
    check_context(6);
    check_context(10);
    check_context(14);
    check_context(20);
    check_context(36);
    check_context(70);
    check_row(0, 1, 1);
    check_row(9, 1, 0);
    check_row(17, 1, 1);
    if (solicited_fires[9] == 0 || error_fires == 0)
      fail("no solicited or error fire seen");

    // saturation of the dropped count
    exact_off();
    repeat (65600)
      send_completion(20, 1, 0, 0);
    wait_fifos_empty();
    wait_cycles(10);
    expect_register(A_DROPPED, 32'd65535, "DROPPED saturated");
    apb_write(A_DROPPED, 32'h12345678);
    expect_register(A_DROPPED, 0, "DROPPED after clear");
    check_conservation();
    expect_register(A_OWED, 32'd0, "OWED with few vectors");
  endtask

  // directed tests of the review findings
  task automatic test_review();
    int r4_vectors [12] = '{1, 2, 3, 5, 6, 7, 1017, 1018, 1019, 1020, 1021, 1022};
    int r1_queues [4] = '{300, 301, 302, 303};
    longint c0;
    longint a0;
    longint figure;
    logic [31:0] data;
    int cold [$];
    int hot [$];
    bit bench_error;

    start_unit(16);
    write_profile_all_bands(0, 4, 32);
    write_profile_all_bands(1, 2, 64);
    write_profile_all_bands(2, 255, 32);
    select_profile(60, 1);
    select_profile(70, 3);
    select_profile(71, 3);
    enable_queue(61, 60);
    foreach (r4_vectors[i])
      enable_queue(100 + i, r4_vectors[i]);
    enable_queue(201, 70);
    enable_queue(202, 71);
    wait_sweep(longint'(TICK) * 20);
    model_close_end();
    send_doorbell(61, 0, 0);
    foreach (r4_vectors[i])
      send_doorbell(100 + i, 0, 0);
    send_doorbell(201, 0, 0);
    wait_fifos_empty();
    wait_cycles(10);
    exact_on();

    // R12: a close lowers the time threshold behind an older heap entry
    send_completion(61, 10, 0, 0);
    wait_cycles(12);
    send_completion(61, 10, 0, 0);
    wait_fifos_empty();
    select_profile(60, 2);
    model_close_begin();
    wait_sweep(longint'(TICK) * 20);
    model_close_end();
    late_extra[60] = longint'(TICK) * 64;
    send_completion(61, 10, 0, 0);

    // R9: arm doorbells and the notify bit
    send_completion(201, 10, 0, 0);
    wait_cycles(40);
    send_doorbell(201, 0, 0);
    wait_cycles(200);
    send_doorbell(201, 1, 0);
    wait_fifos_empty();
    send_completion(201, 10, 0, 0);
    send_completion(201, 10, 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    send_doorbell(201, 0, 1);
    wait_cycles(200);
    send_doorbell(201, 0, 2);
    wait_cycles(200);
    send_doorbell(201, 1, 0);
    wait_fifos_empty();
    send_completion(201, 10, 0, 0);
    wait_fifos_empty();
    wait_cycles(20);
    send_doorbell(201, 0, 1);
    wait_fifos_empty();
    wait_cycles(200);
    if (events_total[70] != 2 || fired_total[70] != 2)
      fail("bench: arm doorbell sequence did not give two events on vector 70");
    check_context(201);

    expect_register(A_OWED, 32'd0, "OWED after sparse batches");

    // R4: deadlines that pass at a window close
    wait_tick(48, 100);
    foreach (r4_vectors[i])
      send_completion(100 + i, 10, 0, 0);
    wait_tick(80, 100);
    foreach (r4_vectors[i])
      send_completion(100 + i, 10, 0, 0);
    wait_tick(116, 0);
    drain(longint'(TICK) * 40);
    check_expectations_met();
    foreach (r4_vectors[i]) begin
      if (time_fires[r4_vectors[i]] != 2)
        fail($sformatf("vector %0d fired %0d times on time, expected 2", r4_vectors[i], time_fires[r4_vectors[i]]));
    end
    if (time_fires[60] != 1)
      fail("vector 60 did not fire on time after its threshold fell");
    late_extra[60] = 0;
    check_row(r4_vectors[0], 0, 1);
    check_row(r4_vectors[11], 0, 1);

    // a wrapped pending count on a polled queue
    send_doorbell(202, 1, 0);
    wait_fifos_empty();
    repeat (65537)
      send_completion(202, 1, 0, 0);
    wait_fifos_empty();
    send_doorbell(202, 0, 65535);
    wait_fifos_empty();
    drain(2000);
    check_expectations_met();
    if (fired_total[71] != 1)
      fail("arm after a wrapped pending count sent no event");
    check_context(202);
    exact_off();

    // R1: four queues in four banks on one vector
    foreach (r1_queues[i]) begin
      enable_queue(r1_queues[i], 81);
      send_doorbell(r1_queues[i], 0, 0);
    end
    wait_fifos_empty();
    workload_on = 1;
    fork
      begin
        int n;
        n = 0;
        while (workload_on) begin
          while (cpl_fifo.size() < 4) begin
            cpl_fifo.push_back(completion(r1_queues[n % 4], 128, 0, 0));
            n++;
          end
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(500);
    c0 = cycle;
    a0 = cpl_accepted;
    wait_cycles(5000);
    figure = (cpl_accepted - a0) * 1000 / (cycle - c0);
    workload_on = 0;
    wait_fifos_empty();
    $display("FIGURE shared_vector_completions_per_kcycle %0d", figure);
    if (figure < 1000)
      fail($sformatf("four queues on one vector accepted %0d per kcycle, below 1000", figure));
    drain(longint'(TICK) * 40);

    // R6: every vector takes one completion after an idle time
    for (int v = 1; v < VECTORS; v++)
      if (v != 60 && v != 70 && v != 71 && v != 81)
        enable_queue(1023 + v, v);
    for (int v = 1; v < VECTORS; v++)
      if (v != 60 && v != 70 && v != 71 && v != 81)
        send_doorbell(1023 + v, 0, 0);
    wait_fifos_empty();
    wait_cycles(longint'(TICK) * 4);
    exact_on();
    time_strict = 1;
    time_late_limit = 2400;
    time_late_max = '{default: 0};
    for (int v = 1; v < VECTORS; v++)
      if (v != 60 && v != 70 && v != 71 && v != 81)
        send_completion(1023 + v, 64, 0, 0);
    wait_fifos_empty();
    drain(longint'(TICK) * 40);
    check_expectations_met();
    exact_off();
    time_strict = 0;
    $display("time fires after their deadline by up to %0d, %0d, %0d, %0d cycles in banks 0 to 3",
             time_late_max[0], time_late_max[1], time_late_max[2], time_late_max[3]);
    apb_read(A_OWED, data);
    $display("owed inserts after the burst: %0d", data[15:0]);
    apb_read(A_STATUS, data);
    if (data[2])
      fail("STATUS shows owed inserts waiting after every vector fired");
    apb_transfer(1'b1, A_OWED, 32'd0, 4'b0000, data, bench_error);
    expect_register(A_OWED, 32'd0, "OWED after a write without strobes");
    apb_read(A_OVERRUNS, data);
    if (data[15:0] != 0) begin
      apb_transfer(1'b1, A_OVERRUNS, 32'd0, 4'b0000, data, bench_error);
      expect_register(A_OVERRUNS, 32'd0, "OVERRUNS after a write without strobes");
    end

    // R11: heap load at the minimum time threshold
    write_profile_all_bands(0, 2, 32);
    model_close_begin();
    wait_sweep(longint'(TICK) * 20);
    model_close_end();
    traffic_queues.delete();
    for (int v = 1; v < VECTORS; v++)
      if (v != 60 && v != 70 && v != 71 && v != 81)
        traffic_queues.push_back(1023 + v);
    traffic_cpl_permille = 125;
    traffic_db_permille = 0;
    traffic_error_permille = 0;
    traffic_solicited_permille = 0;
    traffic_on = 1;
    wait_cycles(longint'(TICK) * 40);
    traffic_on = 0;
    wait_fifos_empty();
    drain(longint'(TICK) * 40);

    // busy vector bank while the other banks expire
    for (int v = 4; v < 256; v += 4)
      if (v != 60)
        hot.push_back(v);
    for (int v = 257; v < VECTORS; v += 5)
      if (v[1:0] != 0 && v[9:8] != 0)
        cold.push_back(v);
    foreach (hot[i])
      late_extra[hot[i]] = longint'(TICK) * 42;
    foreach (cold[i])
      send_completion(1023 + cold[i], 64, 0, 0);
    wait_fifos_empty();
    workload_on = 1;
    fork
      begin
        int n;
        n = 0;
        while (workload_on) begin
          if (cpl_fifo.size() == 0)
            cpl_fifo.push_back(completion(1023 + hot[n % hot.size()], 64, 0, 0));
          n++;
          @(posedge clk);
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(longint'(TICK) * 40);
    workload_on = 0;
    wait_fifos_empty();
    foreach (cold[i])
      if (time_fires[cold[i]] == 0)
        fail($sformatf("vector %0d did not fire on time during the busy bank", cold[i]));
    drain(longint'(TICK) * 40);
    check_conservation();

    // refused inserts of vector bank 2 in a few groups at a time, each round behind a burst of other banks
    begin
      int targets [6][$];
      int fillers [$];
      int next_filler;
      longint start_tick;
      targets[0] = '{0, 1, 2, 3};
      targets[1] = '{4, 250, 251};
      targets[2] = '{16, 18, 40, 64, 65, 128};
      targets[3] = '{5, 6, 7, 8, 9, 10, 11, 12, 200, 201, 202, 203};
      targets[4] = '{255};
      targets[5] = '{31, 32, 95, 96, 159, 160, 223, 224};
      for (int v = 1; v < VECTORS; v++)
        if (v[1:0] != 2 && v != 60 && v != 71 && v != 81)
          fillers.push_back(v);
      next_filler = 0;
      apb_write(A_OWED, 32'd0);
      exact_on();
      time_strict = 1;
      time_late_limit = 320;
      time_late_max = '{default: 0};
      start_tick = tick_now() + 1;
      for (int round = 0; round < 6; round++) begin
        wait_tick(start_tick + 2 * round, 64);
        repeat (80) begin
          send_completion(1023 + fillers[next_filler], 64, 0, 0);
          next_filler++;
        end
        for (int i = 0; i < targets[round].size(); i++) begin
          send_completion(1023 + 4 * targets[round][i] + 2, 64, 0, 0);
          send_completion(1023 + fillers[next_filler], 64, 0, 0);
          next_filler++;
        end
        wait_fifos_empty();
      end
      drain(longint'(TICK) * 40);
      check_expectations_met();
      exact_off();
      time_strict = 0;
      $display("bank 2 rounds: time fires after their deadline by up to %0d, %0d, %0d, %0d cycles in banks 0 to 3",
               time_late_max[0], time_late_max[1], time_late_max[2], time_late_max[3]);
      for (int round = 0; round < 6; round++)
        for (int i = 0; i < targets[round].size(); i++)
          if (time_fires[4 * targets[round][i] + 2] == 0)
            fail($sformatf("vector %0d never fired on time", 4 * targets[round][i] + 2));
      apb_read(A_OWED, data);
      if (data[15:0] == 0)
        fail("bench: the bank 2 rounds caused no refused inserts");
      $display("owed inserts in the bank 2 rounds: %0d", data[15:0]);
      apb_read(A_STATUS, data);
      if (data[2])
        fail("STATUS shows owed inserts waiting after the bank 2 rounds");
      check_row(2, 0, 1);
      check_row(4 * 255 + 2, 0, 1);
      check_conservation();
    end
  endtask

  // watchdog
  initial begin
    #3000000.0;
    fail("watchdog: run exceeded 3 ms of simulated time");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model_reset();
    case (test_name)
      "workload": test_workload();
      "one_bank": test_one_bank();
      "latency": test_latency();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "indirect": test_indirect();
      "error": test_error();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      $display("solicited latency up to %0d cycles", solicited_latency_max);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
