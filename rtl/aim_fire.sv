module aim_fire #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [3:0]      req_valid,
  input  logic [3:0][31:0] req_data,
  input  logic [3:0]      credit_use,
  input  logic [3:0]      credit_free,
  output logic [3:0]      credit_held,

  output logic            fire_valid,
  input  logic            fire_ready,
  output logic [31:0]     fire_data
);

  localparam int ENTRY_BITS = 28;
  localparam int CAPACITY = DEPTH + 1;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);

  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [INDEX_BITS-1:0]            head;
  logic [INDEX_BITS-1:0]            tail;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            count_next;

  logic                             output_free;
  logic                             pop;
  logic                             bypass;
  logic [1:0]                       bypass_bank;
  logic [3:0]                       push;
  logic [3:0][INDEX_BITS-1:0]       push_slot;
  logic [2:0]                       push_count;

  // output register takes the queue head, or a new request when it is empty
  // The bypass does not look at fire_ready, so the port reaches only the output
  // register's enable and the queue count.
  assign output_free = !fire_valid || fire_ready;
  assign pop = output_free && (count != '0);
  assign bypass = !fire_valid && (count == '0) && (req_valid != 4'd0);

  always_comb begin
    bypass_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (req_valid[b]) begin
        bypass_bank = 2'(b);
      end
    end
  end

  always_comb begin
    push_count = 3'd0;
    for (int b = 0; b < 4; b++) begin
      push[b] = req_valid[b] && !(bypass && bypass_bank == 2'(b));
      push_slot[b] = tail + INDEX_BITS'(push_count);
      push_count = push_count + 3'(push[b]);
    end
  end

  assign count_next = count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + INDEX_BITS'(pop);
      tail <= tail + INDEX_BITS'(push_count);
      count <= count_next;
    end
  end

  // a request is pushed unless it is the only one and bypasses an empty queue
  logic queue_load;
  logic queue_clk;

  assign queue_load = ((req_valid != 4'd0) & (fire_valid | (count != '0)))
                    | (req_valid[0] & req_valid[1]) | (req_valid[0] & req_valid[2])
                    | (req_valid[0] & req_valid[3]) | (req_valid[1] & req_valid[2])
                    | (req_valid[1] & req_valid[3]) | (req_valid[2] & req_valid[3]);

  aim_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (push[b]) begin
        queue[push_slot[b]] <= req_data[b][ENTRY_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_valid <= 1'b0;
    end else if (output_free) begin
      fire_valid <= pop || bypass;
    end
  end

  // fire_ready is left out of the enable, as it is a port
  logic output_clk;

  aim_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((count != '0) | (req_valid != 4'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      fire_data <= '0;
    end else if (output_free) begin
      if (pop) begin
        fire_data <= {4'd0, queue[head]};
      end else if (bypass) begin
        fire_data <= {4'd0, req_data[bypass_bank][ENTRY_BITS-1:0]};
      end
    end
  end

  // credits
  // A bank holds at most one credit. Credits in use cover the held ones, the
  // operations in flight, the queue and the output register, so a decided fire
  // always finds a place.
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] used_next;
  logic [3:0]            grant;
  logic [1:0]            grant_pointer;
  logic [2:0]            grant_count;
  logic [2:0]            free_count;
  logic                  taken;

  // The taken request returns its credit a cycle late, so the port drives a flop only.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= fire_valid && fire_ready;
    end
  end

  // room[k] is set while k + 1 more credits fit, so a grant needs only the rank
  // of the bank among the requesting ones, not a running sum
  logic [3:0] room;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = used < COUNT_BITS'(CAPACITY - k);
    end
  end

  always_comb begin
    logic [1:0] bank;
    logic [1:0] rank;
    grant = 4'd0;
    rank = 2'd0;
    for (int k = 0; k < 4; k++) begin
      bank = grant_pointer + 2'(k);
      if (!credit_held[bank]) begin
        grant[bank] = room[rank];
        rank = rank + 2'd1;
      end
    end
  end

  always_comb begin
    grant_count = 3'd0;
    free_count = 3'd0;
    for (int b = 0; b < 4; b++) begin
      grant_count = grant_count + 3'(grant[b]);
      free_count = free_count + 3'(credit_free[b]);
    end
  end

  assign used_next = used + COUNT_BITS'(grant_count) - COUNT_BITS'(free_count) - COUNT_BITS'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      credit_held <= 4'd0;
      grant_pointer <= 2'd0;
    end else begin
      used <= used_next;
      credit_held <= (credit_held & ~credit_use) | grant;
      if (grant != 4'd0) begin
        grant_pointer <= grant_pointer + 2'd1;
      end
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
      assert (count_next <= COUNT_BITS'(DEPTH))
        else $error("fire queue overflow");
      assert (used <= COUNT_BITS'(CAPACITY))
        else $error("fire credits exceed the queue");
      assert ((credit_use & ~credit_held) == 4'd0)
        else $error("fire credit used without being held");
      assert (push == 4'd0 || queue_load)
        else $error("fire queue written with its clock gated");
    end
  end
`endif

endmodule
