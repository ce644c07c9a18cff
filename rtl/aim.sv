module aim #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [63:0] cpl_data,

  input  logic        db_valid,
  output logic        db_ready,
  input  logic [31:0] db_data,

  output logic        fire_valid,
  input  logic        fire_ready,
  output logic [31:0] fire_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset synchronizer
  logic rst;

  aim_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rst_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~rst_n),
    .sync_out (rst)
  );

  // timer and initialization
  logic        cfg_enable;
  logic [15:0] cfg_window;
  logic [14:0] now_tick;
  logic        window_close;
  logic        init_active;
  logic [7:0]  init_row;
  logic        init_done;

  aim_timer u_timer (
    .clk          (clk),
    .rst          (rst),
    .cfg_window   (cfg_window),
    .now_tick     (now_tick),
    .window_close (window_close),
    .init_active  (init_active),
    .init_row     (init_row),
    .init_done    (init_done)
  );

  // ingress
  logic [3:0]       bank_valid;
  logic [3:0]       bank_doorbell;
  logic [3:0][10:0] bank_queue;
  logic [3:0][7:0]  bank_count;
  logic [3:0][31:0] bank_data;
  logic [3:0]       bank_solicited;
  logic [3:0]       bank_error;
  logic [3:0]       bank_disarm;
  logic [3:0]       bank_pop;
  logic             ingress_dropped_inc;

  aim_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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

  // indirect access, routed by target
  logic         ind_valid;
  logic         ind_target;
  logic [10:0]  ind_index;
  logic [1:0]   ind_cmd;
  logic [127:0] ind_wdata;
  logic         ind_done;
  logic [127:0] ind_rdata;
  logic         context_ind_done;
  logic [63:0]  context_ind_rdata;
  logic         vector_ind_done;
  logic [127:0] vector_ind_rdata;

  assign ind_done = context_ind_done | vector_ind_done;
  assign ind_rdata = ind_target ? vector_ind_rdata : {64'd0, context_ind_rdata};

  // queue contexts
  logic [1:0]       dropped_count;
  logic [3:0]       vev_valid;
  logic [3:0]       vev_ready;
  logic [3:0][9:0]  vev_vector;
  logic [3:0][15:0] vev_win_events;
  logic [3:0][31:0] vev_win_bytes;
  logic [3:0][15:0] vev_mod_events;
  logic [3:0]       vev_solicited;
  logic [3:0]       vev_error;

  aim_qctx u_qctx (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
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
    .ind_valid           (ind_valid & ~ind_target),
    .ind_index           (ind_index),
    .ind_cmd             (ind_cmd),
    .ind_wdata           (ind_wdata[63:0]),
    .ind_done            (context_ind_done),
    .ind_rdata           (context_ind_rdata),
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

  // vector state, lanes and profile table
  logic [3:0]       ins_valid;
  logic [3:0][9:0]  ins_vector;
  logic [3:0][14:0] ins_deadline;
  logic [3:0]       fetch_valid;
  logic [3:0][9:0]  fetch_vector;
  logic [3:0]       fetch_take;
  logic [3:0]       fire_req_valid;
  logic [3:0][31:0] fire_req_data;
  logic [3:0]       credit_held;
  logic [3:0]       credit_use;
  logic [3:0]       credit_free;
  logic             prof_we;
  logic [5:0]       prof_addr;
  logic [17:0]      prof_wdata;
  logic [17:0]      prof_rdata;
  logic             sweep_active;
  logic             overrun_inc;

  aim_vstate #(
    .LANES (LANES)
  ) u_vstate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .ind_valid      (ind_valid & ind_target),
    .ind_index      (ind_index[9:0]),
    .ind_cmd        (ind_cmd),
    .ind_wdata      (ind_wdata),
    .ind_done       (vector_ind_done),
    .ind_rdata      (vector_ind_rdata),
    .sweep_active   (sweep_active),
    .overrun_inc    (overrun_inc)
  );

  // deadline heap
  logic       owed_any;
  logic [2:0] refused_count;

  aim_heap u_heap (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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

  // fire requests
  aim_fire u_fire (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .req_valid   (fire_req_valid),
    .req_data    (fire_req_data),
    .credit_use  (credit_use),
    .credit_free (credit_free),
    .credit_held (credit_held),
    .fire_valid  (fire_valid),
    .fire_ready  (fire_ready),
    .fire_data   (fire_data)
  );

  // apb bridge
  logic        bridge_req;
  logic [9:0]  bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic [3:0]  bridge_strb;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        bridge_ready;

  aim_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .pready       (pready),
    .prdata       (prdata),
    .pslverr      (pslverr),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_strb  (bridge_strb),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .bridge_ready (bridge_ready)
  );

  aim_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_strb   (bridge_strb),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error),
    .bridge_ready  (bridge_ready),
    .cfg_enable    (cfg_enable),
    .cfg_window    (cfg_window),
    .prof_we       (prof_we),
    .prof_addr     (prof_addr),
    .prof_wdata    (prof_wdata),
    .prof_rdata    (prof_rdata),
    .ind_valid     (ind_valid),
    .ind_target    (ind_target),
    .ind_index     (ind_index),
    .ind_cmd       (ind_cmd),
    .ind_wdata     (ind_wdata),
    .ind_done      (ind_done),
    .ind_rdata     (ind_rdata),
    .init_done     (init_done),
    .sweep_active  (sweep_active),
    .owed_any      (owed_any),
    .dropped_count (dropped_count),
    .overrun_inc   (overrun_inc),
    .refused_count (refused_count)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
