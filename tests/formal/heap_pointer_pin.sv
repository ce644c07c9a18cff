module aim_heap_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [24:0] push_entry,
  input  logic        pop,
  output logic        empty,
  output logic        full,
  output logic        room,
  output logic [24:0] head_entry
);

  logic [4:0] stored;
  logic [4:0] next;
  logic [4:0] seen;

  initial stored = 5'b00000;

  // read pointer register, seen by the queue's logic with bit 4 inverted for the mutants
`ifdef HOLD
  // inverted for the read address and the increment only, the register keeping its own value
  always_ff @(posedge clk) begin
    if (rst || pop) begin
      stored <= next;
    end
  end

  assign seen = stored ^ 5'b10000;
`elsif MUTANT
  always_ff @(posedge clk) begin
    stored <= next;
  end

  assign seen = stored ^ 5'b10000;
`else
  always_ff @(posedge clk) begin
    stored <= next;
  end

  assign seen = stored;
`endif

  aim_heap_queue_cut u_cut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .push              (push),
    .push_entry        (push_entry),
    .pop               (pop),
    .empty             (empty),
    .full              (full),
    .room              (room),
    .head_entry        (head_entry),
    .\read_pointer.d   (next),
    .\read_pointer.q   (seen),
    .\read_pointer.c   ()
  );

endmodule
