module aim_qctx_fifo (
  input  logic        clk,
  input  logic        rst,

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

  logic        entry_doorbell  [4];
  logic [10:0] entry_queue     [4];
  logic [7:0]  entry_count     [4];
  logic [31:0] entry_data      [4];
  logic        entry_solicited [4];
  logic        entry_error     [4];
  logic        entry_disarm    [4];

  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [2:0] used;

  // youngest entry
  logic [1:0]  young_index;
  logic        young_doorbell;
  logic [10:0] young_queue;
  logic [7:0]  young_count;
  logic [31:0] young_bytes;
  logic        young_error;

  assign young_index = write_index - 2'd1;
  assign young_doorbell = entry_doorbell[young_index];
  assign young_queue = entry_queue[young_index];
  assign young_count = entry_count[young_index];
  assign young_bytes = entry_data[young_index];
  assign young_error = entry_error[young_index];

  // merge into the youngest entry
  // the plan below does not depend on push, which only enables the writes at the end
  logic        merge;
  logic [32:0] merged_sum;
  logic [31:0] merged_bytes;

  // a lone entry that issues in this cycle has left for the bank and can no longer take a merge
  assign merge = cpl_here
               & (used != 3'd0)
               & ~young_doorbell
               & ~young_error
               & ~cpl_error
               & (young_queue == cpl_queue)
               & (young_count != 8'd255)
               & ~(pop & (used == 3'd1));

  // a merge that holds whatever the bank does in this cycle, so a full queue can still take it
  assign merge_sure = (used >= 3'd2)
                    & ~young_doorbell
                    & ~young_error
                    & ~cpl_error
                    & (young_queue == cpl_queue)
                    & (young_count != 8'd255);

  assign merged_sum = {1'b0, young_bytes} + {1'b0, cpl_bytes};
  assign merged_bytes = merged_sum[32] ? 32'hffff_ffff : merged_sum[31:0];

  // appends
  logic       cpl_append;
  logic [1:0] db_index;
  logic [2:0] appends;

  assign cpl_append = cpl_here & ~merge;
  assign db_index = cpl_append ? write_index + 2'd1 : write_index;
  assign appends = push ? ({2'b00, cpl_append} + {2'b00, db_here}) : 3'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push) begin
        if (merge && young_index == 2'(i)) begin
          entry_count[i] <= young_count + 8'd1;
          entry_data[i] <= merged_bytes;
          entry_solicited[i] <= entry_solicited[i] | cpl_solicited;
        end else if (cpl_append && write_index == 2'(i)) begin
          entry_doorbell[i] <= 1'b0;
          entry_queue[i] <= cpl_queue;
          entry_count[i] <= 8'd1;
          entry_data[i] <= cpl_bytes;
          entry_solicited[i] <= cpl_solicited;
          entry_error[i] <= cpl_error;
          entry_disarm[i] <= 1'b0;
        end else if (db_here && db_index == 2'(i)) begin
          entry_doorbell[i] <= 1'b1;
          entry_queue[i] <= db_queue;
          entry_count[i] <= 8'd0;
          entry_data[i] <= {16'd0, db_consumed};
          entry_solicited[i] <= 1'b0;
          entry_error[i] <= 1'b0;
          entry_disarm[i] <= db_disarm;
        end
      end
    end
  end

  // pointers
  logic [2:0] used_next;

  assign used_next = used + appends - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      used <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      read_index <= read_index + {1'b0, pop};
      write_index <= write_index + appends[1:0];
      used <= used_next;
      room_one <= used_next <= 3'd3;
      room_two <= used_next <= 3'd2;
    end
  end

  // head
  assign head_valid = used != 3'd0;
  assign head_doorbell = entry_doorbell[read_index];
  assign head_queue = entry_queue[read_index];
  assign head_count = entry_count[read_index];
  assign head_data = entry_data[read_index];
  assign head_solicited = entry_solicited[read_index];
  assign head_error = entry_error[read_index];
  assign head_disarm = entry_disarm[read_index];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && used == 3'd0))
        else $error("bank fifo popped while empty");
      assert (used_next <= 3'd4)
        else $error("bank fifo overflow");
    end
  end
`endif

endmodule
