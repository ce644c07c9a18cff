module aim_profile_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             prof_we,
  input  logic [5:0]       prof_addr,
  input  logic [17:0]      prof_wdata,
  output logic [17:0]      prof_rdata,
  output logic [63:0][17:0] entries
);

  import aim_pkg::*;

  localparam logic [17:0] RESET_ENTRY = {10'(TIME_THR_MIN), 8'd1};

  // Writes land a cycle after the port, because the write data is merged with the
  // read port in the register block and would otherwise fan out to every row in
  // the same cycle. Accesses of the register block are many cycles apart.
  logic        write_valid;
  logic [5:0]  write_addr;
  logic [17:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= prof_we;
    end
  end

  always_ff @(posedge clk) begin
    if (prof_we) begin
      write_addr <= prof_addr;
      write_data <= prof_wdata;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic entry_clk;

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid && write_addr == 6'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entries[i] <= RESET_ENTRY;
      end else begin
        entries[i] <= write_data;
      end
    end
  end

  assign prof_rdata = entries[prof_addr];

endmodule
