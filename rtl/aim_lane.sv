module aim_lane #(
  parameter int INPUTS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS-1:0][127:0] in_row,
  input  logic [63:0][17:0]       profile,
  output logic [15:0]             event_avg,
  output logic [15:0]             byte_avg,
  output logic [2:0]              band,
  output logic [7:0]              count_thr,
  output logic [9:0]              time_thr
);

  import aim_pkg::*;

  // three-operand sum as carry-save plus a parallel-prefix adder, because the
  // default adders ripple and the row comes late from the macro
  function automatic logic [15:0] add3(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic carry_in);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] p;
    logic [15:0] g;
    logic [15:0] g_next;
    logic [15:0] p_next;
    logic [15:0] propagate;
    x = a ^ b ^ c;
    y = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
    p = x ^ y;
    g = x & y;
    g[0] = g[0] | (p[0] & carry_in);
    propagate = p;
    for (int d = 1; d < 16; d = d * 2) begin
      for (int i = 0; i < 16; i++) begin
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
    return p ^ {g[14:0], carry_in};
  endfunction

  // first cycle: pick the row, new averages
  logic [127:0] row;
  logic [15:0]  window_events;
  logic [23:0]  window_bytes;
  logic [15:0]  event_avg_old;
  logic [15:0]  byte_avg_old;
  logic [15:0]  event_avg_new;
  logic [15:0]  byte_avg_new;

  always_comb begin
    row = '0;
    for (int i = 0; i < INPUTS; i++) begin
      row = row | (in_valid[i] ? in_row[i] : 128'd0);
    end
  end

  assign window_events = row[ROW_WIN_EVENTS_LSB +: 16];
  assign window_bytes = row[ROW_WIN_BYTES_LSB +: 24];
  assign event_avg_old = row[ROW_EVENT_AVG_LSB +: 16];
  assign byte_avg_old = row[ROW_BYTE_AVG_LSB +: 16];

  // the sums never exceed 16 bits: a - a/8 + e/8 <= 57,344 + 8,191
  assign event_avg_new = add3(event_avg_old, ~(event_avg_old >> 3), window_events >> 3, 1'b1);
  assign byte_avg_new = add3(byte_avg_old, ~(byte_avg_old >> 3), 16'(window_bytes[23:11]), 1'b1);

  logic       stage_clk;
  logic [2:0] select_q;

  aim_clock_gate u_gate (
    .clk         (clk),
    .enable      ((in_valid != '0) || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      event_avg <= '0;
      byte_avg <= '0;
      select_q <= '0;
    end else begin
      event_avg <= event_avg_new;
      byte_avg <= byte_avg_new;
      select_q <= row[ROW_PROFILE_LSB +: 3];
    end
  end

  // second cycle: band and profile entry
  always_comb begin
    band = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (event_avg[2 * k +: 2] != 2'd0) begin
        band = 3'(k);
      end
    end
  end

  // the select is early and the band late, so the select mux comes first
  logic [7:0][17:0] profile_of_select;
  logic [17:0]      entry;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      profile_of_select[b] = profile[{select_q, 3'(b)}];
    end
  end

  assign entry = profile_of_select[band];
  assign count_thr = entry[7:0];
  assign time_thr = entry[17:8];

endmodule
