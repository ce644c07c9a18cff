EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 240
EQUIV_SYNTH ?= $(SYNTH_DIR)/aim.v
EQUIV_PLACED ?= $(abspath $(BUILD))/flow/results/3_place.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

# The checker refuses any path through a symbolic link, and build/ is one, so every
# path it reads is resolved first and it runs inside the real folder.
equiv_comma := ,
EQUIV_LIBS = $(realpath $(SS_EOL_LIBS) $(SRAM_LIBS))
EQUIV_LIBERTY = $(subst ' ','$(equiv_comma) ',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# name, netlist, extra options of the copy
define equiv_check
rm -f $(EQUIV_DIR)/$(1).out $(EQUIV_DIR)/$(1).json $(EQUIV_DIR)/$(1).log
python3 tools/equiv_netlist.py --top aim --remove-port scan_out $(3) $(2) $(EQUIV_DIR)/inputs/$(1).v
sed -e 's|@NAME@|$(1)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@HINTS@|$(realpath $(EQUIV_HINTS))|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv_job.yaml > $(EQUIV_DIR)/$(1).yaml
cd $$(readlink -f $(EQUIV_DIR)) && status=0 && $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
  sed -n 's/.*Verdict: /$(1): /p' $(1).out; \
  if [ $$status -ne 0 ]; then tail -20 $(1).out; echo "$(1): exit $$status"; exit 1; fi
endef

.PHONY: equiv equiv-reference equiv-synth equiv-place

equiv: equiv-synth equiv-place

equiv-reference: $(BUILD)/tech/libs.mk
	mkdir -p $(EQUIV_DIR)/inputs
	rm -f $(EQUIV_DIR)/inputs/ref.v $(EQUIV_DIR)/inputs/ref.v.boxes
	$(SYNTH_EXE) ref --top aim -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v \
	  $(SYNTH_RTL) > $(EQUIV_DIR)/ref.out 2>&1 || { tail -20 $(EQUIV_DIR)/ref.out; exit 1; }

equiv-synth: equiv-reference $(EQUIV_SYNTH)
	$(call equiv_check,synth,$(EQUIV_SYNTH))

# the placed check waits for the synthesized one, which keeps the two runs within the thread count
equiv-place: equiv-synth $(EQUIV_PLACED)
	$(call equiv_check,place,$(EQUIV_PLACED),--drop-unconnected)
