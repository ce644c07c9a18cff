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
