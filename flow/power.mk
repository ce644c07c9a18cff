# Power of the workload run over three windows of the final layout, broken down by unit,
# cell class and SRAM. Each window is a run of the sign-off command's power check alone,
# and the three run side by side.
POWER_DIR := $(abspath $(BUILD))/power
POWER_CONFIG ?= signoff/aim.toml
POWER_WINDOWS := whole traffic idle
POWER_THREADS ?= 4

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_windows.py --config $(POWER_CONFIG) --out $(POWER_DIR)
	@status=0; jobs=""; \
	for window in $(POWER_WINDOWS); do \
	  signoff run $(POWER_DIR)/$$window.toml --only power -j $(POWER_THREADS) --out $(POWER_DIR)/$$window \
	    > $(POWER_DIR)/$$window.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for window in $(POWER_WINDOWS); do tail -n 1 $(POWER_DIR)/$$window.log; done; \
	exit $$status
	python3 scripts/power_breakdown.py $(foreach window,$(POWER_WINDOWS),--window $(window)=$(POWER_DIR)/$(window)) \
	  --def $(POWER_DIR)/traffic/layout/final.def \
	  --lef "$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" "$(ASAP7_LEF)/fakeram*.lef" \
	  --limits signoff/aim.limits.toml \
	  --out $(POWER_DIR)/breakdown.rst
