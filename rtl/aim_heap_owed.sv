module aim_heap_owed (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       refuse_valid,
  input  logic [3:0][7:0]  refuse_row,
  input  logic             popped_valid,
  input  logic [9:0]       popped_vector,
  input  logic             room,
  output logic [3:0]       fetch_valid,
  output logic [3:0][9:0]  fetch_vector,
  input  logic [3:0]       fetch_take,
  output logic             owed_any
);

  // a group holds rows 8g to 8g+7 of every bank, bit {row[2:0], bank}
  localparam int GROUPS = 32;

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // lowest set bit of 32 as two four-way levels
  function automatic logic [4:0] lowest32(input logic [31:0] bits);
    logic [3:0] quarter_any;
    logic [2:0] quarter_low [4];
    logic [1:0] quarter;
    for (int q = 0; q < 4; q++) begin
      quarter_any[q] = |bits[8*q +: 8];
      quarter_low[q] = lowest8(bits[8*q +: 8]);
    end
    quarter = lowest4(quarter_any);
    return {quarter, quarter_low[quarter]};
  endfunction

  logic [31:0] owed_bits [GROUPS];
  logic [3:0] group_any [GROUPS];
  logic [2:0] group_low [GROUPS][4];

  logic [3:0] candidate_valid;
  logic [3:0][7:0] candidate_row;
  logic [3:0] take;

  assign take = fetch_take & fetch_valid;

  // next state of each group
  logic [31:0] set_bits [GROUPS];
  logic [31:0] clear_bits [GROUPS];
  logic [31:0] next_bits [GROUPS];
  logic [3:0] next_any [GROUPS];
  logic [2:0] next_low [GROUPS][4];
  logic [GROUPS-1:0] group_touched;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      set_bits[g] = '0;
      clear_bits[g] = '0;
      for (int b = 0; b < 4; b++) begin
        if (refuse_valid[b] && refuse_row[b][7:3] == 5'(g)) begin
          set_bits[g][{refuse_row[b][2:0], 2'(b)}] = 1'b1;
        end
        if (take[b] && candidate_row[b][7:3] == 5'(g)) begin
          clear_bits[g][{candidate_row[b][2:0], 2'(b)}] = 1'b1;
        end
      end
      if (popped_valid && popped_vector[9:5] == 5'(g)) begin
        set_bits[g][popped_vector[4:0]] = 1'b1;
      end
      next_bits[g] = (owed_bits[g] | set_bits[g]) & ~clear_bits[g];
      group_touched[g] = |(set_bits[g] | clear_bits[g]);
      for (int b = 0; b < 4; b++) begin
        logic [7:0] bank_bits;
        for (int r = 0; r < 8; r++) begin
          bank_bits[r] = next_bits[g][4*r + b];
        end
        next_any[g][b] = |bank_bits;
        next_low[g][b] = lowest8(bank_bits);
      end
    end
  end

  // map groups, each on its own gated clock
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gated_clk;
    logic [31:0] bits;
    logic [3:0] any;
    logic [2:0] low [4];

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_touched[g] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        bits <= '0;
        any <= '0;
      end else begin
        bits <= next_bits[g];
        any <= next_any[g];
      end
    end

    // read only where the group has a bit set, so no reset
    always_ff @(posedge gated_clk) begin
      for (int b = 0; b < 4; b++) begin
        low[b] <= next_low[g][b];
      end
    end

    assign owed_bits[g] = bits;
    assign group_any[g] = any;
    for (genvar b = 0; b < 4; b++) begin : g_low
      assign group_low[g][b] = low[b];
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
      for (int b = 0; b < 4; b++) begin
        assert (!(fetch_take[b] && !fetch_valid[b]))
          else $error("owed map: take on bank %0d without a valid vector", b);
        assert (!refuse_valid[b] || !owed_bits[refuse_row[b][7:3]][{refuse_row[b][2:0], 2'(b)}])
          else $error("owed map: vector %0d owed twice", {refuse_row[b], 2'(b)});
        assert (!candidate_valid[b] || owed_bits[candidate_row[b][7:3]][{candidate_row[b][2:0], 2'(b)}])
          else $error("owed map: candidate of bank %0d not owed", b);
      end
      assert (!popped_valid || !owed_bits[popped_vector[9:5]][popped_vector[4:0]])
        else $error("owed map: popped vector %0d already owed", popped_vector);
      assert (!popped_valid || !(refuse_valid[popped_vector[1:0]] && refuse_row[popped_vector[1:0]] == popped_vector[9:2]))
        else $error("owed map: vector %0d popped and refused together", popped_vector);
    end
  end
`endif

  // round-robin search per bank, starting after the current candidate
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [4:0] current_group;
    logic [2:0] current_bit;
    logic [7:0] current_bits;
    logic [7:0] later_bits;
    logic [31:0] bank_any;
    logic [31:0] later_groups;
    logic [4:0] later_group;
    logic [4:0] first_group;
    logic found;
    logic [7:0] found_row;
    logic only_current;

    assign current_group = candidate_row[b][7:3];
    assign current_bit = candidate_row[b][2:0];

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        bank_any[g] = group_any[g][b];
      end
      for (int r = 0; r < 8; r++) begin
        current_bits[r] = owed_bits[current_group][4*r + b];
      end
    end

    assign later_bits = current_bits & (8'hFE << current_bit);
    assign later_groups = bank_any & (32'hFFFF_FFFE << current_group);
    assign later_group = lowest32(later_groups);
    assign first_group = lowest32(bank_any);

    always_comb begin
      found = 1'b1;
      if (|later_bits) begin
        found_row = {current_group, lowest8(later_bits)};
      end else if (|later_groups) begin
        found_row = {later_group, group_low[later_group][b]};
      end else begin
        found = |bank_any;
        found_row = {first_group, group_low[first_group][b]};
      end
    end

    // the search returns to the candidate only when no other bit of the bank is set
    assign only_current = !(|(bank_any & ~(32'd1 << current_group)))
                       && !(|(current_bits & ~(8'd1 << current_bit)));

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_valid[b] <= 1'b0;
        candidate_row[b] <= '0;
      end else if (!candidate_valid[b] || take[b]) begin
        // the taken bit is still set in this cycle's map
        candidate_valid[b] <= found && !(take[b] && only_current);
        if (found) begin
          candidate_row[b] <= found_row;
        end
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        assert (!take[b] || only_current == (found_row == candidate_row[b]))
          else $error("owed map: bank %0d search end", b);
      end
    end
`endif

    assign fetch_valid[b] = candidate_valid[b] && room;
    assign fetch_vector[b] = {candidate_row[b], 2'(b)};
  end

  always_comb begin
    owed_any = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      owed_any = owed_any | (|group_any[g]);
    end
  end

endmodule
