# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 8
LANES ?= 1
export BUILD THREADS LANES

# the core clock's period in ns, the one value that design.json gives (the constraints
# set the same figure, which tests/test_period.py checks); every own bench runs at it
CORE_PERIOD_NS := $(shell python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])")

PYTEST := python3 -m pytest -q -p no:cacheprovider
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test-python unit formal function function-mutants early ci print-ci-steps signoff record clean

all: views

include tech/tech.mk
include tools/tools.mk
include flow/flow.mk
include flow/pictures.mk
include flow/handoff.mk
include flow/eco.mk
include flow/power.mk
include flow/census.mk
include flow/record.mk
include flow/grade.mk
include flow/bench.mk

# model, technology check and floorplan check, with their failing cases
test-python:
	$(PYTEST) model tests

# unit benches of the heap, the context and vector banks and the registers
unit:
	tests/unit/run_heap.sh
	tests/unit/run_qctx.sh
	tests/unit/run_vstate.sh
	tests/unit/run_regs.sh

# The heap with bit 4 of the insert queue's read pointer inverted at the register's output,
# proved equal from reset, and the same register holding its own value, refuted. It takes
# about 20 minutes, so CI and make signoff leave it out.
formal:
	tests/formal/run_heap_pointer.sh $(BUILD)/formal

# the sign-off command on the sources: lock, design.json and the testbench
function: tech
	signoff run signoff/aim.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function

function-mutants: tech
	signoff run signoff/aim.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# The whole sign-off from committed files, one step after the other. The first step
# that fails stops it. The sign-off command passes on SIGNOFF PASS and OPEN.
# SIGNOFF_FLAGS=--record also writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory -j1 finish check-layout-release views check-floorplan check-grid check-spares clock-report slvt-share \
	  scan-sim reset-sim reset-sim-random equiv check-handoff SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v \
	  EQUIV_PLACED=$(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory manifest HANDOFF_RUN="make signoff, sign-off output in $(SIGNOFF_OUT)/aim"
	signoff run signoff/aim.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/aim

# The lock that a release's sign-off compared, written from the release's own commit and
# checked against runs/release-locks.csv: make release-lock RELEASE=2.0 LOCK_OUT=folder.
# Put the folder where the sign-off command looks for its lock beside the checkout.
RELEASE ?=
LOCK_OUT ?=
.PHONY: release-lock
release-lock:
	@test -n "$(RELEASE)" -a -n "$(LOCK_OUT)" || { echo "release-lock: give RELEASE and LOCK_OUT"; exit 1; }
	python3 scripts/release_lock.py $(RELEASE) --out $(LOCK_OUT)

# the same whole run, writing its main figures into runs/signoff.csv
record:
	signoff run signoff/aim.toml -j 4 --record --out $(SIGNOFF_OUT)/aim

# constraints and taps of the placed design
early: place
	signoff run signoff/aim.toml --early $(FLOW_BUILD)/placed.def --out $(SIGNOFF_OUT)/early

CI_STEPS := test-python unit function-mutants bench-sim bench-ratio reset-sim-rtl reset-sim-random bench-periods synth place check-floorplan \
  check-grid check-spares scan-sim equiv early

# CI stops at placement, so the scan shift runs on the placed netlist
ci: SCAN_NETLIST = $(abspath $(BUILD))/flow/results/3_place.v
ci: SPARES_DEF = $(abspath $(BUILD))/flow/placed.def

ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

clean:
	rm -rf $(BUILD)/*
