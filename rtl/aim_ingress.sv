module aim_ingress
  import aim_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              init_active,
  input  logic              cfg_enable,

  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  logic [63:0]       cpl_data,
  input  logic              db_valid,
  output logic              db_ready,
  input  logic [31:0]       db_data,

  // bank queues towards aim_qctx
  output logic [3:0]        bank_valid,
  output logic [3:0]        bank_doorbell,
  output logic [3:0][10:0]  bank_queue,
  output logic [3:0][7:0]   bank_count,
  output logic [3:0][31:0]  bank_data,
  output logic [3:0]        bank_solicited,
  output logic [3:0]        bank_error,
  output logic [3:0]        bank_disarm,
  input  logic [3:0]        bank_pop,

  output logic              dropped_inc
);

  // skid buffer of accepted pairs
  logic        skid_cpl       [2];
  logic [10:0] skid_cpl_queue [2];
  logic [31:0] skid_bytes     [2];
  logic        skid_solicited [2];
  logic        skid_error     [2];
  logic        skid_db        [2];
  logic [10:0] skid_db_queue  [2];
  logic [1:0]  skid_operation [2];
  logic [15:0] skid_consumed  [2];

  logic       skid_read;
  logic       skid_write;
  logic [1:0] skid_used;
  logic       port_ready;
  logic       init_seen;
  logic       accept;
  logic       advance;

  assign cpl_ready = port_ready;
  assign db_ready = port_ready;
  assign accept = port_ready & (cpl_valid | db_valid);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_cpl[skid_write] <= cpl_valid;
      skid_cpl_queue[skid_write] <= cpl_data[CPL_QUEUE_LSB +: 11];
      skid_bytes[skid_write] <= cpl_data[CPL_BYTES_LSB +: 32];
      skid_solicited[skid_write] <= cpl_data[CPL_SOLICITED_BIT];
      skid_error[skid_write] <= cpl_data[CPL_ERROR_BIT];
      skid_db[skid_write] <= db_valid;
      skid_db_queue[skid_write] <= db_data[DB_QUEUE_LSB +: 11];
      skid_operation[skid_write] <= db_data[DB_OP_LSB +: 2];
      skid_consumed[skid_write] <= db_data[DB_CONSUMED_LSB +: 16];
    end
  end

  logic [1:0] skid_used_next;

  assign skid_used_next = skid_used + {1'b0, accept} - {1'b0, advance};

  // the ports stay closed until initialization has run, whenever init_active rises after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_used <= '0;
      port_ready <= 1'b0;
      init_seen <= 1'b0;
    end else begin
      skid_read <= skid_read ^ advance;
      skid_write <= skid_write ^ accept;
      skid_used <= skid_used_next;
      port_ready <= init_seen & ~init_active & (skid_used_next <= 2'd1);
      init_seen <= init_seen | init_active;
    end
  end

  // head pair
  logic        head_valid;
  logic        head_cpl;
  logic        head_db;
  logic [1:0]  cpl_bank;
  logic [1:0]  db_bank;

  assign head_valid = skid_used != 2'd0;
  assign head_cpl = skid_cpl[skid_read];
  assign head_db = skid_db[skid_read] & ~skid_operation[skid_read][1];
  assign cpl_bank = skid_cpl_queue[skid_read][1:0];
  assign db_bank = skid_db_queue[skid_read][1:0];

  // steering
  // room is taken from the registered fill level and a pop in this cycle does not count,
  // which keeps the bank's issue decision out of the ready path
  logic [3:0] room_one;
  logic [3:0] room_two;
  logic [3:0] merge_sure;
  logic [3:0] cpl_here;
  logic [3:0] cpl_entry;
  logic [3:0] db_here;
  logic [3:0] fits;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cpl_here[b] = head_cpl & (cpl_bank == 2'(b));
      cpl_entry[b] = cpl_here[b] & ~merge_sure[b];
      db_here[b] = head_db & (db_bank == 2'(b));
      fits[b] = (cpl_entry[b] & db_here[b]) ? room_two[b] : ((cpl_entry[b] | db_here[b]) ? room_one[b] : 1'b1);
    end
  end

  // pairs taken while disabled are discarded whatever the room
  assign advance = head_valid & (~cfg_enable | (&fits));

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_inc <= 1'b0;
    end else begin
      dropped_inc <= head_valid & ~cfg_enable & head_cpl;
    end
  end

  // bank queues
  for (genvar b = 0; b < 4; b++) begin : g_bank
    aim_qctx_fifo u_fifo (
      .clk            (clk),
      .rst            (rst),
      .cpl_push       (advance & cfg_enable & cpl_here[b]),
      .cpl_queue      (skid_cpl_queue[skid_read]),
      .cpl_bytes      (skid_bytes[skid_read]),
      .cpl_solicited  (skid_solicited[skid_read]),
      .cpl_error      (skid_error[skid_read]),
      .db_push        (advance & cfg_enable & db_here[b]),
      .db_queue       (skid_db_queue[skid_read]),
      .db_disarm      (skid_operation[skid_read][0]),
      .db_consumed    (skid_consumed[skid_read]),
      .room_one       (room_one[b]),
      .room_two       (room_two[b]),
      .merge_sure     (merge_sure[b]),
      .head_valid     (bank_valid[b]),
      .head_doorbell  (bank_doorbell[b]),
      .head_queue     (bank_queue[b]),
      .head_count     (bank_count[b]),
      .head_data      (bank_data[b]),
      .head_solicited (bank_solicited[b]),
      .head_error     (bank_error[b]),
      .head_disarm    (bank_disarm[b]),
      .pop            (bank_pop[b])
    );
  end

endmodule
