module aim_heap (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            init_active,
  input  logic [7:0]      init_row,
  input  logic [14:0]     now_tick,
  input  logic [3:0]      ins_valid,
  input  logic [3:0][9:0] ins_vector,
  input  logic [3:0][14:0] ins_deadline,
  output logic [3:0]      fetch_valid,
  output logic [3:0][9:0] fetch_vector,
  input  logic [3:0]      fetch_take,
  output logic            owed_any,
  output logic [2:0]      refused_count
);

  localparam int LEVELS = 10;
  localparam int FLOP_LEVELS = 7;
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_POP = 2'd2;

  function automatic logic ahead(input logic [14:0] deadline, input logic [14:0] now_plus_one);
    logic [14:0] offset;
    offset = deadline - now_plus_one;
    return (offset[14:10] == 5'd0) && (offset[9:0] != 10'h3FF);
  endfunction

  function automatic logic earlier(input logic [14:0] a, input logic [14:0] b, input logic [14:0] now_plus_one);
    logic [14:0] difference;
    difference = a - b;
    return (!ahead(a, now_plus_one) && ahead(b, now_plus_one))
        || (ahead(a, now_plus_one) && ahead(b, now_plus_one) && difference[14]);
  endfunction

  // a < b as a compare tree, since synthesis maps < and - to slow carry chains
  function automatic logic less(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] below;
    logic [15:0] same;
    below = ~a & b;
    same = ~(a ^ b);
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        below[i] = below[2*i+1] | (same[2*i+1] & below[2*i]);
        same[i] = same[2*i+1] & same[2*i];
      end
    end
    return below[0];
  endfunction

  // time one cycle behind now_tick, which keeps every comparison valid
  logic [14:0] now_next;

  always_ff @(posedge clk) begin
    now_next <= now_tick + 15'd1;
  end

  // keys not yet passed lie in [window_first, window_last], in one or two blocks of
  // 1,024 ticks (window_split); one copy per four levels keeps the fanout down
  localparam int WINDOWS = (LEVELS + 3) / 4;
  logic [14:0] window_first [WINDOWS];
  logic [14:0] window_last [WINDOWS];
  logic window_split [WINDOWS];

  // same result as ahead(), with the deadline placed in the first or second block
  function automatic logic [1:0] place(input logic [14:0] deadline, input logic [14:0] first,
                                       input logic [14:0] last, input logic split);
    logic in_first;
    logic in_last;
    logic from_first;
    logic to_last;
    in_first = (deadline[14:10] == first[14:10]);
    in_last = (deadline[14:10] == last[14:10]);
    from_first = !less(16'(deadline[9:0]), 16'(first[9:0]));
    to_last = !less(16'(last[9:0]), 16'(deadline[9:0]));
    return {(in_first && from_first && (split || to_last)) || (split && in_last && to_last), in_first};
  endfunction

  // same result as earlier(); both ahead and in the same block means a compare of the low bits
  function automatic logic sooner(input logic [14:0] a, input logic [14:0] b, input logic [14:0] first,
                                  input logic [14:0] last, input logic split);
    logic [1:0] a_place;
    logic [1:0] b_place;
    a_place = place(a, first, last, split);
    b_place = place(b, first, last, split);
    return b_place[1] && (!a_place[1] || (a_place[0] && !b_place[0])
                          || (a_place[0] == b_place[0] && less(16'(a[9:0]), 16'(b[9:0]))));
  endfunction

  // insert requests
  logic [3:0] request_valid;
  logic [3:0][24:0] request_entry;
  logic [1:0] request_turn;
  logic [3:0] request_grant;
  logic [3:0] request_refused;
  logic queue_push;
  logic [24:0] queue_push_entry;
  logic queue_pop;
  logic queue_empty;
  logic queue_full;
  logic queue_room;
  logic [24:0] queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= ins_valid;
    end
  end

  // an entry is read only with its valid, so it loads only with it
  for (genvar b = 0; b < 4; b++) begin : g_request
    logic gated_clk;
    logic [24:0] entry;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (ins_valid[b] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= {ins_vector[b], ins_deadline[b]};
    end

    assign request_entry[b] = entry;
  end

  always_comb begin
    request_grant = '0;
    for (int k = 3; k >= 0; k--) begin
      if (request_valid[2'(request_turn + 2'(k))]) begin
        request_grant = '0;
        request_grant[2'(request_turn + 2'(k))] = 1'b1;
      end
    end
    if (queue_full) begin
      request_grant = '0;
    end
    // equal to |request_grant, written out to keep the entry gates' enables shallow
    queue_push = (|request_valid) && !queue_full;
    queue_push_entry = '0;
    for (int b = 0; b < 4; b++) begin
      if (request_grant[b]) begin
        queue_push_entry = request_entry[b];
      end
    end
    request_refused = request_valid & ~request_grant;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_turn <= '0;
      refused_count <= '0;
    end else begin
      if (queue_push) begin
        request_turn <= request_turn + 2'd1;
      end
      refused_count <= 3'(request_refused[0]) + 3'(request_refused[1])
                     + 3'(request_refused[2]) + 3'(request_refused[3]);
    end
  end

  aim_heap_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_entry (queue_push_entry),
    .pop        (queue_pop),
    .empty      (queue_empty),
    .full       (queue_full),
    .room       (queue_room),
    .head_entry (queue_head)
  );

  // operation tokens, one level per cycle
  logic [1:0] token_op [LEVELS];
  logic [8:0] token_position [LEVELS];
  logic [9:0] token_count [LEVELS];
  logic [24:0] token_entry [LEVELS];
  logic [24:0] token_item [LEVELS];
  logic issue_slot;

  // Stage clocks. The data of level j is read only while level j holds an operation,
  // which always comes from level j-1 in the cycle before (from an issue slot for the
  // root), so it loads only after such a cycle. Stage LEVELS clocks the level 9 write.
  logic stage_load [LEVELS+1];
  logic stage_clk [LEVELS+1];

  always_comb begin
    stage_load[0] = issue_slot;
    for (int j = 1; j <= LEVELS; j++) begin
      stage_load[j] = (token_op[j-1] != OP_NONE);
    end
  end

  for (genvar j = 0; j <= LEVELS; j++) begin : g_stage
    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[j] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[j])
    );
  end

  logic [9:0] left_count [LEVELS];
  logic [24:0] left_entry [LEVELS];
  logic [9:0] right_count [LEVELS];
  logic [24:0] right_entry [LEVELS];
  logic [9:0] new_count [LEVELS];
  logic [24:0] new_entry [LEVELS];
  logic [1:0] next_op [LEVELS];
  logic next_side [LEVELS];
  logic [9:0] next_count [LEVELS];
  logic [24:0] next_entry [LEVELS];
  logic [24:0] next_item [LEVELS];

  logic item_first [LEVELS];
  logic right_first [LEVELS];
  logic right_smaller [LEVELS];

  for (genvar j = 0; j < LEVELS; j++) begin : g_decide
    aim_heap_decide #(
      .LEAF (j == LEVELS - 1)
    ) u_decide (
      .op            (token_op[j]),
      .node_count    (token_count[j]),
      .node_entry    (token_entry[j]),
      .item_entry    (token_item[j]),
      .item_first    (item_first[j]),
      .left_count    (left_count[j]),
      .left_entry    (left_entry[j]),
      .right_count   (right_count[j]),
      .right_entry   (right_entry[j]),
      .right_first   (right_first[j]),
      .right_smaller (right_smaller[j]),
      .new_count     (new_count[j]),
      .new_entry     (new_entry[j]),
      .next_op       (next_op[j]),
      .next_side     (next_side[j]),
      .next_count    (next_count[j]),
      .next_entry    (next_entry[j]),
      .next_item     (next_item[j])
    );
  end

  // flop levels, heap index h = 2^level + position
  logic [9:0] node_count [1:127];
  logic [24:0] node_entry [1:127];

  // from level 2 down a node is written a cycle after its decision; with ops two
  // cycles apart the quad capture in the decision cycle forwards it and no other
  // read comes before the write. adjacent levels never decide in the same cycle, so
  // levels 2 and 3 share one write register, as do levels 4 and 5
  logic [2:0] late_valid;
  logic [2:0] late_lower;
  logic [5:0] late_position [3];
  logic [7:0] late_count [3];
  logic [24:0] late_entry [3];

  for (genvar q = 0; q < 3; q++) begin : g_late
    localparam int UPPER = 2 + 2 * q;
    localparam int LOWER = (q == 2) ? UPPER : UPPER + 1;
    logic lower;

    assign lower = (LOWER != UPPER) && (token_op[LOWER] != OP_NONE);

    always_ff @(posedge clk) begin
      if (rst) begin
        late_valid[q] <= 1'b0;
      end else begin
        late_valid[q] <= (token_op[UPPER] != OP_NONE) || (token_op[LOWER] != OP_NONE);
      end
    end

    logic gated_clk;
    logic lower_write;
    logic [5:0] position;
    logic [7:0] count;
    logic [24:0] entry;

    // read only with late_valid, so they load only when it is set
    if (q == 2) begin : g_shared_clock
      assign gated_clk = stage_clk[UPPER+1];
    end else begin : g_own_clock
      aim_clock_gate u_gate (
        .clk         (clk),
        .enable      ((token_op[UPPER] != OP_NONE) || (token_op[LOWER] != OP_NONE) || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );
    end

    always_ff @(posedge gated_clk) begin
      lower_write <= lower;
      position <= lower ? token_position[LOWER][5:0] : token_position[UPPER][5:0];
      count <= lower ? new_count[LOWER][7:0] : new_count[UPPER][7:0];
      entry <= lower ? new_entry[LOWER] : new_entry[UPPER];
    end

    assign late_lower[q] = lower_write;
    assign late_position[q] = position;
    assign late_count[q] = count;
    assign late_entry[q] = entry;
  end

  // flop levels with the late writes applied, for the checks
  logic [9:0] view_count [1:127];
  logic [24:0] view_entry [1:127];

  for (genvar level = 0; level < FLOP_LEVELS; level++) begin : g_flop
    localparam int NODES = 1 << level;
    localparam int COUNT_BITS = LEVELS - level;
    localparam int POSITION_MSB = (level == 0) ? 0 : level - 1;
    localparam int POSITION_BITS = POSITION_MSB + 1;
    logic gated_clk;
    logic [COUNT_BITS-1:0] count [NODES];
    logic [24:0] entry [NODES];
    logic write_valid;
    logic [POSITION_MSB:0] write_position;
    logic [COUNT_BITS-1:0] write_count;
    logic [24:0] write_entry;

    if (level < 2) begin : g_direct
      assign write_valid = (token_op[level] != OP_NONE);
      assign write_position = (level == 0) ? '0 : POSITION_BITS'(token_position[level]);
      assign write_count = new_count[level][COUNT_BITS-1:0];
      assign write_entry = new_entry[level];
    end else begin : g_shared
      localparam int Q = (level - 2) / 2;
      localparam bit LOWER = (level == 3 || level == 5);

      assign write_valid = late_valid[Q] && (late_lower[Q] == LOWER);
      assign write_position = late_position[Q][POSITION_MSB:0];
      assign write_count = late_count[Q][COUNT_BITS-1:0];
      assign write_entry = late_entry[Q];
    end

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        for (int p = 0; p < NODES; p++) begin
          count[p] <= '0;
        end
      end else if (write_valid) begin
        count[write_position] <= write_count;
      end
    end

    // the entry of an empty node is never used, so it needs no reset
    always_ff @(posedge gated_clk) begin
      if (write_valid) begin
        entry[write_position] <= write_entry;
      end
    end

    for (genvar p = 0; p < NODES; p++) begin : g_view
      assign node_count[NODES + p] = 10'(count[p]);
      assign node_entry[NODES + p] = entry[p];
      assign view_count[NODES + p] = (level >= 2 && write_valid && write_position == POSITION_BITS'(p))
                                   ? 10'(write_count) : 10'(count[p]);
      assign view_entry[NODES + p] = (level >= 2 && write_valid && write_position == POSITION_BITS'(p))
                                   ? write_entry : entry[p];
    end
  end

  // grandchildren of the level j-1 node, taken a cycle ahead with the write of that cycle
  logic [9:0] quad_count [1:5][4];
  logic [24:0] quad_entry [1:5][4];

  for (genvar j = 1; j <= 5; j++) begin : g_quad
    for (genvar k = 0; k < 4; k++) begin : g_member
      logic [8:0] position;
      logic [7:0] index;

      if (j == 1) begin : g_top
        assign position = 9'(k);
      end else begin : g_lower
        assign position = 9'({token_position[j-1][j-2:0], 2'(k)});
      end
      assign index = 8'((1 << (j + 1)) + 32'(position));

      logic [LEVELS-j-2:0] count;
      logic [24:0] entry;

      always_ff @(posedge stage_clk[j]) begin
        if (token_op[j+1] != OP_NONE && token_position[j+1] == position) begin
          count <= new_count[j+1][LEVELS-j-2:0];
          entry <= new_entry[j+1];
        end else begin
          count <= node_count[index[6:0]][LEVELS-j-2:0];
          entry <= node_entry[index[6:0]];
        end
      end

      assign quad_count[j][k] = 10'(count);
      assign quad_entry[j][k] = entry;
    end
  end

  // macros of levels 7 to 9
  logic l7_left_ce;
  logic l7_left_we;
  logic [5:0] l7_left_addr;
  logic [27:0] l7_left_wdata;
  logic [27:0] l7_left_rdata;
  logic l7_right_ce;
  logic l7_right_we;
  logic [5:0] l7_right_addr;
  logic [27:0] l7_right_wdata;
  logic [27:0] l7_right_rdata;
  logic l8_ce;
  logic l8_we;
  logic [6:0] l8_addr;
  logic [63:0] l8_wdata;
  logic [63:0] l8_rdata;
  logic l9_ce;
  logic l9_we;
  logic [7:0] l9_addr;
  logic [63:0] l9_wdata;
  logic [63:0] l9_rdata;

  aim_sram_64x28 u_level7_left (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (l7_left_ce),
    .we      (l7_left_we),
    .addr    (l7_left_addr),
    .wdata   (l7_left_wdata),
    .rdata   (l7_left_rdata)
  );

  aim_sram_64x28 u_level7_right (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (l7_right_ce),
    .we      (l7_right_we),
    .addr    (l7_right_addr),
    .wdata   (l7_right_wdata),
    .rdata   (l7_right_rdata)
  );

  aim_sram_128x64 u_level8 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (l8_ce),
    .we      (l8_we),
    .addr    (l8_addr),
    .wdata   (l8_wdata),
    .rdata   (l8_rdata)
  );

  aim_sram_256x64 u_level9 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (l9_ce),
    .we      (l9_we),
    .addr    (l9_addr),
    .wdata   (l9_wdata),
    .rdata   (l9_rdata)
  );

  // pending writes, one cycle after the decision, forwarded to the next operation
  logic level7_pending;
  logic [6:0] level7_position;
  logic [27:0] level7_word;
  logic level8_pending;
  logic [6:0] level8_row;
  logic [53:0] level8_word;
  logic level9_pending;
  logic [7:0] level9_row;
  logic [51:0] level9_word;
  logic [53:0] level8_pair;
  logic [51:0] level9_pair;

  logic [27:0] level7_left_view;
  logic [27:0] level7_right_view;
  logic [63:0] level8_view;
  logic [63:0] level9_view;

  always_comb begin
    level7_left_view = l7_left_rdata;
    level7_right_view = l7_right_rdata;
    if (level7_pending && level7_position[6:1] == token_position[6][5:0]) begin
      if (level7_position[0]) begin
        level7_right_view = level7_word;
      end else begin
        level7_left_view = level7_word;
      end
    end
    level8_view = l8_rdata;
    if (level8_pending && level8_row == token_position[7][6:0]) begin
      level8_view = 64'(level8_word);
    end
    level9_view = l9_rdata;
    if (level9_pending && level9_row == token_position[8][7:0]) begin
      level9_view = 64'(level9_word);
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    level8_pair <= level8_view[53:0];
  end

  always_ff @(posedge stage_clk[9]) begin
    level9_pair <= level9_view[51:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level7_pending <= 1'b0;
      level8_pending <= 1'b0;
      level9_pending <= 1'b0;
    end else begin
      level7_pending <= (token_op[7] != OP_NONE);
      level8_pending <= (token_op[8] != OP_NONE);
      level9_pending <= (token_op[9] != OP_NONE);
    end
  end

  // each is read only while its pending flag is set
  always_ff @(posedge stage_clk[8]) begin
    level7_position <= token_position[7][6:0];
    level7_word <= {new_count[7][2:0], new_entry[7]};
  end

  always_ff @(posedge stage_clk[9]) begin
    level8_row <= token_position[8][7:1];
    level8_word <= level8_pair;
    if (token_position[8][0]) begin
      level8_word[53:27] <= {new_count[8][1:0], new_entry[8]};
    end else begin
      level8_word[26:0] <= {new_count[8][1:0], new_entry[8]};
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    level9_row <= token_position[9][8:1];
    level9_word <= level9_pair;
    if (token_position[9][0]) begin
      level9_word[51:26] <= {new_count[9][0], new_entry[9]};
    end else begin
      level9_word[25:0] <= {new_count[9][0], new_entry[9]};
    end
  end

  // macro ports: clear during init, else reads and writes fall in opposite cycles
  always_comb begin
    l7_left_ce = 1'b0;
    l7_left_we = 1'b0;
    l7_left_addr = {token_position[5][4:0], next_side[5]};
    l7_left_wdata = '0;
    l7_right_ce = 1'b0;
    l7_right_we = 1'b0;
    l7_right_addr = {token_position[5][4:0], next_side[5]};
    l7_right_wdata = '0;
    l8_ce = 1'b0;
    l8_we = 1'b0;
    l8_addr = {token_position[6][5:0], next_side[6]};
    l8_wdata = '0;
    l9_ce = 1'b0;
    l9_we = 1'b0;
    l9_addr = {token_position[7][6:0], next_side[7]};
    l9_wdata = '0;

    if (init_active) begin
      l7_left_ce = (init_row[7:6] == 2'd0);
      l7_left_we = 1'b1;
      l7_left_addr = init_row[5:0];
      l7_right_ce = (init_row[7:6] == 2'd0);
      l7_right_we = 1'b1;
      l7_right_addr = init_row[5:0];
      l8_ce = !init_row[7];
      l8_we = 1'b1;
      l8_addr = init_row[6:0];
      l9_ce = 1'b1;
      l9_we = 1'b1;
      l9_addr = init_row;
    end else begin
      if (level7_pending) begin
        if (level7_position[0]) begin
          l7_right_ce = 1'b1;
          l7_right_we = 1'b1;
          l7_right_addr = level7_position[6:1];
          l7_right_wdata = level7_word;
        end else begin
          l7_left_ce = 1'b1;
          l7_left_we = 1'b1;
          l7_left_addr = level7_position[6:1];
          l7_left_wdata = level7_word;
        end
      end else if (token_op[5] != OP_NONE) begin
        l7_left_ce = 1'b1;
        l7_right_ce = 1'b1;
      end
      if (level8_pending) begin
        l8_ce = 1'b1;
        l8_we = 1'b1;
        l8_addr = level8_row;
        l8_wdata = 64'(level8_word);
      end else if (token_op[6] != OP_NONE) begin
        l8_ce = 1'b1;
      end
      if (level9_pending) begin
        l9_ce = 1'b1;
        l9_we = 1'b1;
        l9_addr = level9_row;
        l9_wdata = 64'(level9_word);
      end else if (token_op[7] != OP_NONE) begin
        l9_ce = 1'b1;
      end
    end
  end

  // children of each decision
  always_comb begin
    left_count[0] = node_count[2];
    left_entry[0] = node_entry[2];
    right_count[0] = node_count[3];
    right_entry[0] = node_entry[3];
    for (int j = 1; j <= 5; j++) begin
      left_count[j] = quad_count[j][{token_position[j][0], 1'b0}];
      left_entry[j] = quad_entry[j][{token_position[j][0], 1'b0}];
      right_count[j] = quad_count[j][{token_position[j][0], 1'b1}];
      right_entry[j] = quad_entry[j][{token_position[j][0], 1'b1}];
    end
    left_count[6] = 10'(level7_left_view[27:25]);
    left_entry[6] = level7_left_view[24:0];
    right_count[6] = 10'(level7_right_view[27:25]);
    right_entry[6] = level7_right_view[24:0];
    left_count[7] = 10'(level8_view[26:25]);
    left_entry[7] = level8_view[24:0];
    right_count[7] = 10'(level8_view[53:52]);
    right_entry[7] = level8_view[51:27];
    left_count[8] = 10'(level9_view[25]);
    left_entry[8] = level9_view[24:0];
    right_count[8] = 10'(level9_view[51]);
    right_entry[8] = level9_view[50:26];
    left_count[9] = '0;
    left_entry[9] = '0;
    right_count[9] = '0;
    right_entry[9] = '0;
  end

  // child order of both sibling pairs, ahead of the side select
  logic [1:0] pair_right_first [1:5];
  logic [1:0] pair_right_smaller [1:5];

  always_comb begin
    for (int j = 1; j <= 5; j++) begin
      for (int p = 0; p < 2; p++) begin
        pair_right_first[j][p] = sooner(quad_entry[j][2*p+1][14:0], quad_entry[j][2*p][14:0],
                                        window_first[j/4], window_last[j/4], window_split[j/4]);
        pair_right_smaller[j][p] = less(16'(quad_count[j][2*p+1]), 16'(quad_count[j][2*p]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      item_first[j] = sooner(token_item[j][14:0], token_entry[j][14:0],
                             window_first[j/4], window_last[j/4], window_split[j/4]);
    end
    right_first[0] = sooner(node_entry[3][14:0], node_entry[2][14:0],
                            window_first[0], window_last[0], window_split[0]);
    right_smaller[0] = less(16'(node_count[3]), 16'(node_count[2]));
    for (int j = 1; j <= 5; j++) begin
      right_first[j] = pair_right_first[j][token_position[j][0]];
      right_smaller[j] = pair_right_smaller[j][token_position[j][0]];
    end
    for (int j = 6; j < LEVELS; j++) begin
      right_first[j] = sooner(right_entry[j][14:0], left_entry[j][14:0],
                              window_first[j/4], window_last[j/4], window_split[j/4]);
      right_smaller[j] = less(16'(right_count[j]), 16'(left_count[j]));
    end
  end

  // issue: every second cycle, pops before inserts
  logic root_passed;
  logic [1:0] issue_op;

  logic [1:0] root_place;

  assign root_place = place(node_entry[1][14:0], window_first[WINDOWS-1], window_last[WINDOWS-1], window_split[WINDOWS-1]);
  assign root_passed = (node_count[1] != 10'd0) && !root_place[1];

  always_comb begin
    issue_op = OP_NONE;
    if (issue_slot && !init_active) begin
      if (root_passed) begin
        issue_op = OP_POP;
      end else if (!queue_empty) begin
        issue_op = OP_INSERT;
      end
    end
  end

  assign queue_pop = (issue_op == OP_INSERT);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_slot <= 1'b0;
    end else begin
      issue_slot <= !issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LEVELS; j++) begin
        token_op[j] <= OP_NONE;
      end
    end else begin
      token_op[0] <= issue_op;
      for (int j = 1; j < LEVELS; j++) begin
        token_op[j] <= next_op[j-1];
      end
    end
  end

  // position and count as wide as the level needs
  assign token_position[0] = '0;

  for (genvar j = 0; j < LEVELS; j++) begin : g_token
    logic [LEVELS-j-1:0] count;
    logic [24:0] entry;
    logic [24:0] item;

    if (j == 0) begin : g_root
      always_ff @(posedge stage_clk[0]) begin
        entry <= node_entry[1];
        item <= queue_head;
        count <= node_count[1];
      end
    end else begin : g_lower
      logic [j-1:0] position;

      always_ff @(posedge stage_clk[j]) begin
        entry <= next_entry[j-1];
        item <= next_item[j-1];
        position <= j'({token_position[j-1][7:0], next_side[j-1]});
        count <= next_count[j-1][LEVELS-j-1:0];
      end

      assign token_position[j] = 9'(position);
    end

    assign token_count[j] = 10'(count);
    assign token_entry[j] = entry;
    assign token_item[j] = item;
  end

  // window copies
  logic [WINDOWS-1:0] window_load;

  // A copy loads only ahead of a cycle in which one of its levels decides. The root
  // check reads the last copy in every issue slot, so that copy also loads in the
  // cycle before each slot.
  always_comb begin
    window_load[0] = issue_slot || (token_op[0] != OP_NONE) || (token_op[1] != OP_NONE)
                     || (token_op[2] != OP_NONE);
    window_load[1] = (token_op[3] != OP_NONE) || (token_op[4] != OP_NONE)
                     || (token_op[5] != OP_NONE) || (token_op[6] != OP_NONE);
    window_load[2] = !issue_slot || (token_op[7] != OP_NONE) || (token_op[8] != OP_NONE);
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic gated_clk;
    logic [14:0] first;
    logic [14:0] last;
    logic split;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_load[w] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      first <= now_tick + 15'd1;
      last <= now_tick + 15'd1023;
      split <= ((now_tick + 15'd1) >> 10) != ((now_tick + 15'd1023) >> 10);
    end

    assign window_first[w] = first;
    assign window_last[w] = last;
    assign window_split[w] = split;
  end

  // owed-insert map
  logic [3:0][7:0] refuse_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      refuse_row[b] = request_entry[b][24:17];
    end
  end

  aim_heap_owed u_owed (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .refuse_valid  (request_refused),
    .refuse_row    (refuse_row),
    .popped_valid  (token_op[0] == OP_POP),
    .popped_vector (token_entry[0][24:15]),
    .room          (queue_room),
    .fetch_valid   (fetch_valid),
    .fetch_vector  (fetch_vector),
    .fetch_take    (fetch_take),
    .owed_any      (owed_any)
  );

`ifndef SYNTHESIS
  // the checks act once the internal reset has been applied and released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [9:0] CAPACITY = 10'd1023;

  // read accesses of the cycle before
  logic l7_left_read_q = 1'b0;
  logic l7_right_read_q = 1'b0;
  logic l8_read_q = 1'b0;
  logic l9_read_q = 1'b0;

  always_ff @(posedge clk) begin
    l7_left_read_q <= l7_left_ce && !l7_left_we;
    l7_right_read_q <= l7_right_ce && !l7_right_we;
    l8_read_q <= l8_ce && !l8_we;
    l9_read_q <= l9_ce && !l9_we;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      // decisions
      for (int j = 0; j < LEVELS; j++) begin
        if (token_op[j] != OP_NONE) begin
          if (j < LEVELS - 1) begin
            assert (token_count[j] == 10'd0 ? (left_count[j] == 10'd0 && right_count[j] == 10'd0)
                                            : (token_count[j] == 10'd1 + left_count[j] + right_count[j]))
              else $error("heap: level %0d subtree count %0d, children %0d and %0d", j, token_count[j], left_count[j], right_count[j]);
            assert (token_count[j] == 10'd0 || left_count[j] == 10'd0 || !earlier(left_entry[j][14:0], token_entry[j][14:0], now_next))
              else $error("heap: level %0d left child ahead of its parent", j);
            assert (token_count[j] == 10'd0 || right_count[j] == 10'd0 || !earlier(right_entry[j][14:0], token_entry[j][14:0], now_next))
              else $error("heap: level %0d right child ahead of its parent", j);
          end
          if (j < LEVELS - 1 && next_op[j] != OP_NONE) begin
            assert (next_count[j] <= 10'((1 << (LEVELS - j - 1)) - 1))
              else $error("heap: level %0d subtree count %0d out of range", j + 1, next_count[j]);
          end
        end
        if (token_op[j] == OP_INSERT) begin
          assert (token_count[j] != 10'((1 << (LEVELS - j)) - 1))
            else $error("heap: insert into a full subtree at level %0d", j);
          assert (j < LEVELS - 1 || token_count[j] == 10'd0)
            else $error("heap: insert into an occupied leaf");
        end
        if (token_op[j] == OP_POP) begin
          assert (token_count[j] != 10'd0)
            else $error("heap: pop through an empty node at level %0d", j);
        end
      end

      // precomputed orders against the subtracting reference
      for (int j = 0; j < LEVELS; j++) begin
        if (token_op[j] != OP_NONE) begin
          // empty nodes hold no defined entry, so their orders are not compared
          assert (token_op[j] != OP_INSERT || token_count[j] == 10'd0
                  || item_first[j] == earlier(token_item[j][14:0], token_entry[j][14:0], now_next))
            else $error("heap: level %0d item order", j);
          assert (left_count[j] == 10'd0 || right_count[j] == 10'd0
                  || right_first[j] == earlier(right_entry[j][14:0], left_entry[j][14:0], now_next))
            else $error("heap: level %0d child order", j);
          assert (right_smaller[j] == (right_count[j] < left_count[j]))
            else $error("heap: level %0d child occupancy order", j);
        end
      end
      // the last window copy is current only in issue slots, the one cycle the check is read
      assert (!issue_slot || root_passed == ((node_count[1] != 10'd0) && !ahead(node_entry[1][14:0], now_next)))
        else $error("heap: root passed");

      // window copies wherever they are read
      for (int j = 0; j < LEVELS; j++) begin
        assert (token_op[j] == OP_NONE || (window_first[j/4] == now_next && window_last[j/4] == now_next + 15'd1022))
          else $error("heap: level %0d window copy out of date", j);
      end
      assert (!issue_slot || (window_first[WINDOWS-1] == now_next && window_last[WINDOWS-1] == now_next + 15'd1022))
        else $error("heap: root window copy out of date");

      // order and occupancy of the flop levels, allowing for the operation between a parent and its child
      for (int h = 1; h < 64; h++) begin
        int level;
        int delta;
        level = $clog2(h + 1) - 1;
        delta = 0;
        if (token_op[level+1] != OP_NONE && int'(token_position[level+1][8:1]) == h - (1 << level)) begin
          delta = (token_op[level+1] == OP_INSERT) ? 1 : -1;
        end
        assert (int'(view_count[h]) == (view_count[h] != 10'd0 ? 1 : 0) + int'(view_count[2*h]) + int'(view_count[2*h+1]) + delta)
          else $error("heap: node %0d count %0d, children %0d and %0d", h, view_count[h], view_count[2*h], view_count[2*h+1]);
        for (int c = 2 * h; c <= 2 * h + 1; c++) begin
          assert (view_count[h] == 10'd0 || view_count[c] == 10'd0 || !earlier(view_entry[c][14:0], view_entry[h][14:0], now_next))
            else $error("heap: node %0d ahead of its parent %0d", c, h);
        end
      end

      // capacity and macro slots
      assert (issue_op != OP_INSERT || node_count[1] < CAPACITY)
        else $error("heap: insert with %0d entries", node_count[1]);
      assert (issue_op != OP_INSERT || queue_head[24:15] != 10'd0)
        else $error("heap: vector 0 inserted");
      assert (!(level7_pending && token_op[5] != OP_NONE))
        else $error("heap: level 7 read and write in one cycle");
      assert (!(level8_pending && token_op[6] != OP_NONE))
        else $error("heap: level 8 read and write in one cycle");
      assert (!(level9_pending && token_op[7] != OP_NONE))
        else $error("heap: level 9 read and write in one cycle");
      assert (token_op[6] == OP_NONE || l7_left_read_q && l7_right_read_q)
        else $error("heap: level 7 read data taken without a read in the cycle before");
      assert (token_op[7] == OP_NONE || (level8_pending && level8_row == token_position[7][6:0])
              || l8_read_q)
        else $error("heap: level 8 read data taken without a read in the cycle before");
      assert (token_op[8] == OP_NONE || (level9_pending && level9_row == token_position[8][7:0])
              || l9_read_q)
        else $error("heap: level 9 read data taken without a read in the cycle before");
      assert (!init_active || token_op[5] == OP_NONE && !level7_pending && token_op[6] == OP_NONE
                            && !level8_pending && token_op[7] == OP_NONE && !level9_pending)
        else $error("heap: operation during initialization");
    end
  end
`endif

endmodule
