module aim_ingress
  import aim_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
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

  // skid buffer of accepted pairs: head register and one spare behind it
  localparam int PAIR = 1 + 11 + 32 + 1 + 1 + 1 + 11 + 2 + 16;

  logic            head_valid;
  logic [PAIR-1:0] head_pair;
  logic            spare_valid;
  logic [PAIR-1:0] spare_pair;
  logic [PAIR-1:0] port_pair;
  logic            port_ready;
  logic            init_seen;
  logic            accept;
  logic            advance;
  logic            spare_valid_next;

  assign cpl_ready = port_ready;
  assign db_ready = port_ready;
  assign accept = port_ready & (cpl_valid | db_valid);
  assign port_pair = {cpl_valid,
                      cpl_data[CPL_QUEUE_LSB +: 11],
                      cpl_data[CPL_BYTES_LSB +: 32],
                      cpl_data[CPL_SOLICITED_BIT],
                      cpl_data[CPL_ERROR_BIT],
                      db_valid,
                      db_data[DB_QUEUE_LSB +: 11],
                      db_data[DB_OP_LSB +: 2],
                      db_data[DB_CONSUMED_LSB +: 16]};

  assign spare_valid_next = (spare_valid & ~advance) | (accept & head_valid & (spare_valid | ~advance));

  // the ports stay closed until initialization has run, whenever init_active rises after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      port_ready <= 1'b0;
      init_seen <= 1'b0;
    end else begin
      head_valid <= accept | spare_valid | (head_valid & ~advance);
      spare_valid <= spare_valid_next;
      port_ready <= init_seen & ~init_active & ~spare_valid_next;
      init_seen <= init_seen | init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (~head_valid | advance) begin
      head_pair <= spare_valid ? spare_pair : port_pair;
    end
  end

  // head pair
  logic        head_cpl;
  logic [10:0] head_cpl_queue;
  logic [31:0] head_bytes;
  logic        head_solicited;
  logic        head_error;
  logic        head_db_valid;
  logic [10:0] head_db_queue;
  logic [1:0]  head_operation;
  logic [15:0] head_consumed;
  logic        head_db;
  logic [1:0]  cpl_bank;
  logic [1:0]  db_bank;

  assign {head_cpl, head_cpl_queue, head_bytes, head_solicited, head_error,
          head_db_valid, head_db_queue, head_operation, head_consumed} = head_pair;
  assign head_db = head_db_valid & ~head_operation[1];
  assign cpl_bank = head_cpl_queue[1:0];
  assign db_bank = head_db_queue[1:0];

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

  // The spare loads only behind a head that stalls, because the ports are closed while it is
  // full. A head stalls only on a bank without room for two, and that is known from registers.
  logic spare_clk;

  aim_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((head_valid & ~(&room_two)) | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (accept & head_valid & ~(advance & ~spare_valid)) begin
      spare_pair <= port_pair;
    end
  end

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
      .scan_en        (scan_en),
      .push           (advance & cfg_enable),
      .cpl_here       (cpl_here[b]),
      .cpl_queue      (head_cpl_queue),
      .cpl_bytes      (head_bytes),
      .cpl_solicited  (head_solicited),
      .cpl_error      (head_error),
      .db_here        (db_here[b]),
      .db_queue       (head_db_queue),
      .db_disarm      (head_operation[0]),
      .db_consumed    (head_consumed),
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
