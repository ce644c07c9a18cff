# Census of the cells that the layout adds to the synthesized netlist (scripts/census.py):
# every stage's database is dumped by the layout tool and each of its instances classed
# against the synthesized netlist. CENSUS_BASE names a census table of another build to
# compare the last stage with; CENSUS_STAGES may be cut short to judge a placement.
CENSUS_DIR := $(abspath $(BUILD))/census
CENSUS_STAGES ?= 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place \
  4_cts 5_1_grt 5_4_eco 6_final
CENSUS_TREES ?= $(filter 3_place 6_final,$(CENSUS_STAGES))
CENSUS_BASE ?=

.PHONY: census

census:
	mkdir -p $(CENSUS_DIR)
	@for stage in $(CENSUS_STAGES); do \
	  test -f $(FLOW_RESULTS)/$$stage.odb || { echo "census: no database $(FLOW_RESULTS)/$$stage.odb"; exit 1; }; \
	  CENSUS_DB=$(FLOW_RESULTS)/$$stage.odb CENSUS_OUT=$(CENSUS_DIR)/$$stage.tsv \
	    $(OPENROAD_EXE) -exit -threads 1 scripts/census_dump.tcl > $(CENSUS_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/census.py --synth $(FLOW_NETLIST) \
	  --lef "$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" "$(ASAP7_LEF)/fakeram*.lef" \
	  $(foreach stage,$(CENSUS_STAGES),--stage $(stage)=$(CENSUS_DIR)/$(stage).tsv) \
	  $(if $(CENSUS_TREES),--trees $(CENSUS_TREES)) $(if $(CENSUS_BASE),--base $(CENSUS_BASE)) \
	  --csv $(CENSUS_DIR)/census.csv --instances $(CENSUS_DIR)/instances.tsv --out $(CENSUS_DIR)/census.rst
	@grep "^Repair at" $(CENSUS_DIR)/census.rst
