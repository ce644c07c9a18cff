create_clock -name clk -period 1000 [get_ports clk]
set_load 4 [all_outputs]
