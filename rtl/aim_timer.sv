module aim_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] cfg_window,
  output logic [14:0] now_tick,
  output logic        window_close,
  output logic        init_active,
  output logic [7:0]  init_row,
  output logic        init_done
);

  import aim_pkg::*;

  logic [TICK_CYCLES_LOG2-1:0] prescale;
  logic [15:0]                 window_count;
  logic [15:0]                 window_length;
  logic                        tick;

  // initialization sweep of the sram rows
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // tick prescaler
  assign tick = init_done && (prescale == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      now_tick <= '0;
    end else if (init_done) begin
      prescale <= prescale + 1'b1;
      if (tick) begin
        now_tick <= now_tick + 15'd1;
      end
    end
  end

  // sampling window
  assign window_length = (cfg_window < 16'(WINDOW_MIN)) ? 16'(WINDOW_MIN) : cfg_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      window_close <= 1'b0;
    end else begin
      window_close <= 1'b0;
      if (tick) begin
        // compared with >= so that shortening the window closes at the next tick
        if (17'(window_count) + 17'd1 >= 17'(window_length)) begin
          window_count <= '0;
          window_close <= 1'b1;
        end else begin
          window_count <= window_count + 16'd1;
        end
      end
    end
  end

endmodule
