`timescale 1ns / 1ps

module aim_heap_tb;

  localparam int VECTORS = 1024;
  localparam int IDLE = 0;
  localparam int QUEUED = 1;
  localparam int INSERTED = 2;
  localparam int POPPED = 3;
  localparam int FETCHED = 4;
  localparam int PROCESS_DELAY = 3;
  localparam int LIGHT_BOUND = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_active = 1'b0;
  logic [7:0] init_row = '0;
  logic [14:0] now_tick = '0;
  logic [3:0] ins_valid = '0;
  logic [3:0][9:0] ins_vector = '0;
  logic [3:0][14:0] ins_deadline = '0;
  logic [3:0] fetch_valid;
  logic [3:0][9:0] fetch_vector;
  logic [3:0] fetch_take = '0;
  logic owed_any;
  logic [2:0] refused_count;

  always #1 clk = !clk;

  aim_heap dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .init_active   (init_active),
    .init_row      (init_row),
    .now_tick      (now_tick),
    .ins_valid     (ins_valid),
    .ins_vector    (ins_vector),
    .ins_deadline  (ins_deadline),
    .fetch_valid   (fetch_valid),
    .fetch_vector  (fetch_vector),
    .fetch_take    (fetch_take),
    .owed_any      (owed_any),
    .refused_count (refused_count)
  );

  function automatic bit ahead(input int deadline, input int now);
    int offset;
    offset = (deadline - now) & 32'h7FFF;
    return offset >= 1 && offset <= 1023;
  endfunction

  // reference state of every vector
  int state [VECTORS];
  int entry_deadline [VECTORS];
  int row_deadline [VECTORS];
  longint pass_cycle [VECTORS];
  int load_at_pass [VECTORS];
  longint blocked_at_pass [VECTORS];
  int expired [VECTORS];
  bit light [VECTORS];
  int pending_send [4][$];
  int process_vector [$];
  longint process_cycle [$];

  longint cycle = 0;
  int errors = 0;
  int in_flight = 0;
  int pops = 0;
  int takes = 0;
  int refused_takes = 0;
  int refused_total = 0;
  int expiries = 0;
  int activations = 0;
  longint worst_late = 0;
  longint worst_light_late = 0;
  longint blocked_cycles [4];
  longint bank_takes [4];
  longint takes_at_pass [VECTORS];
  int tick_period = 16;
  int fixed_bound = 0;
  int tick_phase = 0;
  bit time_runs = 1'b0;
  int take_percent [4];
  bit take_blocked [4];
  int pop_order [$];
  bit record_pops = 1'b0;
  int now_history [3];
  int lone_offsets [7] = '{1, 2, 5, 0, -3, 30, 1023};
  int block_ticks [4] = '{1022, 1023, 2047, 32767};

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // time
  always @(posedge clk) begin
    if (time_runs) begin
      tick_phase++;
      if (tick_phase >= tick_period) begin
        tick_phase = 0;
        now_tick <= now_tick + 15'd1;
      end
    end
  end

  // monitors and reference model
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      refused_total += int'(refused_count);

      // deadlines that pass
      for (int v = 1; v < VECTORS; v++) begin
        if (state[v] != IDLE && pass_cycle[v] < 0 && !ahead(row_deadline[v], int'(now_tick))) begin
          pass_cycle[v] = cycle;
          load_at_pass[v] = in_flight;
          blocked_at_pass[v] = blocked_cycles[v % 4];
          takes_at_pass[v] = bank_takes[v % 4];
        end
      end

      // pops
      if (dut.token_op[0] == 2'd2) begin
        int v;
        int d;
        v = int'(dut.token_entry[0][24:15]);
        d = int'(dut.token_entry[0][14:0]);
        pops++;
        if (record_pops) begin
          pop_order.push_back(v);
        end
        if (state[v] != INSERTED) begin
          fail($sformatf("vector %0d popped in state %0d", v, state[v]));
        end else if (d != entry_deadline[v]) begin
          fail($sformatf("vector %0d popped with deadline %0d, inserted %0d", v, d, entry_deadline[v]));
        end else if (ahead(d, now_history[1])) begin
          fail($sformatf("vector %0d popped at tick %0d before its deadline %0d", v, now_history[1], d));
        end
        state[v] = POPPED;
      end

      // fetches
      for (int b = 0; b < 4; b++) begin
        if (fetch_valid[b] && !fetch_take[b]) begin
          blocked_cycles[b]++;
        end
        if (fetch_valid[b] && fetch_take[b]) begin
          int v;
          v = int'(fetch_vector[b]);
          takes++;
          bank_takes[b]++;
          if (v % 4 != b || v == 0) begin
            fail($sformatf("bank %0d offers vector %0d", b, v));
          end else if (state[v] == INSERTED) begin
            refused_takes++;
            if (refused_takes > refused_total) begin
              fail($sformatf("vector %0d owed without a pop or a refusal", v));
            end
          end else if (state[v] != POPPED) begin
            fail($sformatf("vector %0d fetched in state %0d", v, state[v]));
          end
          if (pass_cycle[v] >= 0) begin
            longint late;
            late = cycle - pass_cycle[v] - (blocked_cycles[b] - blocked_at_pass[v]);
            // after a stall the bank's backlog is served in round-robin order, one take a cycle
            if (blocked_cycles[b] != blocked_at_pass[v]) begin
              late -= (bank_takes[b] - takes_at_pass[v] > 256) ? 256 : bank_takes[b] - takes_at_pass[v];
            end
            if (light[v]) begin
              if (late > worst_light_late) worst_light_late = late;
              if (late > LIGHT_BOUND) begin
                fail($sformatf("vector %0d back %0d cycles after its deadline, light load", v, late));
              end
            end else begin
              if (late > worst_late) worst_late = late;
              if (late > (fixed_bound > 0 ? longint'(fixed_bound) : longint'(4 * load_at_pass[v] + 64))) begin
                fail($sformatf("vector %0d back %0d cycles after its deadline with %0d in flight", v, late, load_at_pass[v]));
              end
            end
          end
          state[v] = FETCHED;
          process_vector.push_back(v);
          process_cycle.push_back(cycle + PROCESS_DELAY);
        end
      end

      // row operations of fetched vectors
      while (process_vector.size() > 0 && process_cycle[0] <= cycle) begin
        int v;
        v = process_vector.pop_front();
        void'(process_cycle.pop_front());
        if (state[v] != FETCHED) begin
          fail($sformatf("vector %0d processed in state %0d", v, state[v]));
        end else if (!ahead(row_deadline[v], int'(now_tick))) begin
          if (pass_cycle[v] < 0) begin
            fail($sformatf("vector %0d expires before its deadline was seen to pass", v));
          end
          expired[v]++;
          expiries++;
          state[v] = IDLE;
          in_flight--;
        end else begin
          state[v] = QUEUED;
          pending_send[v % 4].push_back(v);
        end
      end
    end
    now_history[2] = now_history[1];
    now_history[1] = now_history[0];
    now_history[0] = int'(now_tick);
  end

  // request and take drivers
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      // data without a valid is noise, which must never reach the heap
      ins_valid[b] <= 1'b0;
      ins_vector[b] <= 10'($urandom);
      ins_deadline[b] <= 15'($urandom);
      if (!rst && !init_active && pending_send[b].size() > 0) begin
        int v;
        v = pending_send[b].pop_front();
        ins_valid[b] <= 1'b1;
        ins_vector[b] <= 10'(v);
        ins_deadline[b] <= 15'(row_deadline[v]);
        entry_deadline[v] = row_deadline[v];
        state[v] = INSERTED;
      end
      fetch_take[b] <= fetch_valid[b] && !take_blocked[b] && ($urandom_range(99) < take_percent[b]);
    end
  end

  // a vector opens a batch with a deadline ahead, or already passed
  task automatic activate(input int v, input int offset, input bit is_light);
    if (state[v] != IDLE) begin
      fail($sformatf("bench activates busy vector %0d", v));
    end
    state[v] = QUEUED;
    row_deadline[v] = (int'(now_tick) + offset) & 32'h7FFF;
    pass_cycle[v] = -1;
    light[v] = is_light;
    in_flight++;
    activations++;
    pending_send[v % 4].push_back(v);
  endtask

  // the vector fired on count and opened a later batch; its old entry stays
  task automatic move_later(input int v, input int offset);
    int entry_offset;
    entry_offset = (entry_deadline[v] - int'(now_tick)) & 32'h7FFF;
    if (!ahead(entry_deadline[v], int'(now_tick))) begin
      entry_offset = 0;
    end
    if (entry_offset + offset <= 1023) begin
      row_deadline[v] = (int'(now_tick) + entry_offset + offset) & 32'h7FFF;
      pass_cycle[v] = -1;
    end
  endtask

  function automatic int pick_idle();
    for (int tries = 0; tries < 16; tries++) begin
      int v;
      v = $urandom_range(VECTORS - 1, 1);
      if (state[v] == IDLE) begin
        return v;
      end
    end
    return 0;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((in_flight > 0 || owed_any) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    if (in_flight != 0) begin
      fail($sformatf("%0d vectors still in flight after %0d cycles", in_flight, limit));
    end
    if (owed_any || fetch_valid != 4'd0) begin
      fail("owed map not empty after draining");
    end
    if (dut.node_count[1] != 10'd0 || !dut.queue_empty) begin
      fail($sformatf("heap holds %0d entries after draining", dut.node_count[1]));
    end
  endtask

  task automatic set_takes(input int percent);
    for (int b = 0; b < 4; b++) begin
      take_percent[b] = percent;
      take_blocked[b] = 1'b0;
    end
  endtask

  task automatic phase_done(input string name);
    $display("phase %-10s cycle %0d  activations %0d  pops %0d  takes %0d  refused %0d  worst late %0d  light %0d  errors %0d",
             name, cycle, activations, pops, takes, refused_total, worst_late, worst_light_late, errors);
  endtask

  initial begin
    int seed;
    int v;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < VECTORS; i++) begin
      state[i] = IDLE;
      expired[i] = 0;
      pass_cycle[i] = -1;
    end
    for (int b = 0; b < 4; b++) begin
      blocked_cycles[b] = 0;
      bank_takes[b] = 0;
    end
    set_takes(100);

    // reset and initialization
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    init_active = 1'b1;
    for (int r = 0; r < 256; r++) begin
      init_row = 8'(r);
      @(negedge clk);
    end
    init_active = 1'b0;
    time_runs = 1'b1;

    // lone vectors, deadlines ahead and passed
    tick_period = 16;
    foreach (lone_offsets[i]) begin
      v = 1 + i * 37;
      activate(v, lone_offsets[i], 1'b1);
      drain(40000);
    end
    phase_done("lone");

    // deadlines just passed at the end of a block of 1,024 ticks
    tick_period = 600;
    foreach (block_ticks[i]) begin
      @(negedge clk);
      time_runs = 1'b0;
      now_tick = 15'(block_ticks[i]);
      repeat (4) @(negedge clk);
      tick_phase = 0;
      time_runs = 1'b1;
      activate(300 + 4 * i, 1024, 1'b1);
      repeat (4) @(negedge clk);
      activate(301 + 4 * i, 1025, 1'b1);
      drain(40000);
    end
    tick_period = 16;
    phase_done("block");

    // twenty deadlines inserted latest first leave in deadline order
    record_pops = 1'b1;
    pop_order.delete();
    for (int i = 0; i < 20; i++) begin
      activate(100 + i, 80 - 3 * i, 1'b0);
    end
    drain(40000);
    record_pops = 1'b0;
    if (pop_order.size() != 20) begin
      fail($sformatf("%0d of 20 ordered vectors popped", pop_order.size()));
    end else begin
      for (int i = 0; i < 20; i++) begin
        if (pop_order[i] != 119 - i) begin
          fail($sformatf("pop %0d was vector %0d, expected %0d", i, pop_order[i], 119 - i));
        end
      end
    end
    phase_done("order");

    // random load with stale entries and uneven takes, within the heap's rate of one operation every second cycle
    tick_period = 4;
    for (int b = 0; b < 4; b++) begin
      take_percent[b] = 30 + 20 * b;
    end
    for (int n = 0; n < 60000; n++) begin
      @(negedge clk);
      if ($urandom_range(99) < 15) begin
        v = pick_idle();
        if (v != 0) begin
          int offset;
          case ($urandom_range(9))
            0: offset = -int'($urandom_range(5));
            1: offset = int'($urandom_range(1023, 1));
            default: offset = int'($urandom_range(60, 1));
          endcase
          activate(v, offset, 1'b0);
        end
      end
      if ($urandom_range(99) < 5) begin
        v = $urandom_range(VECTORS - 1, 1);
        if (state[v] == INSERTED || state[v] == POPPED) begin
          move_later(v, int'($urandom_range(40, 1)));
        end
      end
    end
    set_takes(100);
    drain(300000);
    phase_done("random");

    // burst of every vector in 1,023 cycles at the real tick, each back within four ticks of its deadline
    tick_period = 512;
    fixed_bound = 4 * 512;
    for (int i = 1; i < VECTORS; i++) begin
      @(negedge clk);
      activate(i, int'($urandom_range(40, 32)), 1'b0);
    end
    drain(100000);
    fixed_bound = 0;
    phase_done("burst");

    // the same burst with deadlines that pass while it still arrives
    tick_period = 16;
    fixed_bound = 4 * 1023 + 64;
    for (int i = 1; i < VECTORS; i++) begin
      @(negedge clk);
      activate(i, int'($urandom_range(24, 0)), 1'b0);
    end
    drain(100000);
    fixed_bound = 0;
    phase_done("overlap");

    // deadlines across the wrap of the tick
    @(negedge clk);
    time_runs = 1'b0;
    now_tick = 15'h7FFF - 15'd40;
    repeat (4) @(negedge clk);
    time_runs = 1'b1;
    tick_period = 4;
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      if ($urandom_range(99) < 15) begin
        v = pick_idle();
        if (v != 0) begin
          activate(v, int'($urandom_range(90, 1)), 1'b0);
        end
      end
    end
    drain(100000);
    if (now_tick > 15'd1000) begin
      fail($sformatf("tick %0d did not wrap", now_tick));
    end
    phase_done("wrap");

    // banks 0 and 2 stop taking while traffic goes on
    take_blocked[0] = 1'b1;
    take_blocked[2] = 1'b1;
    tick_period = 4;
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      if ($urandom_range(99) < 12) begin
        v = pick_idle();
        if (v != 0) begin
          activate(v, int'($urandom_range(40, 1)), 1'b0);
        end
      end
    end
    repeat (4000) @(negedge clk);
    for (int w = 1; w < VECTORS; w++) begin
      if ((w % 4 == 1 || w % 4 == 3) && state[w] != IDLE) begin
        fail($sformatf("vector %0d of a taking bank still busy while banks 0 and 2 stall", w));
      end
    end
    set_takes(100);
    drain(100000);
    phase_done("stall");

    // lone inserts into a deep heap, with the tick moving every cycle
    tick_period = 8;
    for (int i = 1; i <= 400; i++) begin
      @(negedge clk);
      activate(i, 900 + i % 100, 1'b0);
    end
    repeat (2000) @(negedge clk);
    tick_period = 1;
    for (int i = 0; i < 20; i++) begin
      activate(500 + i, 300 + 20 * i, 1'b0);
      repeat (24) @(negedge clk);
    end
    drain(100000);
    phase_done("deep");

    // every activation came back exactly once
    for (int w = 1; w < VECTORS; w++) begin
      if (state[w] != IDLE) begin
        fail($sformatf("vector %0d left in state %0d", w, state[w]));
      end
    end
    if (expiries != activations) begin
      fail($sformatf("%0d expiries for %0d activations", expiries, activations));
    end
    if (takes != pops + refused_total || refused_takes != refused_total) begin
      fail($sformatf("%0d takes, %0d pops, %0d refused, %0d taken as refused", takes, pops, refused_total, refused_takes));
    end

    if (errors == 0) begin
      $display("PASS aim_heap_tb: %0d activations, %0d pops, %0d refused, worst lateness %0d cycles (light load %0d)",
               activations, pops, refused_total, worst_late, worst_light_late);
    end else begin
      $fatal(1, "FAIL aim_heap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $fatal(1, "FAIL aim_heap_tb: time-out at cycle %0d", cycle);
  end

endmodule
