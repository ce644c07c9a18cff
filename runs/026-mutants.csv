number,draw,verdict,run,change
0,all,caught,test=review,"rtl/aim_heap.sv:368: bit 4 of a constant inverted in 'count[p]', in the logic of u_heap.node_count (Yosys's $memrd_v2, pin ADDR, bit 4 of 6)"
1,all,caught,test=backpressure,"rtl/aim_heap_owed.sv:47: '|bits[8*q +: 8]' inverted, in the logic of u_heap.u_owed.g_bank[2].first_group"
2,all,caught,test=resets,"rtl/aim_qctx_fifo.sv:117: '~merge' stuck at 1 in 'cpl_here & ~merge', in the logic of u_ingress.g_bank[3].u_fifo.cpl_append"
3,all,caught,test=resets,"rtl/aim_vstate_bank.sv:91: 'propagate[i] & g[i - d]' stuck at 1, in the logic of u_vstate.g_bank[2].u_bank.pending_sum"
4,all,caught,test=resets,"rtl/aim_regs.sv:205: bit 1 of a constant inverted in 'copy_addr == REG_IND_DATA0[11:2] + 10'(w)', in the logic of u_regs.hit_data (Yosys's $eq, pin B, bit 1 of 4)"
5,all,caught,test=resets,"rtl/aim_qctx_bank.sv:231: '~s1_disarm' stuck at 0, in the logic of u_qctx.g_bank[3].u_bank.is_arm"
6,all,caught,test=error,rtl/aim_heap_queue.sv:67: u_heap.u_queue.full inverted
7,all,caught,test=resets,"rtl/aim_qctx_event_buffer.sv:40: u_qctx.g_bank[0].u_bank.u_events.rst stuck at 1 as the condition of 'if (rst) begin', in the logic of u_qctx.g_bank[2].u_bank.u_events.vev_valid"
8,all,caught,test=indirect,"rtl/aim_profile_table.sv:50: bit 10 of the value after 'entries[i] <= RESET_ENTRY;' stuck at 0, in the logic of u_vstate.u_profile.entries (Yosys's $mux, pin Y, bit 10 of 18)"
9,all,equivalent,,"rtl/aim_timer.sv:50: u_regs.cfg_window[1] inverted in 'cfg_window < 16'(WINDOW_MIN)', in the logic of u_timer.window_length (Yosys's $lt, pin A, bit 1 of 16)"
10,all,caught,test=review,"rtl/aim_heap_decide.sv:36: '!left_occupied' stuck at 0 in '!left_occupied || (right_occupied && right_first)', in the logic of u_heap.g_decide[7].u_decide.take_right"
11,all,caught,test=latency,"rtl/aim_fire.sv:196: u_fire.grant_pointer[1] stuck at 0 in 'grant_pointer <= grant_pointer + 2'd1;', in the logic of u_fire.grant_pointer (Yosys's $mux, pin A, bit 1 of 2)"
12,all,caught,test=workload,"rtl/aim_vstate.sv:174: u_vstate.ind_wait_low stuck at 1 in '!ind_wait_low', in the logic of u_vstate.g_bank[2].u_bank.ind_request"
13,all,caught,test=one_bank,"rtl/aim_lane.sv:114: u_vstate.g_lane[0].u_lane.select_q[0] inverted as the condition of 'profile[{select_q, 3'(b)}]', in the logic of u_vstate.g_lane[0].u_lane.profile_of_select (Yosys's $bmux, pin S, bit 0 of 3)"
14,all,caught,test=resets,"rtl/aim_apb.sv:73: u_apb.ack_seen inverted in '!ack_seen', in the logic of u_apb.start"
15,all,caught,test=latency,"rtl/aim_ingress.sv:136: 'accept & head_valid' stuck at 0, in the logic of u_ingress.spare_pair"
16,all,caught,test=resets,"rtl/aim_sync.sv:15: u_regs.core_ready stuck at 0 in 'if (rst) begin', in the logic of u_apb.u_ready_sync.stage1"
17,all,caught,test=resets,"rtl/aim_qctx.sv:152: u_qctx.dropped_held[24] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 8)"
18,all,caught,test=resets,"rtl/aim.sv:121: u_qctx.ind_rdata[38] inverted in 'ind_target ? vector_ind_rdata : {64'd0, context_ind_rdata}', in the logic of u_regs.ind_rdata (Yosys's $mux, pin A, bit 38 of 128)"
19,all,caught,test=workload,rtl/aim_clock_gate.sv:8: u_heap.g_request[3].u_gate.enable inverted at pin ENA of u_heap.g_request[3].u_gate.u_icg
20,all,caught,test=review,rtl/aim_sram_256x128.sv:22: u_qctx.g_bank[3].u_bank.u_ram.addr[5] stuck at 1 at pin addr_in of u_qctx.g_bank[3].u_bank.u_ram.u_macro
21,all,survived,,"rtl/aim_sram_128x64.sv:17: u_qctx.g_bank[0].u_bank.u_events.rst stuck at 0 in 'ce || rst', in the logic of u_heap.u_level8.u_gate.enable"
22,all,caught,test=review,rtl/aim_sram_64x28.sv:22: u_heap.u_level7_right.ce inverted at pin ce_in of u_heap.u_level7_right.u_macro
23,all,set aside,,"rtl/aim_sram_256x64.sv:17: u_qctx.g_bank[0].u_bank.u_events.rst stuck at 0 in 'ce || rst', in the logic of u_heap.u_level9.u_gate.enable"
24,all,caught,test=review,"bit 0 of a constant inverted in 'memwr_v2', in the logic of u_heap.u_owed.g_group[13].low (Yosys's $memwr_v2, pin ADDR, bit 0 of 2)"
25,all,equivalent,,"rtl/aim_heap.sv:789: u_qctx.g_bank[0].u_bank.u_events.rst inverted in 'window_load[w] | rst', in the logic of u_heap.g_window[1].u_gate.enable"
26,all,caught,test=workload,"rtl/aim_heap.sv:396: u_heap.g_quad[3].g_member[3].entry[15] inverted (Yosys's $dff, pin Q, bit 15 of 25)"
27,all,caught,test=workload,"rtl/aim_heap.sv:77: 'in_first && from_first' stuck at 0, in the logic of u_heap.g_decide[0].u_decide.item_first"
28,all,caught,test=resets,"rtl/aim_regs.sv:219: bit 3 of 'read_value = ({32{hit_id}} & ID_VALUE)' stuck at 1, in the logic of u_regs.read_value (Yosys's $or, pin Y, bit 3 of 32)"
29,all,equivalent,,"rtl/aim_vstate_bank.sv:428: u_vstate.g_bank[1].u_bank.sweep_ready stuck at 1 in '((event_available || fetch_valid) && credit_held) || sweep_ready', in the logic of u_vstate.g_bank[1].u_bank.op_load"
30,all,caught,test=resets,rtl/aim_qctx_bank.sv:124: u_qctx.g_bank[2].u_bank.s1_valid stuck at 1
31,all,caught,test=resets,"rtl/aim_qctx_fifo.sv:122: bit 1 of a constant inverted in 'write_index == 2'd2', in the logic of u_ingress.g_bank[2].u_fifo.write_next (Yosys's $eq, pin B, bit 1 of 2)"
32,all,caught,test=resets,"rtl/aim_qctx_fifo.sv:119: 'push & cpl_append' inverted, in the logic of u_ingress.g_bank[0].u_fifo.append_two"
33,all,caught,test=review,"rtl/aim_heap_owed.sv:114: u_heap.u_owed.g_group[19].any[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)"
90,control,caught,test=resets,"rtl/aim_fire.sv:123: u_fire.output_free inverted as the condition of 'if (pop) begin', in the logic of u_fire.fire_data"
91,control,caught,test=review,"rtl/aim_heap.sv:345: u_heap.g_flop[6].write_valid stuck at 0 in 'write_valid | rst', in the logic of u_heap.g_flop[6].u_gate.enable"
92,control,caught,test=resets,"rtl/aim_vstate_bank.sv:438: u_vstate.g_bank[1].u_bank.any_issue stuck at 0 as the condition of 'if (any_issue) begin', in the logic of u_vstate.g_bank[1].u_bank.op_event"
93,control,caught,test=resets,rtl/aim_qctx_bank.sv:143: u_qctx.g_bank[0].u_bank.s1_error stuck at 0
94,control,caught,test=indirect,"rtl/aim_profile_table.sv:43: 'write_addr == 6'(i)' stuck at 1, in the logic of u_vstate.u_profile.g_entry[25].u_gate.enable"
95,control,survived,,"rtl/aim_heap.sv:160: bit 0 of a constant inverted in 'request_turn + 2'd1', in the logic of u_heap.request_turn"
96,control,caught,test=resets,"rtl/aim_qctx_fifo.sv:241: bit 0 of a constant inverted in 'read_index + 2'd1', in the logic of u_ingress.g_bank[0].u_fifo.read_step"
97,control,caught,test=resets,rtl/aim_qctx_bank.sv:233: u_qctx.g_bank[2].u_bank.u_events.push stuck at 0
98,control,caught,test=resets,"rtl/aim_regs.sv:179: 'state == BRIDGE_COPY' stuck at 0, in the logic of u_regs.u_copy_gate.enable"
99,control,caught,test=error,"rtl/aim_regs.sv:402: 'write && hit_data[w]' stuck at 1, in the logic of u_regs.data"
100,control,caught,test=resets,"rtl/aim_vstate_bank.sv:559: u_vstate.g_bank[2].u_bank.u1_valid inverted as the condition of 'if (u1_valid) begin', in the logic of u_vstate.g_bank[2].u_bank.pending_q"
101,control,survived,,"rtl/aim_heap_queue.sv:50: u_heap.u_queue.read_pointer[4] inverted (Yosys's $dff, pin Q, bit 4 of 5)"
102,control,caught,test=workload,"rtl/aim_heap_queue.sv:42: u_heap.u_queue.g_entry[27].write stuck at 0 as the condition of 'entry <= push_entry;', in the logic of u_heap.u_queue.g_entry[27].entry"
103,control,caught,test=review,"rtl/aim_heap.sv:529: 'token_op[7] != OP_NONE' stuck at 0, in the logic of u_heap.level7_pending"
104,control,caught,test=latency,"rtl/aim_fire.sv:196: bit 0 of a constant inverted in 'grant_pointer + 2'd1', in the logic of u_fire.grant_pointer"
105,control,caught,test=error,"rtl/aim_vstate_bank.sv:515: u_vstate.g_bank[2].u_bank.moderated stuck at 1 in 'moderated && (threshold_reached || op_event.solicited)', in the logic of u_vstate.g_bank[2].u_bank.fire"
106,control,caught,test=latency,"rtl/aim_qctx_fifo.sv:138: u_ingress.g_bank[0].u_fifo.push stuck at 1 as the condition of 'if (db_here) begin', in the logic of u_ingress.g_bank[0].u_fifo.young_queue"
107,control,caught,test=one_bank,"rtl/aim_qctx_fifo.sv:209: 'append_two && young_stays && write_next == 2'(i)' inverted as the condition of 'end else if (append_two && young_stays && write_next == 2'(i)) begin', in the logic of u_ingress.g_bank[0].u_fifo.g_older[2].entry_count"
108,control,caught,test=indirect,"rtl/aim_profile_table.sv:43: u_vstate.u_profile.write_valid stuck at 0 in 'write_valid && write_addr == 6'(i)', in the logic of u_vstate.u_profile.g_entry[18].u_gate.enable"
109,control,caught,test=indirect,"rtl/aim_profile_table.sv:32: u_vstate.u_profile.prof_we inverted as the condition of 'if (prof_we) begin', in the logic of u_vstate.u_profile.write_addr"
