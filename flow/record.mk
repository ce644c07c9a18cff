# a signed-off layout timed at this release's core period
# By default the layout is release 1.3's, rebuilt from its commit as its make signoff did.
RELEASE_1_3 := e11fce6
RELEASE_1_3_DIR ?= $(abspath $(BUILD))/release-1.3
RECORD_BUILD ?= $(RELEASE_1_3_DIR)/build
RECORD_OUT ?= $(BUILD)/period_record
RECORD_PATHS ?= 2000
RECORD_CORNERS := SS_eol TT FF
RECORD_DUMPS := $(foreach corner,$(RECORD_CORNERS),$(RECORD_OUT)/$(corner).tsv)

.PHONY: period-record release-1.3-build

# about an hour at 8 threads; needs the lock beside the project for its lock check only
release-1.3-build:
	rm -rf $(RELEASE_1_3_DIR)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_1_3_DIR)
	git -C $(RELEASE_1_3_DIR) checkout -q $(RELEASE_1_3)
	$(MAKE) -C $(RELEASE_1_3_DIR) signoff THREADS=$(THREADS) BUILD=build

$(RECORD_BUILD)/signoff/aim/layout/final.odb:
	@echo "no release 1.3 layout in $(RECORD_BUILD): run make release-1.3-build or set RECORD_BUILD"; exit 1

period-record: $(RECORD_OUT)/period_record.rst

$(RECORD_OUT)/period_record.rst: $(RECORD_DUMPS) scripts/period_record.py
	python3 scripts/period_record.py $(RECORD_OUT) $@ --placed $(RECORD_BUILD)/flow/results/3_place.v \
	  --period $(shell python3 -c "print(round($(CORE_PERIOD_NS) * 1000))")

$(RECORD_OUT)/%.tsv: scripts/period_record.tcl constraints/func.sdc | $(RECORD_BUILD)/signoff/aim/layout/final.odb
	mkdir -p $(RECORD_OUT)
	RECORD_BUILD=$(RECORD_BUILD) RECORD_CORNER=$* RECORD_PATHS=$(RECORD_PATHS) RECORD_ROOT=$(CURDIR) \
	  RECORD_SDC=$(CURDIR)/constraints/func.sdc RECORD_OUT=$(abspath $(RECORD_OUT)) \
	  openroad -no_splash -exit scripts/period_record.tcl > $(RECORD_OUT)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(RECORD_OUT)/$*.log; exit 1; }
	@grep -q '^end$$' $@ || { echo "$@: dump cut short"; rm -f $@; exit 1; }

# the worst setup path into each register group of a signed-off build at SS_eol
CLASS_BUILD ?= $(abspath $(BUILD))

.PHONY: class-slack

class-slack:
	CLASS_BUILD=$(CLASS_BUILD) CLASS_SDC=$(CURDIR)/constraints/func.sdc \
	  openroad -no_splash -exit scripts/class_slack.tcl > $(BUILD)/class_slack.log 2>&1 \
	  || { tail -n 20 $(BUILD)/class_slack.log; exit 1; }
	grep ' ps ' $(BUILD)/class_slack.log
