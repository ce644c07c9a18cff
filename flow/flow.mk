FLOW_BUILD ?= $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

FLOW_NETLIST ?= $(BUILD)/synth/aim.v
FLOW_SDC ?= constraints/func.sdc
OPENROAD_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= openroad

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PROJECT_DIR=$(CURDIR) TECH_BUILD=$(abspath $(BUILD))/tech FLOW_BUILD=$(FLOW_BUILD) \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_REPORTS)/stages OBJECTS_DIR=$(FLOW_BUILD)/objects \
  SDC_FILE=$(abspath $(FLOW_SDC)) PROJECT_SDC=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts route eco finish clock-report check-floorplan check-grid check-spares spare-list

# A stamp per stage drops the stage's database when one of its own scripts changes, and
# the flow then rebuilds from that stage on.
FLOORPLAN_INPUTS := flow/config.mk flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/layer_rc.tcl flow/scripts/macros.tcl flow/scripts/pdn.tcl \
  flow/scripts/pdn_pitch.tcl flow/scripts/pdn_straps.tcl $(FLOW_BUILD)/floorplan.mk
PLACE_INPUTS := flow/scripts/scan_stitch.tcl flow/scripts/scan_enable.tcl flow/scripts/size_drivers.tcl \
  flow/scripts/place_resize_pre.tcl flow/scripts/port_buffers.tcl flow/scripts/pins.tcl flow/pins_release_1_2.tcl flow/scripts/spares.tcl flow/spare_group.txt
CTS_INPUTS := flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
ROUTE_INPUTS := flow/scripts/route_pre.tcl flow/scripts/route_post.tcl $(BUILD)/tech/clock_layers.tcl $(CLOCK_TRUNK_TCL)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The outline is frozen with the abstract that the chip holds: a fresh layout of a later
# netlist keeps release 1.0's die, core, rows, macro columns and regions.
FLOORPLAN_FROZEN := flow/floorplan_frozen.tcl

$(FLOW_BUILD)/floorplan.mk: $(FLOW_NETLIST) flow/floorplan.py $(FLOORPLAN_FROZEN)
	mkdir -p $(FLOW_BUILD)
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) \
	  --lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF)/$(macro).lef) \
	  --frozen $(FLOORPLAN_FROZEN) --make $@ --tcl $(FLOW_BUILD)/floorplan.tcl > $(FLOW_BUILD)/floorplan.log
	cat $(FLOW_BUILD)/floorplan.log

$(FLOW_BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_BUILD)/stamps/place: $(PLACE_INPUTS)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(FLOW_BUILD)/stamps/cts: $(CTS_INPUTS)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_BUILD)/stamps/route: $(ROUTE_INPUTS)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_BUILD)/stamps/floorplan
	$(ORFS) floorplan

place: floorplan $(FLOW_BUILD)/stamps/place
	$(ORFS) place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/place_checked

cts: place $(FLOW_BUILD)/stamps/cts
	$(ORFS) cts
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/cts_setup.rpt

route: cts $(FLOW_BUILD)/stamps/route
	$(ORFS) route
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/route_setup.rpt

# ECO on the routed database
# The stage reads the router's last database and its result takes the place of
# 5_route.odb, from which the finishing steps start.
eco: route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl $(CLOCK_TRUNK_TCL) \
    $(BUILD)/tech/clock_layers.tcl
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco.odb ECO_REPORT=$(FLOW_REPORTS)/eco.rpt > /dev/null \
	  || { tail -20 $(FLOW_BUILD)/logs/5_4_eco.log; exit 1; }
	cat $(FLOW_REPORTS)/eco.rpt
	cp $@ $(FLOW_RESULTS)/5_route.odb

# sign-off reads the final DEF and GDS under the names of its configuration
finish: eco
	$(ORFS) finish
	$(MAKE) --no-print-directory $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_REPORTS)/final_setup.rpt \
	  $(FLOW_BUILD)/clock.png
	$(MAKE) --no-print-directory clock-report

$(FLOW_BUILD)/final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

# Release 2.4's layout is signed off under its name only as a build of its sources at
# THREADS=8 made it: the final DEF and routed netlist must hash as that build's did, and
# the GDS merged from them must hold the same records apart from the dates it was written.
# The router repeats only at eight threads. Release 2.0's, 2.2's and 2.3's hash files stay
# in runs/ for their own commits' checks.
LAYOUT_RELEASE := 2.4
LAYOUT_HASH := runs/release-$(LAYOUT_RELEASE)-layout.sha256
GDS_CONTENT_HASH := runs/release-$(LAYOUT_RELEASE)-gds-content.sha256

.PHONY: check-layout-release layout-release-hashes
check-layout-release:
	@test "$(THREADS)" = 8 || { echo "release $(LAYOUT_RELEASE)'s layout was built at THREADS=8, not $(THREADS)"; exit 1; }
	@echo "layout check against release $(LAYOUT_RELEASE)'s hashes ($(LAYOUT_HASH), $(GDS_CONTENT_HASH))"
	cd $(FLOW_BUILD) && sha256sum -c $(abspath $(LAYOUT_HASH))
	python3 scripts/gds_compare.py $(FLOW_BUILD)/final.gds --expect $$(cut -d' ' -f1 $(GDS_CONTENT_HASH))

# writes the hash files of release $(LAYOUT_RELEASE) from the build in hand, which must be
# a THREADS=8 build of the release's sources; they are committed before its sign-off
layout-release-hashes:
	@test "$(THREADS)" = 8 || { echo "hash files come from a THREADS=8 build, not $(THREADS)"; exit 1; }
	cd $(FLOW_BUILD) && sha256sum final.def results/6_final.v > $(abspath $(LAYOUT_HASH))
	python3 scripts/gds_compare.py $(FLOW_BUILD)/final.gds --digest > $(GDS_CONTENT_HASH)
	cat $(LAYOUT_HASH) $(GDS_CONTENT_HASH)

$(FLOW_BUILD)/final.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

$(FLOW_BUILD)/clock.png: $(FLOW_BUILD)/final.def flow/scripts/picture_clock.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_clock.tcl RUN_LOG_NAME_STEM=picture_clock \
	  FINAL_DEF=$< PICTURE=$@
	test -s $@

# timing of each stage: estimates after the tree, extraction after routing
# the last detailed route's markers: the flow's, or a metal-only ECO's
ROUTE_DRC_REPORT ?= 5_route_drc.rpt
$(FLOW_REPORTS)/cts_setup.rpt: $(FLOW_RESULTS)/4_cts.odb flow/scripts/report_timing.tcl $(FLOW_SDC)
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_cts \
	  STAGE=cts STAGE_DB=4_cts.odb STAGE_PARASITICS=placement TIMING_REPORTS=$(FLOW_REPORTS)

$(FLOW_REPORTS)/route_setup.rpt: $(FLOW_RESULTS)/5_3_fillcell.odb flow/scripts/report_timing.tcl $(FLOW_SDC)
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_route \
	  STAGE=route STAGE_DB=5_3_fillcell.odb STAGE_PARASITICS=extraction TIMING_REPORTS=$(FLOW_REPORTS) \
	  ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT)

$(FLOW_REPORTS)/final_setup.rpt: $(FLOW_RESULTS)/6_final.odb flow/scripts/report_timing.tcl $(FLOW_SDC)
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_final \
	  STAGE=final STAGE_DB=6_final.odb STAGE_PARASITICS=$(FLOW_RESULTS)/6_final.spef \
	  TIMING_REPORTS=$(FLOW_REPORTS) ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT)

# Clock tree of the final layout, one mode and corner a session. Skew and insertion are
# judged at the slow corner, the clock slew at every corner in both modes, and the wires
# above the leaf level once.
CLOCK_MODES := func shift
CLOCK_CORNERS := SS_eol TT FF
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SKEW_LIMIT ?= 80
CLOCK_LATENCY_LIMIT ?= 350
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_LIMITS_SS_eol = CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT)
CLOCK_LIMITS_TT = CLOCK_SKEW_LIMIT= CLOCK_LATENCY_LIMIT=
CLOCK_LIMITS_FF = $(CLOCK_LIMITS_TT)
CLOCK_LIBS_TT = TT_LIB_FILES="$(abspath $(TT_LIBS) $(SRAM_LIBS))"
clock_layers = CLOCK_LAYER_REPORT=$(if $(filter func-SS_eol,$(1)-$(2)),$(FLOW_REPORTS)/clock_layers.rpt)

clock-report:
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/clock_layers.rpt
	@status=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  rm -f $(FLOW_REPORTS)/clock_$(mode)_$(corner).rpt; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(mode)_$(corner) \
	    CORNERS=$(corner) $(CLOCK_LIBS_$(corner)) CLOCK_CORNER=$(corner) CLOCK_MODE=$(mode) \
	    CLOCK_SDC=$(abspath constraints/$(mode).sdc) \
	    CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	    CLOCK_REPORT=$(FLOW_REPORTS)/clock_$(mode)_$(corner).rpt CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(CLOCK_LIMITS_$(corner)) $(call clock_layers,$(mode),$(corner)) > /dev/null 2>&1 || status=1; \
	  cat $(FLOW_REPORTS)/clock_$(mode)_$(corner).rpt || status=1;)) \
	tail -1 $(FLOW_REPORTS)/clock_layers.rpt || status=1; \
	exit $$status

# fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro,
# an unconnected supply pin or an illegal placement
$(FLOW_BUILD)/place_checked: $(FLOW_RESULTS)/3_place.odb flow/scripts/check_place.tcl $(FLOW_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	touch $@

$(FLOW_BUILD)/placed.def: $(FLOW_RESULTS)/3_place.odb flow/scripts/report_place.tcl $(FLOW_SDC)
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  PLACED_DEF=$@ TIMING_REPORTS=$(FLOW_REPORTS)
	test -s $@

$(FLOW_RESULTS)/3_place.v: $(FLOW_BUILD)/placed.def
	test -s $@

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PLACED_DEF=$< PICTURE=$@
	test -s $@

# The placed DEF carries the keep-out's routing blockages, which the final DEF lacks. A
# metal-only ECO keeps the start's placement, so its check reads the start's placed DEF.
FLOORPLAN_CHECK_DEF ?= $(FLOW_BUILD)/placed.def

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) \
	  --numbers $(FLOW_BUILD)/floorplan.tcl --config flow/config.mk \
	  --lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF)/$(macro).lef)

# Spare groups (specification, Spare cells): every group of the committed list is whole,
# fixed, tied and open in the DEF, and every logic cell has a whole group within the bound
# in um (Manhattan, centre to centre). CI checks the placed DEF, make signoff the final one.
# After a metal-only ECO, SPARE_USE names the list of spares it wired in, and only those
# may leave their spare state. The groups left whole are then held to SPARE_USED_BOUND.
SPARE_BOUND := 25
SPARE_USED_BOUND := 50
SPARE_LIST := doc/spare_groups.csv
SPARES_DEF ?= $(FLOW_BUILD)/final.def
SPARE_USE ?=
SPARE_LEFS = $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF)/$(macro).lef)

# no prerequisite: make reads it before a target's own SPARES_DEF, and the check fails on
# a missing DEF
check-spares:
	python3 scripts/check_spares.py --def $(SPARES_DEF) --group flow/spare_group.txt --lef $(SPARE_LEFS) \
	  --bound $(SPARE_BOUND) --list $(SPARE_LIST)$(if $(SPARE_USE), --used $(SPARE_USE) --used-bound $(SPARE_USED_BOUND))

# rewrites the committed list from the final DEF; SPARE_RUN names the run
SPARE_RUN ?= the present build
spare-list: $(FLOW_BUILD)/final.def
	python3 scripts/check_spares.py --def $(FLOW_BUILD)/final.def --group flow/spare_group.txt --lef $(SPARE_LEFS) \
	  --bound $(SPARE_BOUND) --write-list $(SPARE_LIST) --run "$(SPARE_RUN)"

# every strap of the grid runs across the core and both supplies are connected
GRID_DB ?= 3_place.odb

check-grid: $(FLOW_RESULTS)/$(GRID_DB) flow/scripts/check_grid.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_grid_run.tcl RUN_LOG_NAME_STEM=check_grid GRID_DB=$(GRID_DB)

# hand-off views of the final layout
# Each corner's model is written in a session of its own, because with several corners
# loaded the fast model takes the slow corner's clock-to-output. The routed layout has
# one extraction, so every corner reads 6_final.spef.
VIEWS_DIR := $(abspath $(BUILD))/views
VIEWS_CORNERS := SS_eol TT FF
VIEWS_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_LIBS_TT = TT_LIB_FILES="$(abspath $(TT_LIBS) $(SRAM_LIBS))"
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/aim_$(corner).lib)
VIEWS_COPIES := $(VIEWS_DIR)/aim.gds $(VIEWS_DIR)/aim.v $(VIEWS_DIR)/aim.spef $(VIEWS_DIR)/func.sdc \
  $(VIEWS_DIR)/shift.sdc
STA_EXE ?= sta

.PHONY: views check-views slvt-share

# the layout the views come from: the flow's own (finish), or a metal-only ECO's (patch)
LAYOUT ?= finish

views: $(LAYOUT)
	$(MAKE) --no-print-directory $(VIEWS_DIR)/aim.lef $(VIEWS_MODELS) $(VIEWS_COPIES) $(VIEWS_RESOLVED) \
	  $(VIEWS_DIR)/tech/manifest.json
	$(MAKE) --no-print-directory check-views

# corner
define views_model
$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  CORNERS=$(1) $(VIEWS_LIBS_$(1)) VIEWS_CORNER=$(1) VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
  VIEWS_SPEF=$(VIEWS_PARASITICS) VIEWS_SDC=$(abspath constraints/func.sdc) VIEWS_LIB=$(VIEWS_DIR)/aim_$(1).lib \
  $(if $(filter SS_eol,$(1)),VIEWS_LEF=$(FLOW_BUILD)/objects/aim_abstract.lef) > /dev/null \
  || { tail -20 $(FLOW_BUILD)/logs/views_$(1).log; exit 1; }

endef

$(VIEWS_DIR)/aim.lef $(VIEWS_MODELS) &: $(FLOW_RESULTS)/6_final.odb $(VIEWS_PARASITICS) constraints/func.sdc \
    flow/scripts/views.tcl $(VIEWS_TIMER_TCL) scripts/abstract_keepout.py $(FLOW_BUILD)/final.def
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/aim.lef $(VIEWS_MODELS)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(corner)))
	python3 scripts/abstract_keepout.py --lef $(FLOW_BUILD)/objects/aim_abstract.lef --def $(FLOW_BUILD)/final.def \
	  --numbers $(FLOW_BUILD)/floorplan.tcl --out $(VIEWS_DIR)/aim.lef \
	  --cell-lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF)/$(macro).lef)

# Constraints resolved for each mode and corner. The committed SDC takes its port
# budgets from the sign-off command's helper; these name the reference pin instead.
VIEWS_MODES := func shift
VIEWS_RESOLVED := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/aim_$(mode)_$(corner).sdc))

define views_resolved
$(VIEWS_DIR)/aim_$(1)_$(2).sdc: $(FLOW_RESULTS)/6_final.odb $(VIEWS_PARASITICS) constraints/$(1).sdc \
    flow/scripts/views_sdc.tcl
	mkdir -p $$(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$(1)_$(2) \
	  CORNERS=$(2) $(VIEWS_LIBS_$(2)) VIEWS_CORNER=$(2) VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(VIEWS_PARASITICS) VIEWS_SDC=$(abspath constraints/$(1).sdc) VIEWS_WRITTEN_SDC=$$@ > /dev/null \
	  || { tail -20 $(FLOW_BUILD)/logs/views_sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_resolved,$(mode),$(corner)))))

$(VIEWS_DIR)/aim.gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/aim.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/aim.spef: $(VIEWS_PARASITICS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# the technology script and the aged Liberty it wrote, which the SS_eol views rest on
$(VIEWS_DIR)/tech/manifest.json: $(BUILD)/tech/manifest.json tech/make_eol_kit.py
	rm -rf $(VIEWS_DIR)/tech
	mkdir -p $(VIEWS_DIR)/tech
	cp -r tech/make_eol_kit.py $(BUILD)/tech/lib $(BUILD)/tech/libs.mk $(BUILD)/tech/clock_layers.tcl $(VIEWS_DIR)/tech/
	cp $(BUILD)/tech/manifest.json $@

# every model reads back with the netlist's ports, and the abstract has the die's size
check-views:
	VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_LEF=$(VIEWS_DIR)/aim.lef VIEWS_NETLIST=$(VIEWS_DIR)/aim.v \
	  VIEWS_DEF=$(FLOW_BUILD)/final.def $(STA_EXE) -no_splash -exit flow/scripts/views_check.tcl

# threshold flavours of the routed netlist
SLVT_NETLIST ?= $(FLOW_RESULTS)/6_final.v

slvt-share:
	python3 scripts/slvt_share.py $(SLVT_NETLIST)

# static drop of both supplies, fed at the chip's bumps
IR_LOGIC_MW ?= 50
.PHONY: ir-drop
ir-drop: $(FLOW_RESULTS)/6_final.odb flow/scripts/ir_drop.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop \
	  IR_REPORTS=$(FLOW_REPORTS)/ir IR_LOGIC_MW=$(IR_LOGIC_MW) IR_LIMITS=$(CURDIR)/signoff/aim.limits.toml

# Clock insertion stage by stage for the latest, median and earliest clock pin, and every
# clock gate's cell and leaf load (scripts/clock_stages.tcl), at the slow corner. STAGE
# picks the database and its parasitics: tree (placement estimates), route (global
# routing estimates) or final (extraction).
CLOCK_STAGES_DB_tree := 4_cts.odb
CLOCK_STAGES_DB_route := 5_1_grt.odb
CLOCK_STAGES_DB_final := 6_final.odb
CLOCK_STAGES_RC_tree := placement
CLOCK_STAGES_RC_route := global_routing
CLOCK_STAGES_RC_final := $(FLOW_RESULTS)/6_final.spef
STAGE ?= final

.PHONY: clock-stages
clock-stages:
	@test -n "$(CLOCK_STAGES_DB_$(STAGE))" || { echo "STAGE is tree, route or final, not $(STAGE)"; exit 1; }
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/clock_stages_$(STAGE).rpt $(FLOW_REPORTS)/clock_gates_$(STAGE).csv
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_stages.tcl RUN_LOG_NAME_STEM=clock_stages_$(STAGE) \
	  CORNERS=SS_eol CLOCK_CORNER=SS_eol CLOCK_MODE=func CLOCK_NAME=clk CLOCK_SDC=$(abspath constraints/func.sdc) \
	  CLOCK_DB=$(FLOW_RESULTS)/$(CLOCK_STAGES_DB_$(STAGE)) CLOCK_PARASITICS=$(CLOCK_STAGES_RC_$(STAGE)) \
	  CLOCK_STAGES_REPORT=$(FLOW_REPORTS)/clock_stages_$(STAGE).rpt \
	  CLOCK_GATES_CSV=$(FLOW_REPORTS)/clock_gates_$(STAGE).csv > /dev/null \
	  || { tail -20 $(FLOW_BUILD)/logs/clock_stages_$(STAGE).log; exit 1; }
	cat $(FLOW_REPORTS)/clock_stages_$(STAGE).rpt
