# hand-off checks: the abstract against the final DEF, each timing model against the
# routed block's own timing at its corner, and the GDS against the abstract
HANDOFF_WORK := $(abspath $(BUILD))/handoff
HANDOFF_DESIGN := aim
HANDOFF_THREADS ?= 4
# the layout's own netlist, read with the parasitics the models were written with
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v
# A model's clock-to-output tables stand for the routed output net as a lumped load, which
# put the fire outputs' arcs up to 8 ps from the block's own timing at SS_eol.
HANDOFF_TOLERANCE ?= 10
HANDOFF_LIBS_SS_eol = $(SS_EOL_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_TT = $(TT_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_FF = $(FF_LIBS) $(SRAM_LIBS)
PYTHON_EXE ?= python3

# die area layer of the kit's GDS layer map
HANDOFF_DIE_LAYER := 235/0

.PHONY: check-handoff check-abstract check-abstract-release check-models check-gds manifest

# every check runs, and any failure fails the target
check-handoff:
	@status=0; \
	for check in check-abstract check-abstract-release check-models check-gds; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-abstract:
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/aim.lef --def $(FLOW_BUILD)/final.def

# The chip's floorplan and its routes to the block rest on release 1.2's abstract, so a
# new base layout must give the same LEF byte for byte (its SHA-256, from run 017).
ABSTRACT_HASH := runs/release-1.2-abstract-lef.sha256

check-abstract-release:
	cd $(VIEWS_DIR) && sha256sum -c $(abspath $(ABSTRACT_HASH))

# corner
define handoff_model
rm -f $(HANDOFF_WORK)/port_timing_$(1).txt; \
HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_DESIGN=$(HANDOFF_DESIGN) \
  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(VIEWS_PARASITICS) HANDOFF_SDC=$(VIEWS_DIR)/func.sdc \
  HANDOFF_TABLE=$(HANDOFF_WORK)/port_timing_$(1).txt \
  $(STA_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_timing.tcl \
  > $(HANDOFF_WORK)/port_timing_$(1).log 2>&1 \
  || { grep -v 'Warning 1212' $(HANDOFF_WORK)/port_timing_$(1).log | tail -5; status=1; }; \
python3 scripts/check_models.py --model $(VIEWS_DIR)/aim_$(1).lib --block $(HANDOFF_WORK)/port_timing_$(1).txt \
  --sdc $(VIEWS_DIR)/func.sdc --corner $(1) --design $(HANDOFF_DESIGN) --tolerance $(HANDOFF_TOLERANCE) \
  || status=1;
endef

# one session a corner, as the models were written
check-models:
	mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call handoff_model,$(corner))) \
	exit $$status

check-gds:
	$(PYTHON_EXE) scripts/check_gds.py --gds $(VIEWS_DIR)/aim.gds --lef $(VIEWS_DIR)/aim.lef \
	  --die-layer $(HANDOFF_DIE_LAYER)

# hashes of the views and of the technology output they rest on
HANDOFF_MANIFEST ?= $(VIEWS_DIR)/MANIFEST
HANDOFF_RUN ?= make views

manifest:
	@python3 scripts/handoff_manifest.py --out $(HANDOFF_MANIFEST) --run "$(HANDOFF_RUN)" \
	  --views $(VIEWS_DIR)/aim.lef $(VIEWS_MODELS) $(VIEWS_COPIES) $(VIEWS_RESOLVED) \
	  --tech $(VIEWS_DIR)/tech/make_eol_kit.py $(VIEWS_DIR)/tech/libs.mk $(VIEWS_DIR)/tech/clock_layers.tcl \
	    $(VIEWS_DIR)/tech/manifest.json $(wildcard $(VIEWS_DIR)/tech/lib/*.lib) \
	  --kit $(TT_LIBS) $(FF_LIBS) $(SRAM_LIBS)
