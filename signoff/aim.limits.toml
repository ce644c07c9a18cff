# adaptive interrupt moderation unit: limits of the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

# setup on the long-life slow corner, its Liberty written by the technology script
[[corner]]
name = "SS_eol"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.100
max_delay_ns = 1.1428

# core clock, 875 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# completion link, both directions
[[timing.port]]
name = ["cpl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# doorbell link, both directions
[[timing.port]]
name = ["db_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

# fire request link, both directions
[[timing.port]]
name = ["fire_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# APB4 on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "pready", "prdata", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan chains in shift, 40% of the 100 MHz period outside the block
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan chains in functional mode, where the chip's test logic idles on each chain's own clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 1.2
fakeram_256x64 = 0.5
fakeram7_128x64 = 0.5
fakeram7_64x28 = 0.5

# sustained workload, queues spread over the banks
[[goal]]
figure = "bench_completions_per_kcycle"
min = 1000

# all completions in one context bank
[[goal]]
figure = "bench_one_bank_completions_per_kcycle"
min = 500

# completion to fire request, no contention
[[goal]]
figure = "bench_fire_latency_max_cycles"
max = 10

# outline at 52% starting utilization, aspect 1.10, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 47800
