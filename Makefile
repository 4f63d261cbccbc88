# Embedding optimizer unit: lint, simulation, synthesis, checks and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
LEVELS := eou_lane eou_coalescer eou eou64_lane eou64
PARTITIONS := eou_lane eou_coalescer eou64_lane
# The two products: each top and the partitions that it holds
TOPS := eou eou64
top_partitions_eou := eou_lane eou_coalescer
top_partitions_eou64 := eou64_lane eou_coalescer
THREADS ?= 4

# Kit views: slow corner for synthesis and sign-off, RVT first
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT SLVT
kit_liberty = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBERTY := $(call kit_liberty,SS)
FAST_LIBERTY := $(call kit_liberty,FF)
MACRO_LIBERTY := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_32x46.lib $(LIB_DIR)/fakeregfile_64x64.lib
# The derivative's lane adds its 256x128 banks; the 32-row levels read the views above alone
macro_liberty = $(if $(filter eou64_lane eou64,$(1)),$(LIB_DIR)/fakeram_256x128.lib) $(MACRO_LIBERTY)

# Simulation models of the SRAM macros and of the kit's clock gate
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
CELL_MODELS := $(sort $(wildcard tb/cells/*.sv))

SIGNOFF_HOME ?= /opt/signoff

# Speed grades (doc/budgets.rst, Speed grades). One layout per level is built at the 900 MHz grade,
# from the 900 MHz constraints, and signed off at both: signoff/LEVEL_900.toml and signoff/LEVEL.toml.
# The 900 MHz constraints and design descriptions are written by scripts/grade.py from the 800 MHz ones.
GRADES := 800 900
BUILD_GRADE := 900
grade_name = $(1)$(if $(filter 800,$(2)),,_$(2))
# $(call func_sdc,LEVEL,GRADE), $(call build_func_sdc,LEVEL), $(call flow_sdc,LEVEL)
func_sdc = constraints/$(call grade_name,$(1),$(2))_func.sdc
build_func_sdc = $(call func_sdc,$(1),$(BUILD_GRADE))
flow_sdc = constraints/$(call grade_name,$(1),$(BUILD_GRADE))_flow.sdc
# Sign-off configurations: every level at each grade, those of the build's grade, and the others
CONFIGS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(call grade_name,$(level),$(grade))))
GRADE_CONFIGS := $(foreach level,$(LEVELS),$(call grade_name,$(level),$(BUILD_GRADE)))
OTHER_CONFIGS := $(filter-out $(GRADE_CONFIGS),$(CONFIGS))

include tools/tools.mk

# File lists live in designs/NAME.json
design_files = $(shell python3 scripts/design_files.py rtl $(1))
bench_files = $(shell python3 scripts/design_files.py bench $(1))
bench_top = $(shell python3 scripts/design_files.py bench-top $(1))

.PHONY: all lint check-files sim sim-verilator sim-simulator model synth equiv stats handoff signoff ci check-ci \
        check-constraints \
        $(foreach level,$(LEVELS),synth-$(level) equiv-$(level) stats-$(level)) \
        $(foreach config,$(CONFIGS),signoff-$(config) early-$(config) bench-$(config))

all: synth

# Lint

check-files:
	python3 scripts/design_files.py check
	python3 scripts/derive_top.py check

KIT_CELLS := $(BUILD)/cells/kit_cells.v

$(KIT_CELLS):
	$(call kit_cell_models,$@)

lint: check-files $(KIT_CELLS)
	@set -e; $(foreach level,$(LEVELS),echo "lint of $(level)"; \
	  verilator --lint-only -Wall --top-module $(level) $(CELL_MODELS) $(MACRO_MODELS) -v $(KIT_CELLS) $(call design_files,$(level)); \
	  $(call lint_rules,$(level),$(call design_files,$(level)),$(KIT_CELLS) $(CELL_MODELS) $(MACRO_MODELS));)

# Simulation of each product's top-level testbench, from designs/eou.json and designs/eou64.json.
# The 32-row unit's files stay in SIM_DIR, where the project checks read them; the 64-row unit's
# go to SIM_DIR/eou64.

SIM_DIR := $(BUILD)/sim
PERIOD_NS := 1.25
TIMESCALE := 1ns/1ps
SIM_TOPS := eou eou64
sim_dir = $(if $(filter eou,$(1)),$(SIM_DIR),$(SIM_DIR)/$(1))

# A run passes when it prints BENCH PASS and never BENCH FAIL; the simulators add their own closing lines
BENCH_PASSED := bench_passed() { grep -qx "BENCH PASS" $$1 && ! grep -q "BENCH FAIL" $$1; }

.PHONY: $(foreach top,$(SIM_TOPS),sim-verilator-$(top) sim-simulator-$(top))

sim: sim-verilator sim-simulator
sim-verilator: $(foreach top,$(SIM_TOPS),sim-verilator-$(top))
sim-simulator: $(foreach top,$(SIM_TOPS),sim-simulator-$(top))

define sim_rules
$(call sim_dir,$(1))/bench.f: designs/$(1).json
	mkdir -p $(call sim_dir,$(1))
	printf '%s\n' $$(MACRO_MODELS) $$(CELL_MODELS) $$(call design_files,$(1)) $$(call bench_files,$(1)) > $$@
	python3 scripts/design_files.py runs $(1) > $(call sim_dir,$(1))/runs.txt

sim-verilator-$(1): $(call sim_dir,$(1))/bench.f
	verilator --binary --timing -j $$(THREADS) -Wno-fatal --timescale $$(TIMESCALE) --top-module $$(call bench_top,$(1)) \
	  -f $(call sim_dir,$(1))/bench.f -Mdir $(call sim_dir,$(1))/verilator -o bench > $(call sim_dir,$(1))/verilator-build.log 2>&1 \
	  || { tail -30 $(call sim_dir,$(1))/verilator-build.log; exit 1; }
	$$(BENCH_PASSED); run=0; failed=0; while read -r plusargs; do \
	  run=$$$$((run + 1)); log=$(call sim_dir,$(1))/verilator-$$$$run.log; \
	  $(call sim_dir,$(1))/verilator/bench $$$$plusargs +period_ns=$$(PERIOD_NS) > $$$$log 2>&1; \
	  if bench_passed $$$$log; then echo "pass: $$$$plusargs"; \
	  else echo "FAIL: $$$$plusargs ($$$$log)"; failed=$$$$((failed + 1)); fi; \
	done < $(call sim_dir,$(1))/runs.txt; \
	echo "verilator, $(1): $$$$((run - failed)) passed, $$$$failed failed"; test $$$$failed -eq 0

sim-simulator-$(1): $(call sim_dir,$(1))/bench.f
	$$(BENCH_PASSED); run=0; failed=0; while read -r plusargs; do \
	  run=$$$$((run + 1)); log=$(call sim_dir,$(1))/simulator-$$$$run.log; \
	  $$(call simulate,$(call sim_dir,$(1))/bench.f,$$(call bench_top,$(1)),$$$$plusargs +period_ns=$$(PERIOD_NS),$$$$log); status=$$$$?; \
	  if [ $$$$status -eq 0 ] && bench_passed $$$$log; then echo "pass: $$$$plusargs"; \
	  else echo "FAIL: $$$$plusargs ($$$$log)"; failed=$$$$((failed + 1)); fi; \
	done < $(call sim_dir,$(1))/runs.txt; \
	echo "simulator, $(1): $$$$((run - failed)) passed, $$$$failed failed"; test $$$$failed -eq 0
endef
$(foreach top,$(SIM_TOPS),$(eval $(call sim_rules,$(top))))

# Protocol models, outside CI: rumur runs them by model/Makefile, with the rejected
# choices that must fail and the permitted variants that must pass

model:
	$(MAKE) -C model THREADS=$(THREADS) model mutants variants

# Synthesis: each partition alone, the top with the partitions as black boxes.
# SYNTH_PARAMETERS (such as MERGE_COLUMNS=2) with SYNTH_VARIANT builds a trial beside the main netlist.

SYNTH_PARAMETERS ?=
SYNTH_VARIANT ?=
synth_dir = $(BUILD)/$(1)/synth$(if $(SYNTH_VARIANT),-$(SYNTH_VARIANT))
netlist = $(BUILD)/$(1)/synth/$(1).v
synth_blackboxes_eou := eou_lane eou_coalescer
synth_blackboxes_eou64 := eou64_lane eou_coalescer

synth: $(foreach level,$(LEVELS),synth-$(level))

define synth_rules
synth-$(1): $(call synth_dir,$(1))/$(1).v

$(call synth_dir,$(1))/$(1).v: $(call design_files,$(1)) $(call build_func_sdc,$(1)) tools/synth.tcl designs/$(1).json
	$(call synthesize,$(1),$(call synth_dir,$(1)),$(call design_files,$(1)),$(call build_func_sdc,$(1)),$(synth_blackboxes_$(1)),$(SYNTH_PARAMETERS))
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Equivalence of each partition's netlist with its RTL

equiv: $(foreach level,$(PARTITIONS),equiv-$(level))

equiv-eou_lane: $(call netlist,eou_lane)
	$(call equivalence,eou_lane,$(BUILD)/eou_lane/equiv,$(call design_files,eou_lane),$<,$(BUILD)/eou_lane/synth/stages)

equiv-eou_coalescer: $(call netlist,eou_coalescer)
	$(call equivalence,eou_coalescer,$(BUILD)/eou_coalescer/equiv,$(call design_files,eou_coalescer),$<,$(BUILD)/eou_coalescer/synth/stages)

equiv-eou64_lane: $(call netlist,eou64_lane)
	$(call equivalence,eou64_lane,$(BUILD)/eou64_lane/equiv,$(call design_files,eou64_lane),$<,$(BUILD)/eou64_lane/synth/stages)

# Each top's routed netlist from its sign-off run, with its partitions as black boxes at their
# pins and the scan outputs taken off, against its RTL
top_equiv_netlist = $(BUILD)/signoff/$(call grade_name,$(1),$(BUILD_GRADE))/layout/final.v
$(foreach top,$(TOPS),equiv-$(top)): equiv-%:
	@test -f $(call top_equiv_netlist,$*) || { echo "equiv-$*: $(call top_equiv_netlist,$*) is missing: run the top's sign-off first"; exit 1; }
	$(call equivalence,$*,$(BUILD)/$*/equiv,$(call design_files,$*) $(foreach level,$(top_partitions_$*),--blackbox $(level)),$(call top_equiv_netlist,$*),$(BUILD)/$*/synth/stages,$*,scan_out)

# Sign-off: a whole run for one level, and every level from a clean build. Each run
# writes its figures to runs/signoff.csv unless SIGNOFF_FLAGS is set otherwise.

SIGNOFF_FLAGS ?= --record

$(foreach config,$(CONFIGS),signoff-$(config)): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# The partitions of both products first, each at both grades, then the two tops, whose runs read
# their partitions' reports of the same grade; then each top's equivalence with its RTL and every
# project check of both products at both grades. With make -j2 two runs go side by side.
signoff: synth layout $(foreach top,$(TOPS),layout-$(top))
	$(MAKE) signoff-partitions
	$(MAKE) signoff-top
	$(MAKE) $(foreach top,$(TOPS),equiv-$(top))
	$(MAKE) checks

.PHONY: signoff-partitions signoff-top
signoff-partitions: $(foreach level,$(PARTITIONS),$(foreach grade,$(GRADES),signoff-$(call grade_name,$(level),$(grade))))
signoff-top: $(foreach top,$(TOPS),$(foreach grade,$(GRADES),signoff-$(call grade_name,$(top),$(grade))))

# Layout of the partitions, then of the top on their views
include flow/flow.mk
include flow/top.mk

# The project's own checks of the targets that sign-off does not measure
include checks/checks.mk

# Switching activity of a partition of the 32-row unit on a bench run other than the workload, as
# the activity script that make power-estimate-LEVEL reads: the unit's bench with the partition as
# its routed netlist (from its sign-off run, or ACTIVITY_NETLIST_LEVEL), the rest as RTL, and the
# activity of one instance (lane 0 for the lane) over the whole run. The duplicates run by default.
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_RUN ?= +test=duplicates +seed=1
ACTIVITY_NAME ?= duplicates
ACTIVITY_LEVELS := eou_lane eou_coalescer
activity_scope_eou_lane := eou_tb.dut.u_lane0
activity_scope_eou_coalescer := eou_tb.dut.u_coalescer
activity_netlist = $(or $(ACTIVITY_NETLIST_$(1)),$(call check_netlist,$(1)))
activity_file = $(ACTIVITY_DIR)/$(1)/$(ACTIVITY_NAME)

.PHONY: $(foreach level,$(ACTIVITY_LEVELS),activity-$(level))
$(foreach level,$(ACTIVITY_LEVELS),activity-$(level)): activity-%: $(SCAN_MODELS)
	@test -f $(call activity_netlist,$*) || { echo "activity-$*: $(call activity_netlist,$*) is missing"; exit 1; }
	@mkdir -p $(ACTIVITY_DIR)/$*
	@printf '%s\n' $(MACRO_MODELS) $(SCAN_MODELS) $(filter-out rtl/$*.sv,$(call design_files,eou)) \
	  $(call activity_netlist,$*) $(call bench_files,eou) > $(ACTIVITY_DIR)/$*/files.f
	$(call simulate_activity,$(ACTIVITY_DIR)/$*/files.f,$(call bench_top,eou),$(ACTIVITY_RUN) +period_ns=$(PERIOD_NS),$(call activity_file,$*).log,$(call activity_file,$*).saif,$(activity_scope_$*))
	@$(BENCH_PASSED); bench_passed $(call activity_file,$*).log || { tail -5 $(call activity_file,$*).log; exit 1; }
	python3 scripts/saif_activity.py --saif $(call activity_file,$*).saif --scope $(activity_scope_$*) \
	  --netlist $(call activity_netlist,$*) --out $(call activity_file,$*).tcl

# The README's pictures: each routed top from its GDS, with every spare-cell cluster of the top and of
# each partition instance marked (KLayout's Python module)
PYTHON_EXE ?= python3
picture_file = doc/images/$(1)_spares.png

.PHONY: picture $(foreach top,$(TOPS),picture-$(top))
picture: $(foreach top,$(TOPS),picture-$(top))

$(foreach top,$(TOPS),picture-$(top)): picture-%:
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(BUILD)/$*/final/$*.gds --def $(BUILD)/$*/final/$*.def \
	  --partition $(foreach level,$(top_partitions_$*),$(level)=$(BUILD)/$(level)/final/$(level).def) \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(call picture_file,$*) --width 480 --mark 5 \
	  --show 20/0:404040 60/0:304070

# Hand-off views of both products from the last make signoff: for each level its GDS, abstract LEF,
# Liberty at the slow, typical and fast corners, the routed netlist, the parasitics that sign-off
# extracted for each timing corner, and the constraints of each grade and mode (the shift mode has one
# file for both grades). Both grades share one layout per level, so the views and parasitics are the
# same for both; the parasitics come from the run of the build's grade. The coalescer is one level of
# both products and is handed off once. A missing view stops the target. The verdicts file lists every
# configuration's sign-off verdict, and the products file the levels of each product. The commit file
# names the commit built from and every tracked file that differs from it, such as the sign-off table
# that the runs rewrite.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
SPEF_CORNERS := slow:SS fast:FF

handoff:
	@rm -rf $(HANDOFF)
	@set -e; for level in $(LEVELS); do \
	  out=$(HANDOFF)/$$level; mkdir -p $$out; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/views/$$level.lef $$out/; \
	  for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/$$level/views/$${level}_$$corner.lib $$out/; done; \
	  for corners in $(SPEF_CORNERS); do \
	    cp $(BUILD)/signoff/$${level}_$(BUILD_GRADE)/parasitics/$${corners#*:}.spef $$out/$${level}_$${corners%%:*}.spef; \
	  done; \
	  cp constraints/$${level}_func.sdc $$out/$${level}_800_func.sdc; \
	  cp constraints/$${level}_$(BUILD_GRADE)_func.sdc constraints/$${level}_shift.sdc $$out/; \
	done
	@set -e; for config in $(CONFIGS); do \
	  python3 -c "import json, sys; print(sys.argv[2], json.load(open(sys.argv[1]))['verdict'])" \
	    $(BUILD)/signoff/$$config/report.json $$config; \
	done > $(HANDOFF)/verdicts
	@$(foreach top,$(TOPS),echo "$(top): $(top) $(top_partitions_$(top))";) > $(HANDOFF)/products
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  git status --porcelain --untracked-files=no | sed 's/^.. /changed by the build: /'; } > $(HANDOFF)/commit
	@cat $(HANDOFF)/commit
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

# Continuous integration. For the 32-row unit: the constraints of the 900 MHz grade against their
# generator, design, bench, mutants and coverage of the 900 MHz configurations and design and bench of
# the 800 MHz ones (each with the lock), the step unit's clock gate check, early constraint checks of
# both grades on the synthesized netlists, each partition through placement with its floorplan and
# spare-cell check, and equivalence of the placed lane, the last netlist of that flow, with its RTL.
# For the derivative: design and bench of its lane and top at 800 MHz (with the lock), and its lane
# through placement with the floorplan check, early sign-off and equivalence of the placed netlist.
# Lint and synthesis cover every level of both. The steps of a wave run side by side, each into its
# own log, after every step of the wave before.

# The top's mutants take longest, since its RTL holds the partitions', so its run gets the most cores
BENCH_THREADS ?= 3
TOP_BENCH_THREADS ?= 6
EARLY_THREADS ?= 2
bench_threads = $(if $(filter eou $(call grade_name,eou,$(BUILD_GRADE)),$(1)),$(TOP_BENCH_THREADS),$(BENCH_THREADS))

check-constraints:
	python3 scripts/grade.py check

# Coverage joined at the RTL freeze (commit 967dc8c)
$(foreach config,$(GRADE_CONFIGS),bench-$(config)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(call bench_threads,$*) --out $(BUILD)/ci/$*/bench

$(foreach config,$(OTHER_CONFIGS),bench-$(config)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(BENCH_THREADS) --out $(BUILD)/ci/$*/bench

early_level = $(firstword $(filter $(patsubst %_900,%,$(1)),$(LEVELS)))
$(foreach config,$(CONFIGS),early-$(config)): early-%:
	$(MAKE) --no-print-directory synth-$(call early_level,$*)
	signoff run signoff/$*.toml --early $(call netlist,$(call early_level,$*)) -j $(EARLY_THREADS) --out $(BUILD)/ci/$*/early

CI_LEVELS := eou_lane eou_coalescer eou
CI_CONFIGS := $(foreach level,$(CI_LEVELS),$(foreach grade,$(GRADES),$(call grade_name,$(level),$(grade))))
CI_WAVES := check-files check-constraints lint synth check-step-gate \
  then $(foreach config,$(filter $(CI_CONFIGS),$(GRADE_CONFIGS) $(OTHER_CONFIGS)),bench-$(config)) \
    bench-eou64_lane bench-eou64 \
  then $(foreach config,$(CI_CONFIGS),early-$(config)) layout-ci-eou_lane layout-ci-eou_coalescer layout-ci-eou64_lane \
  then equiv-placed-eou_lane equiv-placed-eou64_lane

ci:
	@mkdir -p $(BUILD)/ci/logs; passed=0; failed=0; wave=; \
	run_wave() { \
	  for step in $$wave; do $(MAKE) --no-print-directory $$step > $(BUILD)/ci/logs/$$step.log 2>&1 & eval "pid_$${step//-/_}=$$!"; done; \
	  for step in $$wave; do \
	    eval "pid=\$$pid_$${step//-/_}"; \
	    if wait $$pid; then result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	    echo "== $$step: $$result"; tail -n 25 $(BUILD)/ci/logs/$$step.log; \
	  done; wave=; \
	}; \
	for word in $(CI_WAVES) then; do \
	  if [ "$$word" = then ]; then run_wave; else wave="$$wave $$word"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

check-ci: ci

# Cell counts, areas and the SLVT share of each synthesized netlist

$(foreach level,$(LEVELS),stats-$(level)): stats-%: synth-%
	python3 scripts/netlist_stats.py $(call netlist,$*) --liberty $(SLOW_LIBERTY) $(call macro_liberty,$*) \
	  --macros fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64

stats: $(foreach level,$(LEVELS),stats-$(level))
