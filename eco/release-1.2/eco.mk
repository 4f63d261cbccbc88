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

# Synthesis of the patched RTL, which equivalence compares the changed layout against
ECO_NETLIST := $(ECO_DIR)/synth/eou.v

$(ECO_NETLIST): $(ECO_DESIGN) constraints/eou_func.sdc tools/synth.tcl
	$(call synthesize,eou,$(ECO_DIR)/synth,$(call eco_files,rtl),constraints/eou_func.sdc,$(PARTITIONS),)

# The base is release 1.1's top as make rebuilt it, known by its GDS and DEF. The GDS is compared
# with its write dates cleared, since the writer stamps the time into it.
ECO_BASE_RECORD := eco/release-1.1-top.txt
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_BASE_GDS ?= $(top_final_dir)/eou.gds
ECO_BASE_DEF ?= $(top_final_dir)/eou.def

$(ECO_LAYOUT_DIR)/base.ok: $(top_layout_dir)/5_finish.odb $(ECO_BASE_RECORD) scripts/gds_digest.py
	@mkdir -p $(@D)
	@rm -f $@
	@gds=$$(python3 scripts/gds_digest.py $(ECO_BASE_GDS) | cut -d ' ' -f 1) || exit 1; \
	def=$$(sha256sum $(ECO_BASE_DEF) | cut -d ' ' -f 1) || exit 1; \
	expected_gds=$$(awk '$$1 == "gds" {print $$2}' $(ECO_BASE_RECORD)); \
	expected_def=$$(awk '$$1 == "def" {print $$2}' $(ECO_BASE_RECORD)); \
	if [ -z "$$expected_gds" ] || [ -z "$$expected_def" ]; then echo "eco: $(ECO_BASE_RECORD) lacks a digest"; exit 1; fi; \
	if [ "$$gds" != "$$expected_gds" ]; then echo "eco: $(ECO_BASE_GDS) is not release 1.1's top (GDS digest $$gds)"; exit 1; fi; \
	if [ "$$def" != "$$expected_def" ]; then echo "eco: $(ECO_BASE_DEF) is not release 1.1's top (DEF $$def)"; exit 1; fi; \
	echo "eco: base is release 1.1's top, GDS digest $$gds, DEF $$def" | tee $@

# The change, a stage of its own on the routed top
eco_inputs = $(ECO_LAYOUT_DIR)/base.ok $(top_layout_dir)/5_finish.odb $(top_common) $(FLOW)/eou/eco.tcl \
  $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/tap_report.tcl tools/eco_hooks.tcl \
  $(foreach level,$(PARTITIONS),$(PARTITIONS_BUILD)/$(level)/final/$(level).gds)
eco_layout_env = LEVEL=eou FLOW_DIR=$(CURDIR)/$(FLOW) OUT_DIR=$(CURDIR)/$(ECO_LAYOUT_DIR) \
  SDC=$(CURDIR)/constraints/eou_flow.sdc PARTITIONS_DIR=$(PARTITIONS_DIR) FINAL_DIR=$(CURDIR)/$(ECO_FINAL_DIR) \
  THREADS=$(LAYOUT_THREADS) ECO_BASE_DB=$(CURDIR)/$(top_layout_dir)/5_finish.odb \
  LAYOUT_HOOKS=$(CURDIR)/tools/eco_hooks.tcl

$(ECO_LAYOUT_DIR)/6_eco.inputs: $(eco_inputs) layout-force
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The views script reads the level's final database under the finishing stage's name
$(ECO_LAYOUT_DIR)/6_eco.odb: $(ECO_LAYOUT_DIR)/6_eco.inputs
	@echo "layout of eou: eco"
	@$(eco_layout_env) $(PNR_EXE) -exit $(FLOW)/eou/eco.tcl > $(ECO_LAYOUT_DIR)/6_eco.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(ECO_LAYOUT_DIR)/6_eco.log | tail -20; exit 1; }
	@grep -E '^(eco:|worst slack|tns)' $(ECO_LAYOUT_DIR)/6_eco.log | cut -c 1-160 || true
	@ln -sfn 6_eco.odb $(ECO_LAYOUT_DIR)/5_finish.odb

eco_view_env = $(eco_layout_env) VIEWS_DIR=$(CURDIR)/$(ECO_DIR)/views FUNC_SDC=$(CURDIR)/constraints/eou_func.sdc

$(ECO_DIR)/views/eou.lef: $(ECO_LAYOUT_DIR)/6_eco.odb $(FLOW)/views.tcl constraints/eou_func.sdc \
  $(foreach level,$(PARTITIONS),$(PARTITIONS_BUILD)/$(level)/views/$(level)_typical.lib)
	@mkdir -p $(@D)
	@for corner in slow typical fast; do \
	  echo "views of eou after the change: $$corner"; \
	  $(eco_view_env) VIEW_CORNER=$$corner $(PNR_EXE) -exit $(FLOW)/views.tcl > $(ECO_LAYOUT_DIR)/7_views_$$corner.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(ECO_LAYOUT_DIR)/7_views_$$corner.log | tail -20; exit 1; }; \
	done

.PHONY: eco eco-layout signoff-eou_eco checks-eco picture-eco
eco-layout: $(ECO_LAYOUT_DIR)/6_eco.odb
eco: $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/6_eco.odb $(ECO_DIR)/views/eou.lef

signoff-eou_eco:
	signoff run signoff/eou_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eou_eco

# The project's own checks on the changed top, from its DEF, its sign-off netlist and parasitics
# and the patched RTL, into a folder of their own
ECO_CHECKS := check-fourstate check-spares-eou check-slvt-eou check-hold-buffers-eou check-channels \
  check-scan-eou check-clock-tree check-flat-timing check-budget-sides
ECO_CHECK_SETTINGS := CHECKS_DIR=$(BUILD)/checks-eco CHECK_DEF_eou=$(ECO_FINAL_DIR)/eou.def \
  CHECK_NETLIST_eou=$(BUILD)/signoff/eou_eco/layout/final.v \
  CHECK_SPEF_eou_slow=$(BUILD)/signoff/eou_eco/parasitics/SS.spef \
  CHECK_SPEF_eou_fast=$(BUILD)/signoff/eou_eco/parasitics/FF.spef \
  SPARES_USED_eou=$(ECO_FINAL_DIR)/eou_spares_used.txt FOURSTATE_DESIGN=$(ECO_DESIGN)

checks-eco: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS)" $(ECO_CHECK_SETTINGS)

# Equivalence of the changed top with the patched RTL, the partitions as black boxes at their pins.
# The netlist is the one that sign-off wrote from the changed DEF, which holds no fill, tap or decap.
ECO_EQUIV_NETLIST := $(BUILD)/signoff/eou_eco/layout/final.v

.PHONY: equiv-eco
equiv-eco: $(ECO_DESIGN)
	@test -f $(ECO_EQUIV_NETLIST) || { echo "equiv-eco: $(ECO_EQUIV_NETLIST) is missing: run make signoff-eou_eco first"; exit 1; }
	$(call equivalence,eou,$(ECO_DIR)/equiv,$(call eco_files,rtl) $(foreach level,$(PARTITIONS),--blackbox $(level)),$(ECO_EQUIV_NETLIST),$(ECO_DIR)/synth/stages,eou_eco,scan_out)

# The README's picture of the change: the part of the top around the spares that it uses, in cyan,
# with the clusters framed
ECO_PICTURE := doc/images/eou_eco_spares.png

picture-eco:
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(ECO_FINAL_DIR)/eou.gds --def $(ECO_FINAL_DIR)/eou.def \
	  --used $(ECO_FINAL_DIR)/eou_spares_used.txt --around-used 10 \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO_PICTURE) --width 480 --mark 5 \
	  --show 30/0:303030 40/0:282838 50/0:302828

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
