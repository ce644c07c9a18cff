TECH_DIR := $(BUILD)/tech

.PHONY: tech check-tech FORCE

tech: $(TECH_DIR)/libs.mk

# the script compares content hashes and rewrites nothing while its inputs stay the same
$(TECH_DIR)/libs.mk: FORCE
	python3 tech/make_eol_kit.py --out $(TECH_DIR) --threads $(THREADS)

check-tech: $(TECH_DIR)/libs.mk
	python3 tech/check_eol_kit.py --tech-dir $(TECH_DIR) --threads $(THREADS)

FORCE:
