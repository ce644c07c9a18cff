module aim_qctx_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // completion and doorbell pushed in one cycle, completion first
  input  logic        push,
  input  logic        cpl_here,
  input  logic [10:0] cpl_queue,
  input  logic [31:0] cpl_bytes,
  input  logic        cpl_solicited,
  input  logic        cpl_error,
  input  logic        db_here,
  input  logic [10:0] db_queue,
  input  logic        db_disarm,
  input  logic [15:0] db_consumed,

  output logic        room_one,
  output logic        room_two,
  output logic        merge_sure,

  output logic        head_valid,
  output logic        head_doorbell,
  output logic [10:0] head_queue,
  output logic [7:0]  head_count,
  output logic [31:0] head_data,
  output logic        head_solicited,
  output logic        head_error,
  output logic        head_disarm,
  input  logic        pop
);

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

  // the youngest entry sits in its own registers so that a merge adds without a read mux,
  // and the three older entries form a ring behind it
  logic        young_valid;
  logic        young_doorbell;
  logic [10:0] young_queue;
  logic [7:0]  young_count;
  logic [31:0] young_data;
  logic        young_solicited;
  logic        young_error;
  logic        young_disarm;

  logic        older_doorbell  [3];
  logic [10:0] older_queue     [3];
  logic [7:0]  older_count     [3];
  logic [31:0] older_data      [3];
  logic        older_solicited [3];
  logic        older_error     [3];
  logic        older_disarm    [3];

  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [1:0] older_used;
  logic [2:0] used;

  assign used = {1'b0, older_used} + {2'b00, young_valid};

  // merge into the youngest entry
  // the plan below does not depend on push, which only enables the writes at the end
  logic        young_match;
  logic        young_leaves;
  logic        merge;
  logic [31:0] merged_data;

  assign young_match = ~young_doorbell
                     & ~young_error
                     & ~cpl_error
                     & (young_queue == cpl_queue)
                     & (young_count != 8'd255);

  // a lone entry that issues in this cycle has left for the bank and can no longer take a merge
  assign young_leaves = pop & (older_used == 2'd0);
  assign merge = cpl_here & young_valid & young_match & ~young_leaves;

  // a merge that holds whatever the bank does in this cycle, so a full queue can still take it
  assign merge_sure = (older_used != 2'd0) & young_match;

  assign merged_data = add_saturated(young_data, cpl_bytes);

  // appends
  logic       cpl_append;
  logic       append_any;
  logic       append_two;
  logic       young_stays;
  logic       young_moves;
  logic [1:0] write_next;
  logic [1:0] appends;

  assign cpl_append = cpl_here & ~merge;
  assign append_any = push & (cpl_append | db_here);
  assign append_two = push & cpl_append & db_here;
  assign young_stays = young_valid & ~young_leaves;
  assign young_moves = append_any & young_stays;
  assign write_next = (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
  assign appends = {1'b0, young_moves} + {1'b0, append_two};

  // youngest entry: merged, or the last of the new entries
  // push comes too late for a clock enable, so the gates use the steering of the head alone
  logic young_clk;

  aim_clock_gate u_young_gate (
    .clk         (clk),
    .enable      (cpl_here | db_here | rst),
    .test_enable (scan_en),
    .gated_clk   (young_clk)
  );

  always_ff @(posedge young_clk) begin
    if (push) begin
      if (db_here) begin
        young_doorbell <= 1'b1;
        young_queue <= db_queue;
        young_count <= 8'd0;
        young_data <= {16'd0, db_consumed};
        young_solicited <= 1'b0;
        young_error <= 1'b0;
        young_disarm <= db_disarm;
      end else if (cpl_append) begin
        young_doorbell <= 1'b0;
        young_queue <= cpl_queue;
        young_count <= 8'd1;
        young_data <= cpl_bytes;
        young_solicited <= cpl_solicited;
        young_error <= cpl_error;
        young_disarm <= 1'b0;
      end else if (merge) begin
        young_count <= young_count + 8'd1;
        young_data <= merged_data;
        young_solicited <= young_solicited | cpl_solicited;
      end
    end
  end

  // older ring: the youngest entry moves in first, then a completion followed by a doorbell
  // a completion merged in the cycle a doorbell arrives moves on with the youngest entry
  logic        cpl_first;
  logic [7:0]  moved_count;
  logic [31:0] moved_data;
  logic        moved_solicited;

  assign cpl_first = append_two & ~young_stays;
  assign moved_count = merge ? young_count + 8'd1 : young_count;
  assign moved_data = merge ? merged_data : young_data;
  assign moved_solicited = young_solicited | (merge & cpl_solicited);

  // an entry is written at write_index when the youngest entry moves or a completion comes
  // with a doorbell, and at the next index only for a completion with a doorbell
  logic head_both;
  logic head_moves;

  assign head_both = cpl_here & db_here;
  assign head_moves = (cpl_here | db_here) & young_valid;

  for (genvar i = 0; i < 3; i++) begin : g_older
    logic        entry_clk;
    logic        entry_doorbell;
    logic [10:0] entry_queue;
    logic [7:0]  entry_count;
    logic [31:0] entry_data;
    logic        entry_solicited;
    logic        entry_error;
    logic        entry_disarm;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (((head_moves | head_both) & (write_index == 2'(i)))
                    | (head_both & (write_next == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if ((young_moves && write_index == 2'(i)) || (cpl_first && write_index == 2'(i))) begin
        entry_doorbell <= cpl_first ? 1'b0 : young_doorbell;
        entry_queue <= cpl_first ? cpl_queue : young_queue;
        entry_count <= cpl_first ? 8'd1 : moved_count;
        entry_data <= cpl_first ? cpl_bytes : moved_data;
        entry_solicited <= cpl_first ? cpl_solicited : moved_solicited;
        entry_error <= cpl_first ? cpl_error : young_error;
        entry_disarm <= cpl_first ? 1'b0 : young_disarm;
      end else if (append_two && young_stays && write_next == 2'(i)) begin
        entry_doorbell <= 1'b0;
        entry_queue <= cpl_queue;
        entry_count <= 8'd1;
        entry_data <= cpl_bytes;
        entry_solicited <= cpl_solicited;
        entry_error <= cpl_error;
        entry_disarm <= 1'b0;
      end
    end

    assign older_doorbell[i] = entry_doorbell;
    assign older_queue[i] = entry_queue;
    assign older_count[i] = entry_count;
    assign older_data[i] = entry_data;
    assign older_solicited[i] = entry_solicited;
    assign older_error[i] = entry_error;
    assign older_disarm[i] = entry_disarm;
  end

  // pointers
  logic       older_pop;
  logic [1:0] older_used_next;
  logic       young_valid_next;
  logic [2:0] used_next;
  logic [1:0] read_step;
  logic [1:0] write_step;

  assign older_pop = pop & (older_used != 2'd0);
  assign older_used_next = older_used + appends - {1'b0, older_pop};
  assign young_valid_next = append_any | young_stays;
  assign used_next = {1'b0, older_used_next} + {2'b00, young_valid_next};
  assign read_step = (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
  assign write_step = (write_next == 2'd2) ? 2'd0 : write_next + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      older_used <= '0;
      young_valid <= 1'b0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      if (older_pop) begin
        read_index <= read_step;
      end
      if (appends == 2'd1) begin
        write_index <= write_next;
      end else if (appends == 2'd2) begin
        write_index <= write_step;
      end
      older_used <= older_used_next;
      young_valid <= young_valid_next;
      room_one <= used_next <= 3'd3;
      room_two <= used_next <= 3'd2;
    end
  end

  // head: the oldest entry of the ring, or the youngest when the ring is empty
  logic head_young;

  assign head_young = older_used == 2'd0;
  assign head_valid = young_valid;
  assign head_doorbell = head_young ? young_doorbell : older_doorbell[read_index];
  assign head_queue = head_young ? young_queue : older_queue[read_index];
  assign head_count = head_young ? young_count : older_count[read_index];
  assign head_data = head_young ? young_data : older_data[read_index];
  assign head_solicited = head_young ? young_solicited : older_solicited[read_index];
  assign head_error = head_young ? young_error : older_error[read_index];
  assign head_disarm = head_young ? young_disarm : older_disarm[read_index];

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
      assert (!(pop && used == 3'd0))
        else $error("bank fifo popped while empty");
      assert ({1'b0, older_used} + {1'b0, appends} <= 3'd3 + {2'b00, older_pop})
        else $error("bank fifo overflow");
      assert (older_used == 2'd0 || young_valid)
        else $error("bank fifo ring filled behind an empty youngest entry");
    end
  end
`endif

endmodule
