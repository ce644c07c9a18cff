# Power of the workload run over three windows of the final layout, broken down by unit,
# cell class, the repair census's class and SRAM. Each window is a run of the sign-off
# command's power check alone, and the three run side by side.
POWER_DIR := $(abspath $(BUILD))/power
POWER_CONFIG ?= signoff/aim.toml
POWER_WINDOWS := whole traffic idle
POWER_THREADS ?= 4

.PHONY: power-breakdown

power-breakdown: census
	mkdir -p $(POWER_DIR)
	python3 scripts/power_windows.py --config $(POWER_CONFIG) --out $(POWER_DIR)
	@status=0; jobs=""; \
	for window in $(POWER_WINDOWS); do \
	  signoff run $(POWER_DIR)/$$window.toml --only power -j $(POWER_THREADS) --out $(POWER_DIR)/$$window \
	    > $(POWER_DIR)/$$window.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for window in $(POWER_WINDOWS); do tail -n 1 $(POWER_DIR)/$$window.log; done; \
	exit $$status
	python3 scripts/power_breakdown.py $(foreach window,$(POWER_WINDOWS),--window $(window)=$(POWER_DIR)/$(window)) \
	  --def $(POWER_DIR)/traffic/layout/final.def \
	  --lef "$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" "$(ASAP7_LEF)/fakeram*.lef" \
	  --limits signoff/aim.limits.toml --census $(CENSUS_DIR)/instances.tsv \
	  --out $(POWER_DIR)/breakdown.rst

# Power of a run that reaches the heap's SRAM levels, beside the traffic window, which
# never accesses them. The busiest stretch of heap SRAM accesses in HEAP_RUN is found on
# the final netlist, and the power check runs over it. POWER_BUILD may name another
# build's layout, which is only read.
#
# The stretch is measured in Verilator with the options and seed of the power check's own
# activity run, on the flattened netlist and cell models of the sign-off run of that build.
# The RTL and other simulators give another timing of the same run, because the netlist's
# run and the bench's random draws differ.
POWER_BUILD ?= $(BUILD)
HEAP_RUN ?= test=review
HEAP_GATESIM ?= $(abspath $(POWER_BUILD))/signoff/aim/gatesim/final
HEAP_SIM_DIR := $(POWER_DIR)/heap_sim
HEAP_PLUSARGS = +$(subst $(comma), +,$(HEAP_RUN))
HEAP_WINDOWS := heap traffic
HEAP_THREADS ?= 2
comma := ,

.PHONY: power-heap power-heap-window

power-heap-window:
	@test -f $(HEAP_GATESIM)/flat.sv -a -f $(HEAP_GATESIM)/models.sv || \
	  { echo "no flattened final netlist in $(HEAP_GATESIM): run signoff on $(POWER_BUILD) first"; exit 1; }
	mkdir -p $(HEAP_SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module aim_tb -j $(POWER_THREADS) --Mdir $(HEAP_SIM_DIR)/obj -o bench -Itb/macros \
	  $(HEAP_GATESIM)/flat.sv $(HEAP_GATESIM)/models.sv \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
	  tests/power/heap_sram_monitor.sv > $(HEAP_SIM_DIR)/build.log 2>&1 || { tail -5 $(HEAP_SIM_DIR)/build.log; exit 1; }
	$(HEAP_SIM_DIR)/obj/bench +verilator+seed+1 $(HEAP_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) > $(HEAP_SIM_DIR)/run.log 2>&1
	python3 scripts/heap_window.py $(HEAP_SIM_DIR)/run.log --run $(HEAP_RUN) --period-ns $(CORE_PERIOD_NS) \
	  --out $(POWER_DIR)/heap_window.txt

power-heap: power-heap-window
	python3 scripts/power_windows.py --config $(POWER_CONFIG) --build $(POWER_BUILD) --heap $(POWER_DIR)/heap_window.txt \
	  --windows $(HEAP_WINDOWS) --out $(POWER_DIR)
	@status=0; jobs=""; \
	for window in $(HEAP_WINDOWS); do \
	  signoff run $(POWER_DIR)/$$window.toml --only power -j $(HEAP_THREADS) --out $(POWER_DIR)/$$window \
	    > $(POWER_DIR)/$$window.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for window in $(HEAP_WINDOWS); do tail -n 1 $(POWER_DIR)/$$window.log; done; \
	exit $$status
	python3 scripts/power_summary.py --period-ns $(CORE_PERIOD_NS) \
	  $(foreach window,$(HEAP_WINDOWS),--window $(window)=$(POWER_DIR)/$(window)) | tee $(POWER_DIR)/heap.txt
