module aim_heap_queue #(
  parameter int DEPTH_LOG2 = 5,
  parameter int WIDTH = 25,
  parameter int ROOM = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic             room,
  output logic [WIDTH-1:0] head_entry
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0] used;

  // storage, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic gated_clk;
    logic [WIDTH-1:0] entry;

    assign write = push && (write_pointer == DEPTH_LOG2'(i));

    aim_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (write) begin
        entry <= push_entry;
      end
    end

    assign entries[i] = entry;
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      used <= used + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end
  end

  assign empty = (used == '0);
  assign full = (used == (DEPTH_LOG2 + 1)'(DEPTH));
  assign room = (used <= (DEPTH_LOG2 + 1)'(DEPTH - ROOM));
  assign head_entry = entries[read_pointer];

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
      assert (!(push && full))
        else $error("heap queue: push while full");
      assert (!(pop && empty))
        else $error("heap queue: pop while empty");
    end
  end
`endif

endmodule
