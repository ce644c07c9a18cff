module heap_pointer_observe (
  input logic [1:0]  token_op [10],
  input logic [24:0] token_item [10],
  input logic [4:0]  read_pointer,
  input logic        issue_slot
);

  (* keep *) logic [4:0] pointer_view;
  (* keep *) logic [9:0][24:0] item_view;

  // With bit 4 inverted at the output, the register holds the original pointer with bit 4 flipped
  // in every issue slot, where logic sees the original pointer, and the original pointer in between.
`ifdef MUTANT
  assign pointer_view = read_pointer ^ (issue_slot ? 5'b10000 : 5'b00000);
`else
  assign pointer_view = read_pointer;
`endif

  // a token's item matters only while the token inserts
  always_comb begin
    for (int j = 0; j < 10; j++) begin
      item_view[j] = (token_op[j] == 2'd1) ? token_item[j] : '0;
    end
  end

endmodule

bind aim_heap heap_pointer_observe observe (
  .token_op     (token_op),
  .token_item   (token_item),
  .read_pointer (u_queue.stored),
  .issue_slot   (issue_slot)
);
