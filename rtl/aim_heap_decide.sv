module aim_heap_decide #(
  parameter bit LEAF = 1'b0
) (
  input  logic [1:0]  op,
  input  logic [9:0]  node_count,
  input  logic [24:0] node_entry,
  input  logic [24:0] item_entry,
  input  logic        item_first,
  input  logic [9:0]  left_count,
  input  logic [24:0] left_entry,
  input  logic [9:0]  right_count,
  input  logic [24:0] right_entry,
  input  logic        right_first,
  input  logic        right_smaller,
  output logic [9:0]  new_count,
  output logic [24:0] new_entry,
  output logic [1:0]  next_op,
  output logic        next_side,
  output logic [9:0]  next_count,
  output logic [24:0] next_entry,
  output logic [24:0] next_item
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_POP = 2'd2;

  logic node_empty;
  logic take_right;
  logic left_occupied;
  logic right_occupied;

  assign node_empty = (node_count == 10'd0);
  assign left_occupied = (left_count != 10'd0);
  assign right_occupied = (right_count != 10'd0);
  assign take_right = !left_occupied || (right_occupied && right_first);

  always_comb begin
    new_count = node_count;
    new_entry = node_entry;
    next_op = OP_NONE;
    next_side = 1'b0;
    next_count = left_count;
    next_entry = left_entry;
    next_item = item_entry;

    if (op == OP_INSERT) begin
      if (node_empty || LEAF) begin
        new_count = 10'd1;
        new_entry = item_entry;
      end else begin
        new_count = node_count + 10'd1;
        new_entry = item_first ? item_entry : node_entry;
        next_item = item_first ? node_entry : item_entry;
        next_op = OP_INSERT;
        next_side = right_smaller;
        next_count = right_smaller ? right_count : left_count;
        next_entry = right_smaller ? right_entry : left_entry;
      end
    end else if (op == OP_POP) begin
      if (node_count == 10'd1 || LEAF) begin
        new_count = 10'd0;
      end else begin
        new_count = node_count - 10'd1;
        new_entry = take_right ? right_entry : left_entry;
        next_op = OP_POP;
        next_side = take_right;
        next_count = take_right ? right_count : left_count;
        next_entry = take_right ? right_entry : left_entry;
      end
    end
  end

endmodule
