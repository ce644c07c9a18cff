`timescale 1ps/100fs

module aim_regs_tb;
  import aim_pkg::*;

  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime DRIVE_DELAY = 100.0;
  localparam int LATENCY_LIMIT = 8;
  localparam int TRANSFER_TIMEOUT = 400;
  localparam int CORE_RESET = 0;
  localparam int APB_RESET = 1;
  localparam int BOTH_RESETS = 2;
  localparam logic [17:0] PROFILE_RESET = {10'd32, 8'd1};

  int errors = 0;

  // clocks and resets
  // The core period comes from +period_ns, in ns as for the other benches, and is held
  // in ps. A variable initializer sets it before any initial block reads it.
  realtime clk_period = core_period_ps();
  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  logic    rst_n = 1'b0;
  logic    presetn = 1'b0;
  logic    rst;
  realtime pclk_phase = 0.0;

  function automatic realtime core_period_ps();
    real period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns * 1000.0;
  endfunction

  initial begin
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // measured core period, which the period runs compare with the one they asked for
  initial begin
    realtime start;
    repeat (4) @(posedge clk);
    start = $realtime;
    repeat (1000) @(posedge clk);
    $display("clk period %0.4f ns", ($realtime - start) / 1.0e6);
  end

  initial begin
    #1;
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  aim_sync u_core_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~rst_n),
    .sync_out (rst)
  );

  // initialization stand-in
  logic [8:0] init_count;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // bus and core-side signals
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic         pready;
  logic [31:0]  prdata;
  logic         pslverr;
  logic         scan_en = 1'b0;

  logic         bridge_req;
  logic [9:0]   bridge_addr;
  logic         bridge_write;
  logic [31:0]  bridge_wdata;
  logic [3:0]   bridge_strb;
  logic         bridge_ack;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;
  logic         bridge_ready;

  logic         cfg_enable;
  logic [15:0]  cfg_window;
  logic         prof_we;
  logic [5:0]   prof_addr;
  logic [17:0]  prof_wdata;
  logic [17:0]  prof_rdata;
  logic         ind_valid;
  logic         ind_target;
  logic [10:0]  ind_index;
  logic [1:0]   ind_cmd;
  logic [127:0] ind_wdata;
  logic         ind_done;
  logic [127:0] ind_rdata;
  logic         sweep_active = 1'b0;
  logic         owed_any = 1'b0;
  logic [1:0]   dropped_count = '0;
  logic         overrun_inc = 1'b0;
  logic [2:0]   refused_count = '0;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // profile table stand-in, combinational read
  logic [17:0] profile_table [64];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 64; i++) begin
        profile_table[i] <= PROFILE_RESET;
      end
    end else if (prof_we) begin
      profile_table[prof_addr] <= prof_wdata;
    end
  end

  assign prof_rdata = profile_table[prof_addr];

  // monitors start once the first reset of their domain has been applied
  bit core_monitor_on = 1'b0;
  bit apb_monitor_on = 1'b0;

  // indirect responder
  int           responder_delay_min = 0;
  int           responder_delay_max = 8;
  int           responder_state = 0;
  int           responder_wait = 0;
  int           requests = 0;
  int           requests_at_reset = 0;
  logic [1:0]   request_cmd;
  logic         request_target;
  logic [10:0]  request_index;
  logic [127:0] request_wdata;

  always @(posedge clk) begin
    if (rst) begin
      responder_state <= 0;
      ind_done <= 1'b0;
      ind_rdata <= '0;
      requests_at_reset <= requests;
    end else if (core_monitor_on) begin
      if (responder_state != 0) begin
        if (!ind_valid || ind_cmd != request_cmd || ind_target != request_target
            || ind_index != request_index || ind_wdata != request_wdata) begin
          fail("indirect request changed or dropped before ind_done");
        end
      end
      case (responder_state)
        0: begin
          if (ind_valid) begin
            requests <= requests + 1;
            request_cmd <= ind_cmd;
            request_target <= ind_target;
            request_index <= ind_index;
            request_wdata <= ind_wdata;
            responder_wait <= $urandom_range(responder_delay_max, responder_delay_min);
            responder_state <= 1;
          end
        end
        1: begin
          if (responder_wait == 0) begin
            ind_done <= 1'b1;
            ind_rdata <= {$urandom, $urandom, $urandom, $urandom};
            responder_state <= 2;
          end else begin
            responder_wait <= responder_wait - 1;
          end
        end
        default: begin
          ind_done <= 1'b0;
          responder_state <= 0;
        end
      endcase
    end
  end

  // pready stays low once the synchronized APB reset is applied
  int presetn_low_edges = 0;

  always @(posedge pclk) begin
    if (presetn) begin
      presetn_low_edges = 0;
    end else begin
      presetn_low_edges = presetn_low_edges + 1;
    end
  end

  always @(negedge pclk) begin
    if (presetn_low_edges >= 3 && pready) begin
      fail("pready high while the APB side is in reset");
    end
  end

  // four-phase handshake on the crossing
  bit          req_low_seen = 1'b0;
  bit          req_fresh = 1'b0;
  bit          req_low_since_ack = 1'b0;
  bit          ack_low_seen = 1'b1;
  logic        req_previous = 1'b0;
  logic        ack_previous = 1'b0;
  logic [9:0]  started_addr;
  logic        started_write;
  logic [31:0] started_wdata;
  logic [3:0]  started_strb;
  logic [32:0] response_previous;
  int          copies_checked = 0;
  int          ready_low_edges = 0;

  // The core side is sampled on the falling edge of clk, where its signals are
  // settled. The APB side is sampled just after the rising edge of pclk, so the
  // request is recorded before the core can copy it.
  always @(negedge clk) begin
    if (rst) begin
      core_monitor_on = 1'b1;
      req_low_seen = 1'b0;
      req_fresh = 1'b0;
    end else if (core_monitor_on) begin
      if (!bridge_req) begin
        req_low_seen = 1'b1;
        req_low_since_ack = 1'b1;
      end else if (req_low_seen) begin
        req_fresh = 1'b1;
        req_low_seen = 1'b0;
      end
      if (bridge_ack && !ack_previous) begin
        if (!req_fresh) begin
          fail("acknowledge without a new request");
        end
        req_fresh = 1'b0;
        req_low_since_ack = 1'b0;
      end
      if (!bridge_ack && ack_previous && !req_low_since_ack) begin
        fail("acknowledge dropped while the request was high");
      end
      if (u_regs.state == u_regs.BRIDGE_COPY) begin
        copies_checked++;
        if (bridge_addr != started_addr || bridge_write != started_write || bridge_wdata != started_wdata
            || bridge_strb != started_strb) begin
          fail($sformatf("core copied %03h %0b %08h %h, the request was %03h %0b %08h %h", bridge_addr,
                         bridge_write, bridge_wdata, bridge_strb, started_addr, started_write, started_wdata,
                         started_strb));
        end
      end
      if (ack_previous && {bridge_error, bridge_rdata} != response_previous) begin
        fail("response changed while acknowledge was high");
      end
    end
    ack_previous = bridge_ack;
    response_previous = {bridge_error, bridge_rdata};
  end

  always @(posedge pclk) begin
    #(10.0);
    if (presetn_low_edges >= 3) begin
      apb_monitor_on = 1'b1;
    end
    if (!bridge_ack) begin
      ack_low_seen = 1'b1;
    end
    if (bridge_ready) begin
      ready_low_edges = 0;
    end else begin
      ready_low_edges++;
    end
    if (apb_monitor_on && bridge_req && req_previous && {bridge_addr, bridge_write, bridge_wdata, bridge_strb}
        != {started_addr, started_write, started_wdata, started_strb}) begin
      fail("holding registers changed while the request was high");
    end
    if (apb_monitor_on && bridge_req && !req_previous) begin
      if (!ack_low_seen) begin
        fail("request raised before the acknowledge was seen low");
      end
      if (ready_low_edges >= 4) begin
        fail("request raised while the core was not ready");
      end
      ack_low_seen = 1'b0;
      started_addr = bridge_addr;
      started_write = bridge_write;
      started_wdata = bridge_wdata;
      started_strb = bridge_strb;
    end
    req_previous = bridge_req;
  end

  // bus noise while reset, to catch holding registers copied late
  bit bus_noise = 1'b0;

  always @(posedge pclk) begin
    #(DRIVE_DELAY);
    if (bus_noise && !presetn && !psel) begin
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
      pstrb = 4'($urandom);
    end
  end

  // register model
  logic        m_enable;
  logic [15:0] m_window;
  logic [15:0] m_dropped;
  logic [15:0] m_overruns;
  logic [15:0] m_owed;
  logic        m_target;
  logic [10:0] m_index;
  logic        m_error;
  logic [31:0] m_data [4];
  logic [17:0] m_profile [64];

  task automatic model_reset();
    m_enable = 1'b0;
    m_window = 16'd256;
    m_dropped = '0;
    m_overruns = '0;
    m_owed = '0;
    m_target = 1'b0;
    m_index = '0;
    m_error = 1'b0;
    for (int w = 0; w < 4; w++) begin
      m_data[w] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      m_profile[i] = PROFILE_RESET;
    end
  endtask

  function automatic bit is_mapped(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    return word <= 10'd6 || (word >= 10'd8 && word <= 10'd13) || (word >= 10'd64 && word <= 10'd127);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    if (word >= 64 && word < 128) begin
      return {6'd0, m_profile[word-64][17:8], 8'd0, m_profile[word-64][7:0]};
    end
    case (word)
      0: return ID_VALUE;
      1: return {31'd0, m_enable};
      2: return {16'd0, m_window};
      3: return {29'd0, owed_any, sweep_active, init_done};
      4: return {16'd0, m_dropped};
      5: return {16'd0, m_overruns};
      6: return {16'd0, m_owed};
      8: return {5'd0, m_index, 15'd0, m_target};
      9: return {ind_valid, m_error, 30'd0};
      10, 11, 12, 13: return m_data[word-10];
      default: return '0;
    endcase
  endfunction

  // writes to IND_CMD go through model_command
  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input bit busy);
    int          word;
    logic [15:0] window_value;
    word = int'(addr[11:2]);
    if (word >= 64 && word < 128) begin
      if (strobe[0]) m_profile[word-64][7:0] = data[7:0];
      if (strobe[2]) m_profile[word-64][15:8] = data[23:16];
      if (strobe[3]) m_profile[word-64][17:16] = data[25:24];
    end
    case (word)
      1: if (strobe[0]) m_enable = data[0];
      2: begin
        window_value = {strobe[1] ? data[15:8] : m_window[15:8], strobe[0] ? data[7:0] : m_window[7:0]};
        m_window = (window_value < 16'd16) ? 16'd16 : window_value;
      end
      4: m_dropped = '0;
      5: m_overruns = '0;
      6: m_owed = '0;
      8: begin
        if (!busy) begin
          if (strobe[0]) m_target = data[0];
          if (strobe[2]) m_index[7:0] = data[23:16];
          if (strobe[3]) m_index[10:8] = data[26:24];
        end
      end
      9: fail("model_write used for IND_CMD");
      10, 11, 12, 13: if (!busy) m_data[word-10] = merge_bytes(m_data[word-10], data, strobe);
      default: ;
    endcase
  endtask

  // set one register of the model from its read value
  task automatic model_set(input logic [11:0] addr, input logic [31:0] value);
    int word;
    word = int'(addr[11:2]);
    case (word)
      4: m_dropped = value[15:0];
      5: m_overruns = value[15:0];
      6: m_owed = value[15:0];
      9: m_error = value[30];
      default: model_write(addr, value, 4'hF, 1'b0);
    endcase
  endtask

  task automatic model_command(input logic [31:0] data, input logic [3:0] strobe, input bit busy,
                               output bit issued);
    logic [1:0] command;
    command = data[1:0];
    issued = 1'b0;
    if (strobe[0] && !busy && command != 2'd3) begin
      if ((command == 2'd2 && m_enable) || (m_target && m_index[10])) begin
        m_error = 1'b1;
      end else begin
        m_error = 1'b0;
        issued = 1'b1;
      end
    end
  endtask

  // APB master
  typedef struct {
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    int          cycles;
  } result_t;

  // The master sees the bus reset through its own synchronizer, a number of
  // pclk edges after presetn falls.
  bit abort_on_reset = 1'b1;
  int abort_edges = 0;
  bit check_latency = 1'b1;

  task automatic pclk_step();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe, output result_t result);
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.rdata = '0;
    result.cycles = 1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : $urandom;
    pstrb = write ? strobe : 4'd0;
    pprot = 3'($urandom);
    forever begin
      if (abort_on_reset && !presetn && presetn_low_edges >= abort_edges) begin
        result.aborted = 1'b1;
        if (bus_noise) begin
          pwrite = 1'($urandom);
          paddr = 12'($urandom);
          pwdata = $urandom;
          pstrb = 4'($urandom);
        end
        break;
      end
      if (penable && pready) begin
        result.rdata = prdata;
        result.error = pslverr;
        pclk_step();
        break;
      end
      if (result.cycles > TRANSFER_TIMEOUT) begin
        fail($sformatf("transfer to 0x%03h never ended", addr));
        result.aborted = 1'b1;
        break;
      end
      pclk_step();
      penable = 1'b1;
      result.cycles++;
    end
    psel = 1'b0;
    penable = 1'b0;
    if (check_latency && !result.aborted && result.cycles > LATENCY_LIMIT) begin
      fail($sformatf("transfer to 0x%03h took %0d pclk cycles", addr, result.cycles));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error,
                             input string tag);
    result_t result;
    apb_access(1'b0, addr, '0, '0, result);
    if (result.aborted) begin
      fail($sformatf("%s: read of 0x%03h aborted", tag, addr));
    end else if (result.error != expect_error || result.rdata != expected) begin
      fail($sformatf("%s: read 0x%03h gave %08h error %0b, expected %08h error %0b",
                     tag, addr, result.rdata, result.error, expected, expect_error));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input bit expect_error, input string tag);
    result_t result;
    apb_access(1'b1, addr, data, strobe, result);
    if (result.aborted) begin
      fail($sformatf("%s: write of 0x%03h aborted", tag, addr));
    end else if (result.error != expect_error) begin
      fail($sformatf("%s: write 0x%03h error %0b, expected %0b", tag, addr, result.error, expect_error));
    end
  endtask

  // write through the model, IND_CMD excluded
  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input string tag);
    expect_write(addr, data, strobe, !is_mapped(addr), tag);
    if (is_mapped(addr)) begin
      model_write(addr, data, strobe, ind_valid);
    end
  endtask

  task automatic read_register(input logic [11:0] addr, input string tag);
    expect_read(addr, is_mapped(addr) ? model_read(addr) : '0, !is_mapped(addr), tag);
  endtask

  task automatic check_all(input bit profile_over_bus, input string tag);
    for (int word = 0; word < 14; word++) begin
      if (word != 7) begin
        read_register(12'(4 * word) | 12'($urandom_range(3)), tag);
      end
    end
    if (cfg_enable != m_enable || cfg_window != m_window) begin
      fail($sformatf("%s: cfg outputs %0b %0d, expected %0b %0d", tag, cfg_enable, cfg_window, m_enable, m_window));
    end
    for (int i = 0; i < 64; i++) begin
      if (profile_table[i] != m_profile[i]) begin
        fail($sformatf("%s: profile entry %0d is %05h, expected %05h", tag, i, profile_table[i], m_profile[i]));
      end
      if (profile_over_bus) begin
        read_register(REG_PROFILE + 12'(4 * i), tag);
      end
    end
  endtask

  function automatic logic [11:0] random_mapped_address(input bit allow_command);
    int pick;
    logic [11:0] addr;
    do begin
      pick = $urandom_range(20);
      if (pick < 14) begin
        addr = 12'(4 * pick);
      end else begin
        addr = REG_PROFILE + 12'(4 * $urandom_range(63));
      end
    end while (!is_mapped(addr) || (!allow_command && addr == REG_IND_CMD));
    return addr | 12'($urandom_range(3));
  endfunction

  function automatic logic [11:0] random_unmapped_address();
    logic [11:0] addr;
    do begin
      addr = 12'($urandom);
    end while (is_mapped(addr));
    return addr;
  endfunction

  task automatic wait_ready();
    wait (init_done);
    repeat (4) pclk_step();
  endtask

  task automatic wait_idle_command(input string tag);
    int guard;
    guard = 0;
    while (ind_valid && guard < 2000) begin
      clk_step();
      guard++;
    end
    if (ind_valid) begin
      fail($sformatf("%s: indirect command never finished", tag));
    end
    pclk_step();
  endtask

  // event counter inputs, held for a number of core cycles
  task automatic count_events(input int cycles, input logic [1:0] dropped, input logic overrun,
                              input logic [2:0] refused);
    clk_step();
    dropped_count = dropped;
    overrun_inc = overrun;
    refused_count = refused;
    repeat (cycles) clk_step();
    dropped_count = '0;
    overrun_inc = 1'b0;
    refused_count = '0;
    for (int n = 0; n < cycles; n++) begin
      m_dropped = (32'(m_dropped) + 32'(dropped) > 32'hFFFF) ? 16'hFFFF : m_dropped + 16'(dropped);
      m_overruns = (32'(m_overruns) + 32'(overrun) > 32'hFFFF) ? 16'hFFFF : m_overruns + 16'(overrun);
      m_owed = (32'(m_owed) + 32'(refused) > 32'hFFFF) ? 16'hFFFF : m_owed + 16'(refused);
    end
  endtask

  // tests
  task automatic test_reset_values();
    result_t result;
    expect_read(REG_ID, '0, 1'b1, "during init");
    apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, result);
    if (!result.error) begin
      fail("write during init ended without pslverr");
    end
    wait_ready();
    model_reset();
    check_all(1'b1, "reset values");
  endtask

  task automatic test_random_access();
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    for (int n = 0; n < 500; n++) begin
      addr = ($urandom_range(9) < 7) ? random_mapped_address(1'b0) : random_unmapped_address();
      data = $urandom;
      strobe = 4'($urandom);
      if ($urandom_range(1) == 1) begin
        write_register(addr, data, strobe, "random write");
      end else begin
        read_register(addr, "random read");
      end
    end
    check_all(1'b1, "after random access");
  endtask

  task automatic test_window();
    logic [31:0] values [9] = '{32'h0, 32'hF, 32'h10, 32'h11, 32'hFFFF, 32'hFFFF_0005, 32'h0100, 32'h8000_7FFF, 32'h3};
    for (int n = 0; n < 9; n++) begin
      write_register(REG_WINDOW, values[n], 4'hF, "window full");
      read_register(REG_WINDOW, "window full");
    end
    write_register(REG_WINDOW, 32'h0000_0105, 4'hF, "window bytes");
    write_register(REG_WINDOW, 32'h0000_0000, 4'b0010, "window bytes");
    read_register(REG_WINDOW, "window upper byte cleared");
    write_register(REG_WINDOW, 32'h0000_0203, 4'b0001, "window bytes");
    read_register(REG_WINDOW, "window lower byte");
    write_register(REG_WINDOW, 32'h0000_0000, 4'b1100, "window bytes");
    read_register(REG_WINDOW, "window unstrobed");
    if (m_window != 16'd16) begin
      fail("window sequence did not end at the floor");
    end
  endtask

  task automatic test_read_only();
    logic [11:0] edges [8] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h200, 12'h3FC, 12'hFFC};
    write_register(REG_ID, 32'h1234_5678, 4'hF, "ID write");
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'hF, "STATUS write");
    for (int n = 0; n < 4; n++) begin
      {owed_any, sweep_active} = 2'(n);
      read_register(REG_STATUS, "status bits");
      read_register(REG_ID, "ID after write");
    end
    {owed_any, sweep_active} = 2'b00;
    foreach (edges[n]) begin
      write_register(edges[n] | 12'($urandom_range(3)), $urandom, 4'hF, "unmapped write");
      read_register(edges[n] | 12'($urandom_range(3)), "unmapped read");
    end
    for (int n = 0; n < 20; n++) begin
      write_register(random_unmapped_address(), $urandom, 4'hF, "unmapped write");
      read_register(random_unmapped_address(), "unmapped read");
    end
    check_all(1'b1, "after unmapped writes");
  endtask

  task automatic test_counters();
    count_events(23, 2'd1, 1'b1, 3'd5);
    count_events(7, 2'd3, 1'b0, 3'd7);
    count_events(4, 2'd2, 1'b1, 3'd1);
    read_register(REG_DROPPED, "dropped count");
    read_register(REG_OVERRUNS, "overrun count");
    read_register(REG_OWED, "owed count");
    if (m_dropped != 16'd52 || m_overruns != 16'd27 || m_owed != 16'd168) begin
      fail("counter model arithmetic");
    end

    write_register(REG_DROPPED, 32'h0, 4'b1100, "counter clear by any write");
    read_register(REG_DROPPED, "dropped cleared by any write");
    count_events(5, 2'd1, 1'b0, 3'd0);
    write_register(REG_DROPPED, 32'h0, 4'b0010, "counter clear");
    write_register(REG_OVERRUNS, 32'hFFFF_FFFF, 4'b0001, "counter clear");
    read_register(REG_DROPPED, "dropped cleared");
    read_register(REG_OVERRUNS, "overruns cleared");
    read_register(REG_OWED, "owed kept");

    count_events(70000, 2'd3, 1'b1, 3'd7);
    read_register(REG_DROPPED, "dropped saturated");
    read_register(REG_OVERRUNS, "overruns saturated");
    read_register(REG_OWED, "owed saturated");
    count_events(5, 2'd1, 1'b1, 3'd1);
    read_register(REG_OWED, "owed held at saturation");
    if (m_dropped != 16'hFFFF || m_overruns != 16'hFFFF || m_owed != 16'hFFFF) begin
      fail("counters did not reach saturation in the model");
    end
    write_register(REG_DROPPED, 32'h0, 4'hF, "counter clear");
    write_register(REG_OVERRUNS, 32'h0, 4'hF, "counter clear");
    write_register(REG_OWED, 32'h5A5A_5A5A, 4'hF, "counter clear");
    count_events(3, 2'd1, 1'b1, 3'd2);
    check_all(1'b0, "after counters");
  endtask

  // one command through IND_CMD, checked against the responder
  task automatic run_command(input logic [31:0] data, input logic [3:0] strobe, input string tag);
    bit          issued;
    bit          busy;
    int          requests_before;
    requests_before = requests;
    busy = ind_valid;
    expect_write(REG_IND_CMD, data, strobe, 1'b0, tag);
    model_command(data, strobe, busy, issued);
    wait_idle_command(tag);
    if (requests != requests_before + int'(issued)) begin
      fail($sformatf("%s: %0d requests, expected %0d", tag, requests - requests_before, int'(issued)));
    end
    if (issued) begin
      if (request_cmd != data[1:0] || request_target != m_target || request_index != m_index
          || request_wdata != {m_data[3], m_data[2], m_data[1], m_data[0]}) begin
        fail($sformatf("%s: request payload cmd %0d target %0b index %0d", tag, request_cmd, request_target,
                       request_index));
      end
      if (data[1:0] == 2'd0) begin
        m_data[0] = ind_rdata[31:0];
        m_data[1] = ind_rdata[63:32];
        m_data[2] = m_target ? ind_rdata[95:64] : '0;
        m_data[3] = m_target ? ind_rdata[127:96] : '0;
      end
    end
    for (int w = 0; w < 4; w++) begin
      read_register(REG_IND_DATA0 + 12'(4 * w), tag);
    end
    read_register(REG_IND_CMD, tag);
  endtask

  task automatic set_target(input logic target, input logic [10:0] index);
    write_register(REG_IND_TARGET, {5'd0, index, 15'd0, target}, 4'hF, "set target");
  endtask

  task automatic test_indirect();
    bit   issued;
    int   requests_before;
    logic [31:0] data;

    // reads of both targets
    for (int n = 0; n < 4; n++) begin
      write_register(REG_IND_DATA0 + 12'(4 * n), $urandom, 4'hF, "indirect data");
    end
    set_target(1'b1, 11'd5);
    run_command(32'h0, 4'h1, "vector read");
    set_target(1'b0, 11'd2047);
    run_command(32'h0, 4'h1, "context read");
    set_target(1'b1, 11'd1023);
    run_command(32'h0, 4'hF, "last vector read");

    // field write and whole-row write with the unit off
    for (int n = 0; n < 4; n++) begin
      write_register(REG_IND_DATA0 + 12'(4 * n), $urandom, 4'hF, "indirect data");
    end
    set_target(1'b0, 11'd1234);
    run_command(32'h1, 4'h1, "context field write");
    run_command(32'h2, 4'h1, "context whole-row write");
    set_target(1'b1, 11'd700);
    run_command(32'h1, 4'h1, "vector field write");
    run_command(32'h2, 4'h1, "vector whole-row write");

    // refusals set the error bit, the next accepted command clears it
    write_register(REG_CTRL, 32'h1, 4'h1, "enable");
    run_command(32'h2, 4'h1, "whole-row write while enabled");
    if (!m_error) fail("model: whole-row refusal");
    run_command(32'h3, 4'h1, "no-op command keeps error");
    run_command(32'h1, 4'h1, "field write clears error");
    if (m_error) fail("model: error clear");
    for (int n = 0; n < 3; n++) begin
      set_target(1'b1, 11'(1024 + $urandom_range(1023)));
      run_command(32'(n), 4'h1, "vector index above 1023");
      if (!m_error) fail("model: index refusal");
    end
    set_target(1'b0, 11'd1500);
    run_command(32'h0, 4'h1, "context index above 1023");
    run_command(32'h3, 4'h1, "no-op command");
    run_command(32'h1, 4'h2, "command without strobe 0");
    write_register(REG_CTRL, 32'h0, 4'h1, "disable");

    // busy: commands, target and data writes are ignored until done
    responder_delay_min = 500;
    responder_delay_max = 600;
    set_target(1'b1, 11'd77);
    requests_before = requests;
    expect_write(REG_IND_CMD, 32'h0, 4'h1, 1'b0, "busy read command");
    model_command(32'h0, 4'h1, 1'b0, issued);
    if (!issued) fail("model: busy command refused");
    expect_read(REG_IND_CMD, 32'h8000_0000, 1'b0, "busy set");
    expect_write(REG_IND_CMD, 32'h1, 4'h1, 1'b0, "command while busy");
    expect_write(REG_IND_TARGET, 32'h0001_0000, 4'hF, 1'b0, "target while busy");
    data = $urandom;
    expect_write(REG_IND_DATA0 + 12'd8, data, 4'hF, 1'b0, "data while busy");
    expect_read(REG_IND_CMD, 32'h8000_0000, 1'b0, "still busy");
    if (!ind_valid || ind_cmd != 2'd0 || ind_index != 11'd77 || ind_target != 1'b1) begin
      fail("command changed while busy");
    end
    wait_idle_command("busy command");
    if (requests != requests_before + 1) begin
      fail($sformatf("busy test: %0d requests, expected 1", requests - requests_before));
    end
    for (int w = 0; w < 4; w++) begin
      m_data[w] = ind_rdata[32*w +: 32];
    end
    check_all(1'b0, "after busy command");
    responder_delay_min = 0;
    responder_delay_max = 8;
  endtask

  // a transfer started while the APB side is in reset waits and then completes
  task automatic test_waiting_transfer();
    result_t result;
    logic [31:0] data;
    abort_on_reset = 1'b0;
    check_latency = 1'b0;
    for (int n = 0; n < 2; n++) begin
      pclk_step();
      presetn = 1'b0;
      repeat (2) pclk_step();
      data = $urandom;
      fork
        apb_access(1'(n), REG_IND_DATA0 + 12'd4, data, 4'hF, result);
        begin
          repeat (2 + $urandom_range(3)) pclk_step();
          presetn = 1'b1;
        end
      join
      if (result.error || (n == 0 && result.rdata != m_data[1])) begin
        fail($sformatf("waiting transfer %0d ended with error %0b data %08h", n, result.error, result.rdata));
      end
      if (n == 1) begin
        model_write(REG_IND_DATA0 + 12'd4, data, 4'hF, 1'b0);
      end
    end
    abort_on_reset = 1'b1;
    check_latency = 1'b1;
    check_all(1'b0, "after waiting transfers");
  endtask

  // reset sweep
  int outcome_ok [3][2];
  int outcome_error [3][2];
  int outcome_aborted [3][2];
  int outcome_applied [3];
  int outcome_dropped [3];

  int reset_cases = 0;

  task automatic randomize_state();
    for (int w = 0; w < 4; w++) begin
      write_register(REG_IND_DATA0 + 12'(4 * w), $urandom, 4'hF, "random state");
    end
    write_register(REG_IND_TARGET, $urandom, 4'hF, "random state");
    write_register(REG_WINDOW, $urandom, 4'hF, "random state");
    write_register(REG_CTRL, $urandom, 4'hF, "random state");
    write_register(REG_PROFILE + 12'(4 * $urandom_range(63)), $urandom, 4'hF, "random state");
    if ($urandom_range(3) == 0) begin
      count_events($urandom_range(20), 2'($urandom), 1'($urandom), 3'($urandom));
    end
  endtask

  task automatic pulse_resets(input int kind, input realtime offset, input realtime skew,
                              input int core_cycles, input int apb_cycles);
    #(offset);
    fork
      begin
        if (kind != APB_RESET) begin
          rst_n = 1'b0;
          #(clk_period * core_cycles);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != CORE_RESET) begin
          #(skew);
          presetn = 1'b0;
          #(PCLK_PERIOD * apb_cycles);
          presetn = 1'b1;
        end
      end
    join
  endtask

  task automatic reset_case(input int kind, input bit write, input realtime offset, input realtime skew,
                            input int core_cycles, input int apb_cycles);
    result_t     result;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] before_value;
    logic [31:0] after_value;
    logic [31:0] readback;
    bit          issued;
    bit          error_before;
    int          before_requests;
    realtime     reset_time;
    string       tag;

    tag = $sformatf("reset kind %0d write %0b offset %0.1f ns", kind, write, offset / 1000.0);
    reset_cases++;
    randomize_state();
    if (ind_valid) begin
      wait_idle_command(tag);
    end
    repeat ($urandom_range(2)) pclk_step();
    abort_edges = $urandom_range(3);

    addr = random_mapped_address(1'b1);
    strobe = 4'($urandom);
    before_value = model_read(addr);
    data = $urandom;
    if (write && $urandom_range(1) == 1) begin
      data = before_value ^ {8'($urandom_range(255, 1)), 8'($urandom_range(255, 1)), 8'($urandom_range(255, 1)),
                             8'($urandom_range(255, 1))};
    end

    // the access under test
    before_requests = requests;
    check_latency = 1'b0;
    bus_noise = 1'b1;
    reset_time = $realtime + offset;
    fork
      begin
        if (offset < 0.0) begin
          #(-offset);
        end
        apb_access(write, addr, data, strobe, result);
      end
      pulse_resets(kind, (offset < 0.0) ? 0.0 : offset, skew, core_cycles, apb_cycles);
    join
    bus_noise = 1'b0;
    check_latency = 1'b1;
    psel = 1'b0;

    if (result.aborted) begin
      outcome_aborted[kind][write]++;
    end else if (result.error) begin
      outcome_error[kind][write]++;
    end else begin
      outcome_ok[kind][write]++;
      if (!write && result.rdata != before_value) begin
        fail($sformatf("%s: read 0x%03h gave %08h, expected %08h", tag, addr, result.rdata, before_value));
      end
    end
    if (kind == APB_RESET && !result.aborted && result.error) begin
      fail($sformatf("%s: pslverr without a core reset", tag));
    end

    if (kind != APB_RESET) begin
      // core reset: nothing survives, and transfers fail until initialization ends
      while ($realtime < reset_time + 35.0 * clk_period) pclk_step();
      if (!init_done && init_count < 9'd180) begin
        expect_read(addr, '0, 1'b1, {tag, ", during init"});
      end
      wait_ready();
      model_reset();
      check_all(1'b0, {tag, ", after core reset"});
      if (requests != requests_at_reset) begin
        fail($sformatf("%s: indirect request issued after the core reset", tag));
      end
    end else begin
      // APB reset: the write is applied whole or not at all
      repeat (6) pclk_step();
      if (write && addr[11:2] == REG_IND_CMD[11:2]) begin
        wait_idle_command(tag);
        error_before = m_error;
        model_command(data, strobe, 1'b0, issued);
        if (requests == before_requests + 1) begin
          if (!issued) fail($sformatf("%s: request from a command the model ignores", tag));
          if (request_cmd != data[1:0] || request_index != m_index || request_target != m_target
              || request_wdata != {m_data[3], m_data[2], m_data[1], m_data[0]}) begin
            fail($sformatf("%s: command payload mixed", tag));
          end
          if (data[1:0] == 2'd0) begin
            for (int w = 0; w < 4; w++) begin
              m_data[w] = (w < 2 || m_target) ? ind_rdata[32*w +: 32] : '0;
            end
          end
          outcome_applied[kind]++;
        end else if (requests == before_requests) begin
          apb_access(1'b0, REG_IND_CMD, '0, '0, result);
          if (result.error || result.aborted || result.rdata[31] || result.rdata[29:0] != '0) begin
            fail($sformatf("%s: first transfer after reset failed", tag));
          end
          if (issued) begin
            m_error = error_before;
            outcome_dropped[kind]++;
          end else if (result.rdata[30] != m_error && result.rdata[30] != error_before) begin
            fail($sformatf("%s: error bit changed by an ignored command", tag));
          end
          m_error = result.rdata[30];
        end else begin
          fail($sformatf("%s: %0d requests from one command", tag, requests - before_requests));
        end
      end else if (write) begin
        apb_access(1'b0, addr, '0, '0, result);
        if (result.error || result.aborted) begin
          fail($sformatf("%s: first transfer after reset failed", tag));
        end
        readback = result.rdata;
        model_write(addr, data, strobe, 1'b0);
        after_value = model_read(addr);
        if (readback == after_value && readback != before_value) begin
          outcome_applied[kind]++;
        end else if (readback == before_value && readback != after_value) begin
          outcome_dropped[kind]++;
          model_set(addr, before_value);
        end else if (readback != before_value) begin
          fail($sformatf("%s: 0x%03h reads %08h, neither old %08h nor new %08h", tag, addr, readback,
                         before_value, after_value));
          model_set(addr, readback);
        end
      end
      check_all(1'b0, {tag, ", after APB reset"});
    end

    // the first write after the reset is carried out
    data = $urandom;
    write_register(REG_IND_DATA0 + 12'(4 * $urandom_range(3)), data, 4'hF, {tag, ", write after reset"});
    read_register(REG_IND_DATA0, {tag, ", read after reset"});
  endtask

  task automatic test_reset_sweep();
    realtime step;
    step = 1300.0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int n = -20; n < 50; n++) begin
          reset_case(kind, 1'(write), step * n, 0.0, 4, 4);
        end
      end
    end
    for (int n = 0; n < 150; n++) begin
      reset_case($urandom_range(2), 1'($urandom), real'($urandom_range(90000)) - 30000.0, real'($urandom_range(20000)),
                 4 + $urandom_range(4), 4 + $urandom_range(2));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    pclk_phase = real'($urandom_range(9999));
    model_reset();
    #(20 * clk_period);
    rst_n = 1'b1;
    #(PCLK_PERIOD * 2.5);
    presetn = 1'b1;
    repeat (8) pclk_step();

    $display("%t: reset values", $realtime);
    test_reset_values();
    $display("%t: random access", $realtime);
    test_random_access();
    $display("%t: window", $realtime);
    test_window();
    $display("%t: read only", $realtime);
    test_read_only();
    $display("%t: counters", $realtime);
    test_counters();
    $display("%t: indirect", $realtime);
    test_indirect();
    $display("%t: waiting transfer", $realtime);
    test_waiting_transfer();
    $display("%t: reset sweep", $realtime);
    test_reset_sweep();

    $display("%0d core copies checked against the request", copies_checked);
    $display("reset sweep, %0d cases, outcomes for read/write: ok, pslverr, aborted by the bus reset", reset_cases);
    for (int kind = 0; kind < 3; kind++) begin
      $display("  %-12s ok %0d/%0d pslverr %0d/%0d aborted %0d/%0d, writes applied %0d dropped %0d",
               kind == CORE_RESET ? "core" : kind == APB_RESET ? "apb" : "both",
               outcome_ok[kind][0], outcome_ok[kind][1], outcome_error[kind][0], outcome_error[kind][1],
               outcome_aborted[kind][0], outcome_aborted[kind][1], outcome_applied[kind], outcome_dropped[kind]);
    end
    if (outcome_applied[APB_RESET] == 0 || outcome_dropped[APB_RESET] == 0 || outcome_error[CORE_RESET][0] == 0
        || outcome_error[CORE_RESET][1] == 0 || outcome_ok[CORE_RESET][1] == 0) begin
      fail("the reset sweep did not reach every outcome");
    end

    if (errors == 0) begin
      $display("aim_regs_tb PASS at %t", $realtime);
      $finish;
    end else begin
      $fatal(1, "aim_regs_tb FAIL: %0d errors", errors);
    end
  end

  initial begin
    #(10_000_000_000.0);
    $fatal(1, "aim_regs_tb FAIL: time limit reached");
  end

endmodule
