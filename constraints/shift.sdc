# times in ps, capacitance in fF

# The functional core period, which the crossing bounds below follow (one core period),
# is the same value as in func.sdc and design.json (tests/test_period.py compares them).
set core_period 1000.0

# clocks
# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test
set_case_analysis 1 [get_ports scan_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The aged corner's tables are already 5% slow, so its early derate is 0.95 / 1.05
# and early paths see fresh silicon. A session that names no corner takes the aged one.
set derate_corner ""
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set derate_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::timing_corner]} {
  set derate_corner $::timing_corner
}
if {$derate_corner eq "" || $derate_corner eq "SS_eol"} {
  set_timing_derate -early 0.905 -cell_delay
}

# the SRAM macros have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# completion link
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 460 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_clock -max 460 [get_ports cpl_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cpl_ready]

# doorbell link
set_input_delay {*}$core_clock -max 570 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core_clock -max 570 [get_ports db_ready]
set_output_delay {*}$core_clock -min 0 [get_ports db_ready]

# fire request link
set_input_delay {*}$core_clock -max 515 [get_ports fire_ready]
set_input_delay {*}$core_clock -min 0 [get_ports fire_ready]
set_output_delay {*}$core_clock -max 515 [get_ports {fire_valid fire_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {fire_valid fire_data[*]}]

# APB4
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {pready prdata[*] pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan chains, 0 to 14 on clk and 15 on pclk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_chains
set_input_delay {*}$core_clock -min 0 $core_chains
set_output_delay {*}$core_clock -max 4000 $core_chain_ends
set_output_delay {*}$core_clock -min 0 $core_chain_ends
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# The resets have no budget of their own. A zero delay gives each one its clock, and the
# bounds below replace the setup check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
# rst_n enters only the first stage of its synchronizer, which resolves metastability
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rst_sync.stage1*]
# the reset is asynchronous, so it has no hold relation
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rst_sync.stage1*]
# presetn enters only the first stage of its synchronizer, which resolves metastability
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb.u_reset_sync.stage1*]
# the reset is asynchronous, so it has no hold relation
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb.u_reset_sync.stage1*]

# APB bridge from pclk to clk
# the request level is captured by a two-flop synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_apb.req_level*] -to [get_cells u_regs.u_req_sync.stage1*]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_cells u_apb.req_level*] -to [get_cells u_regs.u_req_sync.stage1*]
set bridge_holding [get_cells {u_apb.hold_addr* u_apb.hold_write* u_apb.hold_wdata* u_apb.hold_strb*}]
set bridge_copy [get_cells {u_regs.copy_addr* u_regs.copy_write* u_regs.copy_wdata* u_regs.copy_strb*}]
# The holding registers are stable from before the request rises until the acknowledge
# returns, and the core copies them after synchronizing the request.
set_max_delay $core_period -ignore_clock_latency -from $bridge_holding -to $bridge_copy
# the holding registers do not change while the copy is made
set_false_path -hold -from $bridge_holding -to $bridge_copy

# APB bridge from clk to pclk
# the acknowledge level is captured by a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_regs.ack_level*] -to [get_cells u_apb.u_ack_sync.stage1*]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_cells u_regs.ack_level*] -to [get_cells u_apb.u_ack_sync.stage1*]
# core ready is a level that changes only at reset and initialization, synchronized in pclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_regs.core_ready*] -to [get_cells u_apb.u_ready_sync.stage1*]
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_cells u_regs.core_ready*] -to [get_cells u_apb.u_ready_sync.stage1*]
set bridge_response [get_cells {u_regs.resp_rdata* u_regs.resp_error*}]
set bridge_read [get_cells {u_apb.read_data* u_apb.read_error*}]
# The response is held from before the acknowledge rises until the next request, and is
# sampled only after the acknowledge has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $bridge_response -to $bridge_read
# the response does not change while pclk samples it
set_false_path -hold -from $bridge_response -to $bridge_read
