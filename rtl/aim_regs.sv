module aim_regs
  import aim_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bridge_req,
  input  logic [9:0]   bridge_addr,
  input  logic         bridge_write,
  input  logic [31:0]  bridge_wdata,
  input  logic [3:0]   bridge_strb,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_error,
  output logic         bridge_ready,
  output logic         cfg_enable,
  output logic [15:0]  cfg_window,
  output logic         prof_we,
  output logic [5:0]   prof_addr,
  output logic [17:0]  prof_wdata,
  input  logic [17:0]  prof_rdata,
  output logic         ind_valid,
  output logic         ind_target,
  output logic [10:0]  ind_index,
  output logic [1:0]   ind_cmd,
  output logic [127:0] ind_wdata,
  input  logic         ind_done,
  input  logic [127:0] ind_rdata,
  input  logic         init_done,
  input  logic         sweep_active,
  input  logic         owed_any,
  input  logic [1:0]   dropped_count,
  input  logic         overrun_inc,
  input  logic [2:0]   refused_count
);

  localparam logic [1:0] IND_READ = 2'd0;
  localparam logic [1:0] IND_WHOLE_ROW = 2'd2;
  localparam logic [1:0] IND_NONE = 2'd3;
  localparam logic [15:0] WINDOW_RESET = 16'd256;
  localparam logic [15:0] WINDOW_FLOOR = 16'(WINDOW_MIN);

  typedef enum logic [2:0] {
    BRIDGE_WAIT,
    BRIDGE_IDLE,
    BRIDGE_COPY,
    BRIDGE_EXEC,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic          req_seen;
  logic          ack_level;
  logic          core_ready;
  logic [31:0]   resp_rdata;
  logic          resp_error;
  logic          copy_clk;
  logic [9:0]    copy_addr;
  logic          copy_write;
  logic [31:0]   copy_wdata;
  logic [3:0]    copy_strb;

  logic          hit_id;
  logic          hit_ctrl;
  logic          hit_window;
  logic          hit_status;
  logic          hit_dropped;
  logic          hit_overruns;
  logic          hit_owed;
  logic          hit_target;
  logic          hit_cmd;
  logic [3:0]    hit_data;
  logic          hit_profile;
  logic          mapped;
  logic          exec;
  logic          accept;
  logic          write;
  logic          counter_clear;
  logic [31:0]   read_value;

  logic          ctrl_enable;
  logic [15:0]   window;
  logic [15:0]   window_written;
  logic [15:0]   dropped;
  logic [15:0]   overruns;
  logic [15:0]   owed;
  logic          target;
  logic [10:0]   index;
  logic [1:0]    command;
  logic          command_write;
  logic          command_refused;
  logic          ind_error;
  logic          read_done;
  logic [31:0]   data [4];
  logic [127:0]  row_read;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                             input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // bridge handshake
  // The request synchronizer resets to 1, so that after a reset a request is
  // served only once it has been seen low and then high again.
  aim_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (bridge_req),
    .sync_out (req_seen)
  );

  // The bridge also stays in BRIDGE_WAIT until initialization is done. At power-up
  // the core can leave reset before the APB reset has cleared the request level,
  // so the synchronized request means nothing until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BRIDGE_WAIT;
      ack_level <= 1'b0;
    end else begin
      case (state)
        BRIDGE_WAIT: begin
          if (!req_seen && init_done) begin
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_IDLE: begin
          if (req_seen) begin
            state <= BRIDGE_COPY;
          end
        end
        BRIDGE_COPY: begin
          state <= BRIDGE_EXEC;
        end
        BRIDGE_EXEC: begin
          state <= BRIDGE_ACK;
          ack_level <= 1'b1;
        end
        BRIDGE_ACK: begin
          if (!req_seen) begin
            state <= BRIDGE_IDLE;
            ack_level <= 1'b0;
          end
        end
        default: begin
          state <= BRIDGE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  assign bridge_ack = ack_level;
  assign bridge_ready = core_ready;

  // The copy is taken one cycle after the synchronized request rises, when the
  // holding registers have been stable for at least two core cycles. It also
  // loads during reset, which is harmless because it is always reloaded before use.
  aim_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((state == BRIDGE_COPY) | rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_addr <= bridge_addr;
    copy_write <= bridge_write;
    copy_wdata <= bridge_wdata;
    copy_strb <= bridge_strb;
  end

  // address decode
  assign hit_id = copy_addr == REG_ID[11:2];
  assign hit_ctrl = copy_addr == REG_CTRL[11:2];
  assign hit_window = copy_addr == REG_WINDOW[11:2];
  assign hit_status = copy_addr == REG_STATUS[11:2];
  assign hit_dropped = copy_addr == REG_DROPPED[11:2];
  assign hit_overruns = copy_addr == REG_OVERRUNS[11:2];
  assign hit_owed = copy_addr == REG_OWED[11:2];
  assign hit_target = copy_addr == REG_IND_TARGET[11:2];
  assign hit_cmd = copy_addr == REG_IND_CMD[11:2];
  assign hit_profile = copy_addr[9:6] == REG_PROFILE[11:8];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_data[w] = copy_addr == REG_IND_DATA0[11:2] + 10'(w);
    end
  end

  assign mapped = hit_id | hit_ctrl | hit_window | hit_status | hit_dropped | hit_overruns | hit_owed
                | hit_target | hit_cmd | (|hit_data) | hit_profile;

  assign exec = state == BRIDGE_EXEC;
  assign accept = exec && init_done && mapped;
  assign write = accept && copy_write;
  assign counter_clear = write;

  // read data, the hits are exclusive
  always_comb begin
    read_value = ({32{hit_id}} & ID_VALUE)
               | ({32{hit_ctrl}} & {31'd0, ctrl_enable})
               | ({32{hit_window}} & {16'd0, window})
               | ({32{hit_status}} & {29'd0, owed_any, sweep_active, init_done})
               | ({32{hit_dropped}} & {16'd0, dropped})
               | ({32{hit_overruns}} & {16'd0, overruns})
               | ({32{hit_owed}} & {16'd0, owed})
               | ({32{hit_target}} & {5'd0, index, 15'd0, target})
               | ({32{hit_cmd}} & {ind_valid, ind_error, 30'd0})
               | ({32{hit_profile}} & {6'd0, prof_rdata[17:8], 8'd0, prof_rdata[7:0]});
    for (int w = 0; w < 4; w++) begin
      read_value = read_value | ({32{hit_data[w]}} & data[w]);
    end
  end

  // registers written by a bridge access change only in BRIDGE_EXEC
  logic exec_clk;

  aim_clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (exec | rst),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  // The response is held from here until the next request, so the APB side
  // can sample it at any time after it has seen the acknowledge.
  always_ff @(posedge exec_clk) begin
    if (exec) begin
      resp_rdata <= accept ? read_value : '0;
      resp_error <= !accept;
    end
  end

  assign bridge_rdata = resp_rdata;
  assign bridge_error = resp_error;

  // control and window
  assign window_written = {copy_strb[1] ? copy_wdata[15:8] : window[15:8],
                           copy_strb[0] ? copy_wdata[7:0] : window[7:0]};

  always_ff @(posedge exec_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      window <= WINDOW_RESET;
    end else begin
      if (write && hit_ctrl && copy_strb[0]) begin
        ctrl_enable <= copy_wdata[0];
      end
      if (write && hit_window) begin
        window <= (window_written < WINDOW_FLOOR) ? WINDOW_FLOOR : window_written;
      end
    end
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_window = window;

  // event counters
  // a counter holds unless it counts or a write can clear it
  logic dropped_clk;
  logic overruns_clk;
  logic owed_clk;

  aim_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      ((dropped_count != 2'd0) | exec | rst),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  aim_clock_gate u_overruns_gate (
    .clk         (clk),
    .enable      (overrun_inc | exec | rst),
    .test_enable (scan_en),
    .gated_clk   (overruns_clk)
  );

  aim_clock_gate u_owed_gate (
    .clk         (clk),
    .enable      ((refused_count != 3'd0) | exec | rst),
    .test_enable (scan_en),
    .gated_clk   (owed_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (rst) begin
      dropped <= '0;
    end else if (counter_clear && hit_dropped) begin
      dropped <= {14'd0, dropped_count};
    end else begin
      dropped <= saturating_add(dropped, {1'b0, dropped_count});
    end
  end

  always_ff @(posedge overruns_clk) begin
    if (rst) begin
      overruns <= '0;
    end else if (counter_clear && hit_overruns) begin
      overruns <= {15'd0, overrun_inc};
    end else begin
      overruns <= saturating_add(overruns, {2'd0, overrun_inc});
    end
  end

  always_ff @(posedge owed_clk) begin
    if (rst) begin
      owed <= '0;
    end else if (counter_clear && hit_owed) begin
      owed <= {13'd0, refused_count};
    end else begin
      owed <= saturating_add(owed, refused_count);
    end
  end

  // profile table port
  assign prof_addr = copy_addr[5:0];
  assign prof_we = write && hit_profile;
  assign prof_wdata = {copy_strb[3] ? copy_wdata[25:24] : prof_rdata[17:16],
                       copy_strb[2] ? copy_wdata[23:16] : prof_rdata[15:8],
                       copy_strb[0] ? copy_wdata[7:0] : prof_rdata[7:0]};

  // indirect command
  assign command = copy_wdata[1:0];
  assign command_write = write && hit_cmd && copy_strb[0] && !ind_valid && command != IND_NONE;
  assign command_refused = (command == IND_WHOLE_ROW && ctrl_enable) || (target && index[10]);
  assign read_done = ind_valid && ind_done && ind_cmd == IND_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      ind_valid <= 1'b0;
      ind_cmd <= IND_READ;
      ind_error <= 1'b0;
    end else begin
      if (command_write && command_refused) begin
        ind_error <= 1'b1;
      end else if (command_write) begin
        ind_error <= 1'b0;
        ind_valid <= 1'b1;
        ind_cmd <= command;
      end else if (ind_done) begin
        ind_valid <= 1'b0;
      end
    end
  end

  // Target, index and data words ignore writes while a command is pending,
  // because they are the command's operands until it is done.
  always_ff @(posedge exec_clk) begin
    if (rst) begin
      target <= 1'b0;
      index <= '0;
    end else if (write && hit_target && !ind_valid) begin
      if (copy_strb[0]) begin
        target <= copy_wdata[0];
      end
      if (copy_strb[2]) begin
        index[7:0] <= copy_wdata[23:16];
      end
      if (copy_strb[3]) begin
        index[10:8] <= copy_wdata[26:24];
      end
    end
  end

  // a queue context fills only the two low words
  assign row_read = ind_target ? ind_rdata : {64'd0, ind_rdata[63:0]};

  logic data_clk;

  aim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done | exec | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (rst) begin
        data[w] <= '0;
      end else if (read_done) begin
        data[w] <= row_read[32*w +: 32];
      end else if (write && hit_data[w] && !ind_valid) begin
        data[w] <= byte_merge(data[w], copy_wdata, copy_strb);
      end
    end
  end

  assign ind_target = target;
  assign ind_index = index;
  assign ind_wdata = {data[3], data[2], data[1], data[0]};

endmodule
