# Scan shift and reset runs in the four-state simulator. The kit has RVT models only, so
# the LVT and SLVT cells of each netlist get wrappers generated into the run's folder.
SIM_THREADS ?= 4
SIM_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_MODELS = $(sort $(wildcard $(SIM_KIT_DIR)/asap7sc7p5t_*_RVT_*.v))
SIM_MODELS := tests/unit/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv \
  tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_64x28.sv
SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_GATE_OPTIONS := -nospecify --threads $(SIM_THREADS) --seed 1

# netlist, folder
define sim_cell_views
@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
@test -n "$(SIM_KIT_MODELS)" || { echo "no cell models in $(SIM_KIT_DIR)"; exit 1; }
mkdir -p $(2)
python3 tests/scan/cell_flavours.py $(1) --kit $(SIM_KIT_DIR) --models $(SIM_MODELS) --out $(2)/flavours.v
endef

.PHONY: scan-sim reset-sim reset-sim-rtl reset-sim-random reset-sim-netlist bench-periods

# shift through every chain of the routed netlist
SCAN_NETLIST ?= $(abspath $(BUILD))/flow/results/6_final.v
SCAN_DIR ?= $(BUILD)/scan_sim
SCAN_EXTRA ?= 16

scan-sim:
	$(call sim_cell_views,$(SCAN_NETLIST),$(SCAN_DIR))
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --map $(SCAN_DIR)/chains.txt --order $(SCAN_DIR)/order.txt
	SIM_EXE=$(SIM_EXE) tools/sim_run.sh $(SCAN_DIR)/scan.log "SCAN PASS" $(SIM_KIT_MODELS) $(SCAN_DIR)/flavours.v \
	  $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb $(SIM_GATE_OPTIONS) \
	  +map=$(SCAN_DIR)/chains.txt +extra=$(SCAN_EXTRA)

# known outputs after reset, from an all-X start, on the RTL and the synthesized netlist
RESET_NETLIST ?= $(BUILD)/synth/aim.v
RESET_DIR ?= $(BUILD)/reset_sim
RESET_RTL ?= $(SIM_RTL)

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	mkdir -p $(RESET_DIR)
	SIM_EXE=$(SIM_EXE) tools/sim_run.sh $(RESET_DIR)/rtl.log "RESET PASS" $(RESET_RTL) $(SIM_MODELS) \
	  tests/reset/reset_x_tb.sv --top reset_x_tb --threads $(SIM_THREADS) --seed 1 +period_ns=$(CORE_PERIOD_NS)

# the same run on the RTL from random start states of the design (two states, drawn by
# seed), with the assertions on: each seed must pass
RESET_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

# the testbench's reset runs (each reset alone and both, at their minimum lengths and in
# each cycle of a crossing) from random start states too
RESET_BENCH_SEEDS ?= 5 6 8

reset-sim-random:
	@test -n "$(strip $(RESET_SEEDS))" || { echo "no seeds in RESET_SEEDS"; exit 1; }
	mkdir -p $(RESET_DIR)
	@status=0; for seed in $(RESET_SEEDS); do \
	  SIM_EXE=$(SIM_EXE) tools/sim_run.sh $(RESET_DIR)/random_$$seed.log "RESET PASS" $(RESET_RTL) $(SIM_MODELS) \
	    tests/reset/reset_x_tb.sv --top reset_x_tb --threads $(SIM_THREADS) --seed $$seed \
	    --two-state=random:$$seed --two-state-module aim +period_ns=$(CORE_PERIOD_NS) || status=1; \
	done; \
	for seed in $(RESET_BENCH_SEEDS); do for run in resets reset_min; do \
	  $(SIM_EXE) sim $(SIM_FILES) --top aim_tb --seed $$seed --two-state=random:$$seed --two-state-module aim \
	    +test=$$run +seed=1 +period_ns=$(CORE_PERIOD_NS) > $(RESET_DIR)/bench_$${run}_$$seed.log 2>&1; \
	  rc=$$?; last=$$(tail -1 $(RESET_DIR)/bench_$${run}_$$seed.log); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$run from random start $$seed (exit $$rc): $$last"; status=1; \
	  else echo "PASS $$run from random start $$seed"; fi; \
	done; done; exit $$status

reset-sim-netlist:
	$(call sim_cell_views,$(RESET_NETLIST),$(RESET_DIR))
	SIM_EXE=$(SIM_EXE) tools/sim_run.sh $(RESET_DIR)/netlist.log "RESET PASS" $(SIM_KIT_MODELS) \
	  $(RESET_DIR)/flavours.v $(SIM_MODELS) $(RESET_NETLIST) tests/reset/reset_x_tb.sv --top reset_x_tb \
	  $(SIM_GATE_OPTIONS) +period_ns=$(CORE_PERIOD_NS)

# The register bench, reset-sim-rtl's bench and the testbench's reset runs (from the random
# starts of reset-sim-random) at each core period. At 1.0 ns clk and the 10 ns pclk keep
# one phase, so periods that do not divide 10 ns are run too. Each run must print the clk
# period it measured, and that must be the one asked for.
BENCH_PERIODS ?= $(CORE_PERIOD_NS) 0.997 1.1428
BENCH_PERIODS_DIR ?= $(BUILD)/bench_periods

bench-periods:
	@test -n "$(strip $(BENCH_PERIODS))" || { echo "no periods in BENCH_PERIODS"; exit 1; }
	@test $(words $(RESET_BENCH_SEEDS)) -ge 2 || { echo "RESET_BENCH_SEEDS needs two random starts or more"; exit 1; }
	mkdir -p $(BENCH_PERIODS_DIR)
	@status=0; for period in $(BENCH_PERIODS); do \
	  dir=$(BENCH_PERIODS_DIR)/$$period; mkdir -p $$dir; \
	  AIM_BUILD=$(abspath $(BENCH_PERIODS_DIR))/regs_build AIM_JOBS=$(THREADS) tests/unit/run_regs.sh $$period \
	    > $$dir/regs.log 2>&1; \
	  python3 scripts/check_bench_run.py $$dir/regs.log --status $$? --pass-line "run_regs: PASS" \
	    --period $$period --name "regs at $$period ns" || status=1; \
	  $(SIM_EXE) sim $(RESET_RTL) $(SIM_MODELS) tests/reset/reset_x_tb.sv --top reset_x_tb --threads $(SIM_THREADS) \
	    --seed 1 +period_ns=$$period > $$dir/reset_x.log 2>&1; \
	  python3 scripts/check_bench_run.py $$dir/reset_x.log --status $$? --pass-line "RESET PASS" \
	    --period $$period --name "reset_x at $$period ns" || status=1; \
	  for seed in $(RESET_BENCH_SEEDS); do for run in resets reset_min; do \
	    $(SIM_EXE) sim $(SIM_FILES) tests/reset/bench_clock_probe.sv --top aim_tb --top bench_clock_probe \
	      --threads $(SIM_THREADS) --seed $$seed --two-state=random:$$seed --two-state-module aim \
	      +test=$$run +seed=1 +period_ns=$$period > $$dir/bench_$${run}_$$seed.log 2>&1; \
	    python3 scripts/check_bench_run.py $$dir/bench_$${run}_$$seed.log --status $$? --pass-line "BENCH PASS" \
	      --period $$period --name "$$run from random start $$seed at $$period ns" || status=1; \
	  done; done; \
	done; exit $$status
