# The 875 MHz part is the same layout timed and measured at its own clock: the sign-off
# command's timing and power checks on the final database with the grade's period, and
# the coverage of the RTL, whose runs all pass at that period.
GRADE_PERIOD_NS ?= 1.1428
GRADE_DIR := $(BUILD)/grade
GRADE_THREADS ?= 4

.PHONY: grade-875

grade-875:
	rm -rf $(GRADE_DIR) && mkdir -p $(GRADE_DIR)
	python3 scripts/grade_config.py --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_DIR)
	signoff run $(GRADE_DIR)/grade.toml --only timing,power,coverage -j $(GRADE_THREADS) --out $(SIGNOFF_OUT)/grade \
	  > $(GRADE_DIR)/signoff.log 2>&1; status=$$?; tail -n 3 $(GRADE_DIR)/signoff.log; exit $$status
