# Testbench runs at core periods of one's choice, in Verilator as the sign-off command
# builds the bench. At 1.0 ns the nine runs must pass as they do at 0.997 ns (a period
# that keeps no phase with the 10 ns APB clock) and at the 875 MHz part's 1.1428 ns; the
# runs whose own timing was fixed run at 0.9 and 0.8 ns too, where the block is not
# timed but the verdict must not depend on the bench's APB time.
BENCH_RATIO_DIR ?= $(BUILD)/bench_ratio
BENCH_RATIO_PERIODS ?= $(CORE_PERIOD_NS) 0.997 1.1428
BENCH_FAST_PERIODS ?= 0.9 0.8
BENCH_FAST_RUNS ?= +test=indirect
# further modules built beside the bench (the window probe, for a trace of every run)
BENCH_RATIO_EXTRA ?=

.PHONY: bench-ratio bench-trace

bench-ratio:
	mkdir -p $(BENCH_RATIO_DIR)/all $(BENCH_RATIO_DIR)/fast
	@python3 -c "import json; [print(r) for r in json.load(open('design.json'))['bench']['plusargs']]" \
	  > $(BENCH_RATIO_DIR)/all/runs.list
	@if [ "$(BENCH_FAST_RUNS)" = all ]; then cp $(BENCH_RATIO_DIR)/all/runs.list $(BENCH_RATIO_DIR)/fast/runs.list; \
	else printf '%s\n' $(BENCH_FAST_RUNS) > $(BENCH_RATIO_DIR)/fast/runs.list; fi
	@status=0; \
	scripts/bench_ratio.sh $(BENCH_RATIO_DIR)/all $(BENCH_RATIO_DIR)/all/runs.list $(BENCH_RATIO_PERIODS) \
	  -- $(BENCH_RATIO_EXTRA) || status=1; \
	BENCH_REUSE=$(BENCH_RATIO_DIR)/all/obj scripts/bench_ratio.sh $(BENCH_RATIO_DIR)/fast $(BENCH_RATIO_DIR)/fast/runs.list \
	  $(BENCH_FAST_PERIODS) || status=1; \
	exit $$status

# One run of the bench of any commit (TRACE_COMMIT, default the checkout) with the window
# probe beside it: every close and every WINDOW, CTRL and indirect command write, with the
# bench's cycle, then the run's last lines.
TRACE_COMMIT ?=
TRACE_RUN ?= +test=indirect
TRACE_PERIOD ?= $(CORE_PERIOD_NS)
TRACE_DIR ?= $(BUILD)/bench_trace

bench-trace:
	rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR)/src
	if [ -n "$(TRACE_COMMIT)" ]; then git archive $(TRACE_COMMIT) | tar -x -C $(TRACE_DIR)/src; \
	else git ls-files -z | xargs -0 cp --parents -t $(TRACE_DIR)/src; fi
	cp --parents tests/bench/window_close_probe.sv scripts/bench_ratio.sh scripts/check_bench_run.py $(TRACE_DIR)/src/
	echo "$(TRACE_RUN)" > $(TRACE_DIR)/runs.list
	cd $(TRACE_DIR)/src && scripts/bench_ratio.sh $(abspath $(TRACE_DIR))/out $(abspath $(TRACE_DIR))/runs.list \
	  $(TRACE_PERIOD) -- tests/bench/window_close_probe.sv || true
	grep -h "probe:\|BENCH" $(TRACE_DIR)/out/*.log > $(TRACE_DIR)/trace.txt
	tail -4 $(TRACE_DIR)/trace.txt

# The mutants of a sign-off run against run 026's, which drew the same mutants from the
# same RTL: every mutant caught there must still be caught.
MUTANTS_BEFORE ?= runs/026-mutants.csv
MUTANTS_AFTER ?= $(SIGNOFF_OUT)/aim/mutants/mutants.csv

.PHONY: mutants-compare
mutants-compare:
	python3 scripts/compare_mutants.py $(MUTANTS_BEFORE) $(MUTANTS_AFTER)
