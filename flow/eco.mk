# Release 1.2: a metal-only change of the top on release 1.1's routed database (doc/eco.rst)

ECO_DIR := $(BUILD)/eou_eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/eou.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs
eco_files = $(shell python3 scripts/eco_design.py show $(ECO_DESIGN) $(1) 2>/dev/null)

.PHONY: eco-source eco-sim

# The patched copy of the sources, rebuilt whenever a patch or a copied file changes
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) -p1 < $$patch; \
	done
	python3 scripts/eco_design.py write --source $(ECO_SOURCE) --out $@

# The patched testbench on the patched RTL in the event-driven simulator, every run
ECO_SIM_DIR := $(ECO_DIR)/sim

eco-sim: $(ECO_DESIGN)
	@mkdir -p $(ECO_SIM_DIR)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(call eco_files,rtl) $(call eco_files,bench) > $(ECO_SIM_DIR)/bench.f
	@python3 scripts/eco_design.py show $(ECO_DESIGN) runs > $(ECO_SIM_DIR)/runs.txt
	$(BENCH_PASSED); run=0; failed=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(ECO_SIM_DIR)/simulator-$$run.log; \
	  $(call simulate,$(ECO_SIM_DIR)/bench.f,$(call eco_files,bench-top),$$plusargs +period_ns=$(PERIOD_NS),$$log); status=$$?; \
	  if [ $$status -eq 0 ] && bench_passed $$log; then echo "pass: $$plusargs"; \
	  else echo "FAIL: $$plusargs ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(ECO_SIM_DIR)/runs.txt; \
	echo "simulator: $$((run - failed)) passed, $$failed failed"; test $$failed -eq 0

# Release 1.1's RTL under the release 1.2 bench: only the patches that leave rtl/
# alone are applied, and the register run must fail there
ECO_BASE_DIR := $(ECO_DIR)/base
ECO_BASE_SOURCE := $(ECO_BASE_DIR)/src
ECO_BASE_DESIGN := $(ECO_BASE_DIR)/eou.json
ECO_BASE_SIM_DIR := $(ECO_BASE_DIR)/sim
eco_bench_patches = $(shell grep -L '^+++ b/rtl/' $(ECO_PATCHES))
eco_base_files = $(shell python3 scripts/eco_design.py show $(ECO_BASE_DESIGN) $(1) 2>/dev/null)

.PHONY: eco-bench-on-base

$(ECO_BASE_DESIGN): $(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(ECO_BASE_SOURCE)
	@mkdir -p $(ECO_BASE_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_BASE_SOURCE)/
	@set -e; for patch in $(eco_bench_patches); do \
	  echo "applying $$patch"; patch --quiet --no-backup-if-mismatch -d $(ECO_BASE_SOURCE) -p1 < $$patch; \
	done
	python3 scripts/eco_design.py write --source $(ECO_BASE_SOURCE) --out $@

# A run that stops without a BENCH FAIL line (a build error) does not count as failing
eco-bench-on-base: $(ECO_BASE_DESIGN)
	@mkdir -p $(ECO_BASE_SIM_DIR)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(call eco_base_files,rtl) $(call eco_base_files,bench) > $(ECO_BASE_SIM_DIR)/bench.f
	@$(BENCH_PASSED); plusargs="$$(python3 scripts/eco_design.py show $(ECO_BASE_DESIGN) runs | grep -e '+test=registers ')"; \
	log=$(ECO_BASE_SIM_DIR)/simulator-registers.log; \
	$(call simulate,$(ECO_BASE_SIM_DIR)/bench.f,$(call eco_base_files,bench-top),$$plusargs +period_ns=$(PERIOD_NS),$$log); status=$$?; \
	if [ $$status -eq 0 ] && bench_passed $$log; then echo "release 1.1 passes: $$plusargs ($$log)"; exit 1; fi; \
	if ! grep -q 'BENCH FAIL' $$log; then echo "no bench result: $$plusargs ($$log)"; tail -20 $$log; exit 1; fi; \
	echo "release 1.1 fails, as it must: $$plusargs ($$log)"; grep -m 10 'BENCH FAIL' $$log
