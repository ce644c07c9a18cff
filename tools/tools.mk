SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_DIR := $(BUILD)/synth
SYNTH_EFFORT ?= medium
SYNTH_FLAVOURS ?= LVT RVT
SYNTH_RTL := rtl/aim_pkg.sv $(filter-out rtl/aim_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# the library lists come from the technology step
ifeq ($(filter clean tech check-tech,$(MAKECMDGOALS)),)
-include $(BUILD)/tech/libs.mk
endif

.PHONY: synth

synth: $(SYNTH_DIR)/aim.v $(SYNTH_DIR)/aim.sdc

# Synthesis reruns only when the content of its inputs, the parameter or the tool changes.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_RTL) constraints/func.sdc tools/synth.tcl $(BUILD)/tech/manifest.json $(SRAM_LIBS); \
	   echo "LANES=$(LANES) EFFORT=$(SYNTH_EFFORT) FLAVOURS=$(SYNTH_FLAVOURS)"; \
	   $(SYNTH_EXE) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/aim.v: $(SYNTH_DIR)/inputs.sha256 $(BUILD)/tech/libs.mk
	THREADS=$(THREADS) LANES=$(LANES) SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" SYNTH_CELL_LIBS="$(SS_EOL_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RTL="$(abspath $(SYNTH_RTL))" SYNTH_SDC=$(abspath constraints/func.sdc) \
	  $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-042' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/aim.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	cp $< $@

include tools/equiv.mk

# The testbench's runs in the four-state simulator, with the same plusargs as design.json.
SIM_RUNS_DIR := $(BUILD)/sim
SIM_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  tests/unit/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: bench-sim
bench-sim:
	mkdir -p $(SIM_RUNS_DIR)
	@python3 -c "import json; [print(r) for r in json.load(open('design.json'))['bench']['plusargs']]" > $(SIM_RUNS_DIR)/runs.txt
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  $(SIM_EXE) sim $(SIM_FILES) --top aim_tb --seed 1 $$run +period_ns=$(CORE_PERIOD_NS) > $(SIM_RUNS_DIR)/$$name.log 2>&1; \
	  rc=$$?; last=$$(tail -1 $(SIM_RUNS_DIR)/$$name.log); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$name (exit $$rc): $$last"; status=1; \
	  else echo "PASS $$name"; fi; \
	done < $(SIM_RUNS_DIR)/runs.txt; exit $$status

# the router's own options: the clock tree's skew bound, and a per-net layer range that
# holds every clock net above the leaf level, gate feeds included, on M6 and M7
export CTS_TREE_ARGS = -max_skew 50
export CLOCK_TRUNK_TCL = $(CURDIR)/tools/clock_trunk.tcl
# how the timing models of the hand-off views time a signal on two inputs of one gate
export VIEWS_TIMER_TCL = $(CURDIR)/tools/views_timer.tcl
include tools/sim.mk
