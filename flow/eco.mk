# Release 1.2 is release 1.1's layout patched in metal: the start is rebuilt from release
# 1.1's commit and must hash as release 1.1's final DEF did.
START_COMMIT := 39bb5f6
START_HASH := runs/release-1.1-final-def.sha256
START_DIR := $(abspath $(BUILD))/start
START_FLOW := $(START_DIR)/build/flow

# release 1.1 was built at eight threads, and the router repeats exactly only at one count
START_THREADS := 8

.PHONY: start

start: $(START_DIR)/checked

$(START_DIR)/checked: $(START_HASH)
	rm -rf $(START_DIR)/src $@
	mkdir -p $(START_DIR)/src
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)/src
	$(MAKE) --no-print-directory -C $(START_DIR)/src BUILD=$(START_DIR)/build THREADS=$(START_THREADS) finish \
	  > $(START_DIR)/build.log 2>&1 || { tail -30 $(START_DIR)/build.log; exit 1; }
	cd $(START_FLOW) && sha256sum -c $(abspath $(START_HASH))
	touch $@

# patch
# The patch is found from the start's routed netlist and the new RTL's synthesized one,
# its netlist is proved equal to the new RTL before routing, and the router then rewires
# the spares on the start's routed database. Reports go to build/eco.
ECO_DIR := $(abspath $(BUILD))/eco
ECO_START_DB := $(START_FLOW)/results/6_final.odb
ECO_FUNCTION_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_TT_nldm_*.lib*)
ECO_RUN ?= the present build
SPARE_USE_LIST := doc/spare_use.csv

.PHONY: patch patch-netlist equiv-patch spare-use-list eco-paths

$(ECO_DIR)/patch.tcl: $(START_DIR)/checked $(SYNTH_DIR)/aim.v scripts/eco_patch.py
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --start $(START_FLOW)/results/6_final.v --new $(SYNTH_DIR)/aim.v \
	  --def $(START_FLOW)/final.def --lef $(SPARE_LEFS) --lib $(ECO_FUNCTION_LIBS) \
	  --tcl $@.new --use $(ECO_DIR)/spare_use.csv --run "$(ECO_RUN)" | tee $(ECO_DIR)/patch.log
	mv $@.new $@

# The floorplan numbers come from the start, whose die the patch keeps. The flow's
# settings read them, and the abstract's keep-out too.
$(ECO_DIR)/patched.v: $(ECO_DIR)/patch.tcl flow/scripts/metal_eco.tcl
	mkdir -p $(FLOW_BUILD)
	cp $(START_FLOW)/floorplan.mk $(START_FLOW)/floorplan.tcl $(FLOW_BUILD)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco_netlist \
	  ECO_STEP=netlist ECO_START=$(ECO_START_DB) ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_NETLIST=$@ \
	  ECO_REPORT=$(ECO_DIR)/connections.rpt > /dev/null || { tail -20 $(FLOW_BUILD)/logs/metal_eco_netlist.log; exit 1; }
	cat $(ECO_DIR)/connections.rpt

patch-netlist: $(ECO_DIR)/patched.v

# the patched netlist against the new RTL, before any wire is drawn
$(ECO_DIR)/equiv.ok: $(ECO_DIR)/patched.v $(EQUIV_SYNTH)
	$(MAKE) --no-print-directory equiv-reference
	$(call equiv_check,patch,$(ECO_DIR)/patched.v,--drop-unconnected)
	touch $@

equiv-patch: $(ECO_DIR)/equiv.ok

$(FLOW_RESULTS)/6_1_fill.odb: $(ECO_DIR)/equiv.ok flow/scripts/metal_eco.tcl $(BUILD)/tech/clock_layers.tcl
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	cp $(START_FLOW)/results/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(START_FLOW)/results/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco_route \
	  ECO_STEP=route ECO_START=$(ECO_START_DB) ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_OUTPUT=$@ \
	  ECO_REPORT=$(ECO_DIR)/route.rpt > /dev/null || { tail -20 $(FLOW_BUILD)/logs/metal_eco_route.log; exit 1; }
	cat $(ECO_DIR)/route.rpt

# the finishing steps of the flow on the patched database: extraction, final views, GDS
patch: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory ROUTE_DRC_REPORT=metal_eco_drc.rpt $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_REPORTS)/final_setup.rpt \
	  $(FLOW_BUILD)/clock.png
	$(MAKE) --no-print-directory clock-report

# rewrites the committed list of the spares in use; ECO_RUN names the run
spare-use-list: $(ECO_DIR)/patch.tcl
	python3 scripts/eco_patch.py --start $(START_FLOW)/results/6_final.v --new $(SYNTH_DIR)/aim.v \
	  --def $(START_FLOW)/final.def --lef $(SPARE_LEFS) --lib $(ECO_FUNCTION_LIBS) \
	  --tcl $(ECO_DIR)/patch_list.tcl --use $(SPARE_USE_LIST) --run "$(ECO_RUN)"
	cmp $(ECO_DIR)/patch_list.tcl $(ECO_DIR)/patch.tcl

# worst setup and hold path through each rewired net, one corner a session
ECO_CORNERS := SS_eol TT FF
ECO_LIBS_TT = TT_LIB_FILES="$(abspath $(TT_LIBS) $(SRAM_LIBS))"

eco-paths:
	@status=0; nets="$$(sed -n 's/^eco_connect {[^}]*} {[^}]*} {\([^}]*\)} {\([^}]*\)}.*/\1 \2/p' $(ECO_DIR)/patch.tcl)"; \
	test -n "$$nets" || { echo "no patched nets in $(ECO_DIR)/patch.tcl"; exit 1; }; \
	$(foreach corner,$(ECO_CORNERS),\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$(corner) \
	    CORNERS=$(corner) $(ECO_LIBS_$(corner)) ECO_CORNER=$(corner) ECO_DB=$(FLOW_RESULTS)/6_final.odb \
	    ECO_PARASITICS=$(FLOW_RESULTS)/6_final.spef ECO_NETS="$$nets" \
	    ECO_PATHS=$(ECO_DIR)/paths_$(corner).rpt > /dev/null 2>&1 || status=1; \
	  cat $(ECO_DIR)/paths_$(corner).rpt || status=1;) \
	exit $$status
