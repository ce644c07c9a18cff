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

# The static drop at the grade's power: the sign-off command's drop check on the configuration
# that grade-875 wrote, in an output folder of its own so that grade-875's reports stay.
.PHONY: grade-875-drop

grade-875-drop:
	@test -f $(GRADE_DIR)/grade.toml || { echo "grade-875-drop: no $(GRADE_DIR)/grade.toml; run make grade-875 first"; exit 1; }
	signoff run $(GRADE_DIR)/grade.toml --only ir -j $(GRADE_THREADS) --out $(SIGNOFF_OUT)/grade-ir \
	  > $(GRADE_DIR)/drop.log 2>&1; status=$$?; tail -n 3 $(GRADE_DIR)/drop.log; exit $$status
