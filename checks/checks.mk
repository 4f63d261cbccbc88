# The project's own checks of what sign-off does not measure, for both products. Included by the
# Makefile after BUILD, LEVELS, PARTITIONS, TOPS, the Liberty lists and the model lists are set. The
# 32-row unit's checks keep their names; those of the derivative's top name it.

include tools/fourstate.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_STA_TIMEOUT ?= 3600

# Targets of the specification
UTILIZATION_PCT_eou_lane := 54
UTILIZATION_PCT_eou_coalescer := 52
UTILIZATION_PCT_eou64_lane := 54
UTILIZATION_TOLERANCE_PCT := 1
SLVT_MAX_PCT := 32
HOLD_BUFFER_MAX_PCT := 10
CHANNEL_MAX_UM := 12
TAP_SPREAD_MAX_PS := 20
INSERTION_MAX_PS := 595
DIVIDED_INSERTION_MAX_PS := 714
SKEW_MAX_PS := 100

# Spare cells of each level (doc/floorplan.rst, Spare cells): clusters, the mix of one cluster, grid
# clusters, the farthest any logic cell may lie from a cluster, and the clusters beside the logic where
# changes land, as PREFIX:COUNT of the registers they serve
SPARE_MIX := INVx1=2,INVx4=1,BUFx2=1,BUFx4=1,NAND2x1=2,NOR2x1=2,NAND3x1=1,AOI21x1=1,OAI21x1=1,XOR2x1=1,AO22x1=2,SDFHx1=2,TIEHIx1=1,TIELOx1=2
SPARE_CLUSTERS_eou_lane := 21
SPARE_CLUSTERS_eou_coalescer := 16
SPARE_CLUSTERS_eou := 11
SPARE_CLUSTERS_eou64_lane := 25
SPARE_CLUSTERS_eou64 := 11
SPARE_GRID_eou_lane := 16
SPARE_GRID_eou_coalescer := 12
SPARE_GRID_eou := 4
SPARE_GRID_eou64_lane := 20
SPARE_GRID_eou64 := 4
SPARE_REACH_UM_eou_lane := 25
SPARE_REACH_UM_eou_coalescer := 25
SPARE_REACH_UM_eou := 60
SPARE_REACH_UM_eou64_lane := 25
SPARE_REACH_UM_eou64 := 60
SPARE_NEAR_eou_lane := u_tags:2 u_fill:1 u_evict:2
SPARE_NEAR_eou_coalescer := u_merge:2 u_staging:2
SPARE_NEAR_eou := u_regs.:2 u_clock_root:1 u_axi_read.u_request:1 u_axi_write.u_w_queue:1 g_link:2
SPARE_NEAR_eou64_lane := u_core.u_tags:2 u_core.u_fill:1 u_core.u_evict:2
SPARE_NEAR_eou64 := $(SPARE_NEAR_eou)
# Spares that a metal-only change of a level uses, as the list that its layout writes
SPARES_USED_eou ?=
# $(call spare_check,LEVEL,DEF)
spare_check = python3 checks/spares.py $(2) --lef $(call check_lef,$(1)) --clusters $(SPARE_CLUSTERS_$(1)) \
  --mix $(SPARE_MIX) --grid $(SPARE_GRID_$(1)) --reach $(SPARE_REACH_UM_$(1)) --near $(SPARE_NEAR_$(1)) \
  $(if $(SPARES_USED_$(1)),--used $(SPARES_USED_$(1)))

# Inputs: each level's final DEF from the layout flow, and its routed netlist and parasitics from its
# sign-off run. CHECK_DEF_LEVEL, CHECK_NETLIST_LEVEL and CHECK_SPEF_LEVEL_CORNER point elsewhere.
check_def = $(or $(CHECK_DEF_$(1)),$(BUILD)/$(1)/final/$(1).def)
# Both grades judge one layout per level, so the netlists and parasitics come from the runs of the build's grade.
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(BUILD)/signoff/$(call grade_name,$(1),$(BUILD_GRADE))/layout/final.v)
check_spef = $(or $(CHECK_SPEF_$(1)_$(2)),$(BUILD)/signoff/$(call grade_name,$(1),$(BUILD_GRADE))/parasitics/$(SPEF_CORNER_$(2)).spef)
SPEF_CORNER_slow := SS
SPEF_CORNER_fast := FF

SRAM_MASTERS := fakeram_256x64 fakeram_32x46 fakeregfile_64x64
# The derivative's lane adds its 256x128 banks
sram_masters = $(if $(filter eou64_lane eou64,$(1)),fakeram_256x128) $(SRAM_MASTERS)
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
partition_lef = $(foreach level,$(top_partitions_$(1)),$(BUILD)/$(level)/views/$(level).lef)
check_lef = $(KIT_LEF) $(if $(filter eou64_lane eou64,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef) \
  $(if $(filter $(TOPS),$(1)),$(call partition_lef,$(1)))

# $(call top_check,NAME,TOP): the 32-row top's check keeps its plain name
top_check = $(1)$(if $(filter-out eou,$(2)),-$(2))
top_checks = $(foreach top,$(TOPS),$(call top_check,$(1),$(top)))

CHECK_TARGETS := check-rtl-release $(call top_checks,check-fourstate) $(call top_checks,check-reset-edges) check-step-gate $(call top_checks,check-sram-gates) \
  $(foreach level,$(PARTITIONS),check-utilization-$(level)) \
  $(foreach level,$(LEVELS),check-spares-$(level)) \
  $(foreach level,$(LEVELS),check-slvt-$(level) check-hold-buffers-$(level)) \
  $(call top_checks,check-channels) \
  $(foreach level,$(LEVELS),check-scan-$(level)) \
  $(foreach top,$(TOPS),$(foreach grade,$(GRADES),$(call top_check,check-clock-tree,$(top))-$(grade) \
    $(call top_check,check-flat-timing,$(top))-$(grade) $(call top_check,check-budget-sides,$(top))-$(grade)))

.PHONY: checks $(CHECK_TARGETS)

checks:
	@passed=0; failed=0; for check in $(CHECK_TARGETS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "MISS: $$check"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# The coalescer's RTL against release 2.1's, which is read from the repository's history, so a
# clone without that commit fails. The coalescer is proved whole, with its SRAMs at its pins. The
# lane's eviction and the top's control-domain resets have changed since release 2.1, so their proofs
# (rtl-release-eou_lane, rtl-release-eou) are no longer part of the check. CHECK_RELEASE_RTL names
# another folder with the current sources, such as a copy with a planted fault.

RTL_RELEASE_COMMIT := 19a50fa3e4bba105f419f4549ac5ccdaf6c7bc18
RTL_RELEASE_DIR := $(CHECKS_DIR)/rtl_release
RTL_RELEASE_LEVELS := eou_coalescer
CHECK_RELEASE_RTL ?= rtl
release_sources = $$(python3 $(RTL_RELEASE_DIR)/release/scripts/design_files.py rtl $(1) | tr ' ' '\n' | sed 's|^|$(RTL_RELEASE_DIR)/release/|')
current_sources = $(patsubst rtl/%,$(CHECK_RELEASE_RTL)/%,$(call design_files,$(1)))

.PHONY: $(foreach level,$(RTL_RELEASE_LEVELS),rtl-release-$(level))

check-rtl-release:
	@rm -rf $(RTL_RELEASE_DIR); mkdir -p $(RTL_RELEASE_DIR)/release
	@git rev-parse -q --verify '$(RTL_RELEASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "CHECK FAIL: commit $(RTL_RELEASE_COMMIT) of release 2.1 is not in this clone"; exit 1; }
	set -o pipefail; git archive $(RTL_RELEASE_COMMIT) rtl designs scripts/design_files.py | tar -x -C $(RTL_RELEASE_DIR)/release
	@failed=0; for level in $(RTL_RELEASE_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rtl-release-$$level || failed=$$((failed + 1)); \
	done; test $$failed -eq 0 && echo "CHECK PASS"

$(foreach level,$(RTL_RELEASE_LEVELS),rtl-release-$(level)): rtl-release-%:
	$(call rtl_equivalence,$*,$(RTL_RELEASE_DIR)/$*,$(call release_sources,$*),$(call current_sources,$*),$(RTL_RELEASE_BLACKBOXES_$*),rtl_release_$*)

# Four-state reset simulation of each top, both release orders. The testbench instantiates the
# 32-row top, so the derivative's run takes a copy that instantiates its own.

fourstate_dir = $(CHECKS_DIR)/$(call top_check,fourstate,$(1))
fourstate_bench = $(if $(filter eou,$(1)),checks/fourstate_tb.sv,$(call fourstate_dir,$(1))/fourstate_tb.sv)

define fourstate_rules
$(call top_check,check-fourstate,$(1)):
	@mkdir -p $(call fourstate_dir,$(1))
	@rm -f $(call fourstate_dir,$(1))/*.log $(call fourstate_dir,$(1))/*.status
	$(if $(filter eou,$(1)),,@sed -E 's/^\s*eou dut /    $(1) dut /' checks/fourstate_tb.sv > $(call fourstate_bench,$(1)); \
	  test "$$$$(grep -cE '^\s*$(1) dut ' $(call fourstate_bench,$(1)))" = 1 \
	  || { echo "check-fourstate: no single instance of eou in checks/fourstate_tb.sv to replace"; exit 1; })
	@printf '%s\n' $$(MACRO_MODELS) $$(CELL_MODELS) $$(call design_files,$(1)) $(call fourstate_bench,$(1)) \
	  > $(call fourstate_dir,$(1))/files.f
	$$(call fourstate_rtl,$(call fourstate_dir,$(1))/files.f,fourstate_tb,+order=core_first,$(call fourstate_dir,$(1))/core_first.log)
	$$(call fourstate_rtl,$(call fourstate_dir,$(1))/files.f,fourstate_tb,+order=control_first,$(call fourstate_dir,$(1))/control_first.log)
	python3 checks/fourstate.py --top-rtl rtl/$(1).sv $(call fourstate_dir,$(1))/core_first.log $(call fourstate_dir,$(1))/control_first.log
endef
$(foreach top,$(TOPS),$(eval $(call fourstate_rules,$(top))))

# Register port readies and the enables of the register block's clock gates against either reset
# falling at offsets across a clk_ctrl period while register writes and reads run, for each top. The
# testbench instantiates the 32-row top, so the derivative's run takes a copy that instantiates its
# own. CHECK_RESET_RTL names another folder with the top's sources, such as a copy with a planted fault.

CHECK_RESET_RTL ?= rtl
reset_edges_dir = $(CHECKS_DIR)/$(call top_check,reset_edges,$(1))
reset_edges_bench = $(if $(filter eou,$(1)),checks/reset_edges_tb.sv,$(call reset_edges_dir,$(1))/reset_edges_tb.sv)

define reset_edges_rules
$(call top_check,check-reset-edges,$(1)):
	@mkdir -p $(call reset_edges_dir,$(1))
	@rm -f $(call reset_edges_dir,$(1))/*.log $(call reset_edges_dir,$(1))/*.status
	$(if $(filter eou,$(1)),,@sed -E 's/^\s*eou dut /    $(1) dut /' checks/reset_edges_tb.sv > $(call reset_edges_bench,$(1)); \
	  test "$$$$(grep -cE '^\s*$(1) dut ' $(call reset_edges_bench,$(1)))" = 1 \
	  || { echo "check-reset-edges: no single instance of eou in checks/reset_edges_tb.sv to replace"; exit 1; })
	@printf '%s\n' $$(MACRO_MODELS) $$(CELL_MODELS) $$(patsubst rtl/%,$$(CHECK_RESET_RTL)/%,$$(call design_files,$(1))) \
	  $(call reset_edges_bench,$(1)) > $(call reset_edges_dir,$(1))/files.f
	$$(call fourstate_rtl,$(call reset_edges_dir,$(1))/files.f,reset_edges_tb,,$(call reset_edges_dir,$(1))/reset_edges.log)
	@grep -h '^FIGURE' $(call reset_edges_dir,$(1))/reset_edges.log || true
	@test "$$$$(cat $(call reset_edges_dir,$(1))/reset_edges.log.status)" = 0 && grep -qx 'CHECK PASS' $(call reset_edges_dir,$(1))/reset_edges.log \
	  || { grep -m 5 'CHECK FAIL' $(call reset_edges_dir,$(1))/reset_edges.log; \
	       echo "$(call top_check,check-reset-edges,$(1)) failed, see $(call reset_edges_dir,$(1))/reset_edges.log"; exit 1; }
endef
$(foreach top,$(TOPS),$(eval $(call reset_edges_rules,$(top))))

# Clock gating of the lane's step unit: no edge of its working clock in a cycle without busy or start.
# A gate left open changes no output of the lane, so only this check sees it.
# CHECK_STEP_RTL names another folder with the unit's sources, such as a copy with a planted fault.

STEP_GATE_DIR := $(CHECKS_DIR)/step_gate
CHECK_STEP_RTL ?= rtl
STEP_GATE_SOURCES := $(addprefix $(CHECK_STEP_RTL)/,eou_clock_gate.sv eou_fp32_add.sv eou_fp32_sqrt.sv eou_fp32_div.sv eou_lane_step.sv)

check-step-gate:
	@mkdir -p $(STEP_GATE_DIR)
	@rm -f $(STEP_GATE_DIR)/*.log $(STEP_GATE_DIR)/*.status
	@printf '%s\n' $(CELL_MODELS) $(STEP_GATE_SOURCES) checks/step_gate_tb.sv > $(STEP_GATE_DIR)/files.f
	$(call fourstate_rtl,$(STEP_GATE_DIR)/files.f,step_gate_tb,,$(STEP_GATE_DIR)/step_gate.log)
	@grep -h '^FIGURE' $(STEP_GATE_DIR)/step_gate.log || true
	@test "$$(cat $(STEP_GATE_DIR)/step_gate.log.status)" = 0 && grep -qx 'CHECK PASS' $(STEP_GATE_DIR)/step_gate.log \
	  || { grep -m 5 'CHECK FAIL' $(STEP_GATE_DIR)/step_gate.log; echo "check-step-gate failed, see $(STEP_GATE_DIR)/step_gate.log"; exit 1; }

# SRAM clock gates: the bench runs with every SRAM clock gate held open, so that a use of read
# data after an idle cycle meets the models' unknown value, and with each gated SRAM clock
# checked at its rising edge against its enable, for each product with the wrappers that its RTL
# holds. CHECK_SRAM_RTL names another folder with the wrappers, and CHECK_SRAM_REPLACE other
# sources, such as copies with a planted fault.

CHECK_SRAM_RTL ?= rtl
CHECK_SRAM_REPLACE ?=
SRAM_WRAPPERS_eou := eou_sram_256x64.sv eou_sram_32x46.sv eou_regfile_64x64.sv
SRAM_WRAPPERS_eou64 := eou_sram_256x128.sv eou_sram_256x64.sv eou_sram_32x46.sv eou_regfile_64x64.sv
sram_gates_dir = $(CHECKS_DIR)/$(call top_check,sram_gates,$(1))

# The 32-row unit's bench list is the simulation's; the derivative's is written here
sram_bench_list = $(if $(filter eou,$(1)),$(SIM_DIR)/bench.f,$(call sram_gates_dir,$(1))/bench.f)
sram_runs = $(if $(filter eou,$(1)),$(SIM_DIR)/runs.txt,$(call sram_gates_dir,$(1))/runs.txt)

define sram_gates_rules
$(call top_check,check-sram-gates,$(1)): $(if $(filter eou,$(1)),$(SIM_DIR)/bench.f)
	@rm -rf $(call sram_gates_dir,$(1)); mkdir -p $(call sram_gates_dir,$(1))
	$(if $(filter eou,$(1)),,@printf '%s\n' $$(MACRO_MODELS) $$(CELL_MODELS) $$(call design_files,$(1)) $$(call bench_files,$(1)) \
	  > $(call sram_bench_list,$(1)); python3 scripts/design_files.py runs $(1) > $(call sram_runs,$(1)))
	python3 checks/sram_gates.py open --rtl $$(CHECK_SRAM_RTL) --bench-list $(call sram_bench_list,$(1)) \
	  --out $(call sram_gates_dir,$(1))/open --wrappers $(SRAM_WRAPPERS_$(1)) --replace $$(CHECK_SRAM_REPLACE)
	python3 checks/sram_gates.py edges --rtl $$(CHECK_SRAM_RTL) --bench-list $(call sram_bench_list,$(1)) \
	  --out $(call sram_gates_dir,$(1))/edges --wrappers $(SRAM_WRAPPERS_$(1)) --replace $$(CHECK_SRAM_REPLACE)
	@$$(BENCH_PASSED); failed=0; for mode in open edges; do run=0; passed=0; \
	  while read -r plusargs; do \
	    run=$$$$((run + 1)); log=$(call sram_gates_dir,$(1))/$$$$mode-$$$$run.log; \
	    $$(call simulate,$(call sram_gates_dir,$(1))/$$$$mode/files.f,$$(call bench_top,$(1)),$$$$plusargs +period_ns=$$(PERIOD_NS),$$$$log); status=$$$$?; \
	    if [ $$$$status -eq 0 ] && bench_passed $$$$log; then passed=$$$$((passed + 1)); \
	    else echo "CHECK FAIL $$$$mode: $$$$plusargs ($$$$log)"; grep -m 3 -E 'SRAM CLOCK EDGE|BENCH FAIL|rror' $$$$log; failed=$$$$((failed + 1)); fi; \
	  done < $(call sram_runs,$(1)); \
	  echo "FIGURE sram_gates_$$$${mode}_runs_passed $$$$passed of $$$$run"; \
	  if [ $$$$run -eq 0 ]; then echo "CHECK FAIL $$$$mode: no run listed in $(call sram_runs,$(1))"; failed=$$$$((failed + 1)); fi; \
	done; test $$$$failed -eq 0 && echo "CHECK PASS"
endef
$(foreach top,$(TOPS),$(eval $(call sram_gates_rules,$(top))))

# Layout figures from each level's DEF

$(foreach level,$(PARTITIONS),check-utilization-$(level)): check-utilization-%:
	python3 checks/layout_metrics.py utilization $(call check_def,$*) --lef $(call check_lef,$*) \
	  --target $(UTILIZATION_PCT_$*) --tolerance $(UTILIZATION_TOLERANCE_PCT)

$(foreach level,$(LEVELS),check-spares-$(level)): check-spares-%:
	$(call spare_check,$*,$(call check_def,$*))

$(foreach level,$(LEVELS),check-slvt-$(level)): check-slvt-%:
	python3 checks/layout_metrics.py slvt $(call check_def,$*) --lef $(call check_lef,$*) --max $(SLVT_MAX_PCT)

$(foreach level,$(LEVELS),check-hold-buffers-$(level)): check-hold-buffers-%:
	python3 checks/layout_metrics.py hold $(call check_def,$*) --lef $(call check_lef,$*) --max $(HOLD_BUFFER_MAX_PCT)

define channel_rules
$(call top_check,check-channels,$(1)):
	python3 checks/layout_metrics.py channels $(call check_def,$(1)) --lef $(call check_lef,$(1)) \
	  --partitions $(top_partitions_$(1)) --max $(CHANNEL_MAX_UM)
endef
$(foreach top,$(TOPS),$(eval $(call channel_rules,$(top))))

# Scan shift through every chain of each level's routed netlist, at the top across its partitions.
# The kit ships RVT models only, so the LVT and SLVT models are renamed copies. Flop outputs get 1 ns,
# because the zero-delay clock tree of a netlist would otherwise race the data.

SCAN_MODEL_DIR := $(CHECKS_DIR)/cells
SCAN_MODEL_SOURCE := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODEL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101
SCAN_MODELS := $(foreach vt,R L SL,$(foreach group,$(SCAN_MODEL_GROUPS) physical,$(SCAN_MODEL_DIR)/$(vt)_$(group).v))
scan_netlists = $(call check_netlist,$(1)) $(foreach level,$(top_partitions_$(1)),$(call check_netlist,$(level)))

$(SCAN_MODELS) &: $(wildcard $(SCAN_MODEL_SOURCE)/*.v)
	@mkdir -p $(SCAN_MODEL_DIR)
	@for vt in R L SL; do \
	  for group in $(SCAN_MODEL_GROUPS); do \
	    sed -E -e "s/(_ASAP7_75t)_R\b/\1_$$vt/g" -e 's/^(\s*)buf \((Q|QN), /\1buf #1 (\2, /' \
	      $(SCAN_MODEL_SOURCE)/asap7sc7p5t_$$group.v > $(SCAN_MODEL_DIR)/$${vt}_$$group.v; \
	  done; \
	  sed -E "s/(_ASAP7_75t)_R\b/\1_$$vt/g" $(SCAN_MODEL_SOURCE)/empty.v > $(SCAN_MODEL_DIR)/$${vt}_physical.v; \
	done

$(foreach level,$(LEVELS),check-scan-$(level)): check-scan-%: $(SCAN_MODELS)
	@rm -rf $(CHECKS_DIR)/scan/$*
	python3 checks/scan_shift.py prepare --top $* --netlist $(call scan_netlists,$*) \
	  --models $(SCAN_MODELS) $(MACRO_MODELS) --out $(CHECKS_DIR)/scan/$* \
	  $(if $(SPARES_USED_$*),--spares-used $(SPARES_USED_$*))
	$(call fourstate_netlist,$(CHECKS_DIR)/scan/$*/files.f,scan_tb,,$(CHECKS_DIR)/scan/$*/shift.log)
	python3 checks/scan_shift.py judge --out $(CHECKS_DIR)/scan/$*

# Clock tree and flat timing of each top with every partition (four lanes and the coalescer, so five
# clock taps), from the routed netlists and the extracted parasitics, one session for each corner and mode

FLAT_MODES := func shift
CLOCK_TAPS := 5
FLAT_CORNERS := slow fast
# $(call flat_liberty,CORNER,TOP)
flat_liberty = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(FAST_LIBERTY)) $(call macro_liberty,$(2))

# $(call flat_session,SCRIPT,MODE,CORNER,REPORT,GRADE,TOP)
flat_sdc = $(if $(filter func,$(1)),$(call func_sdc,$(3),$(2)),constraints/$(3)_$(1).sdc)
define flat_session
	(FLAT_TOP=$(6) FLAT_NETLISTS="$(foreach level,$(top_partitions_$(6)) $(6),$(call check_netlist,$(level)))" \
	  FLAT_SPEF="-=$(call check_spef,$(6),$(3)) $(foreach level,$(top_partitions_$(6)),$(level)=$(call check_spef,$(level),$(3)))" \
	  FLAT_LIBERTY="$(call flat_liberty,$(3),$(6))" FLAT_SDC=$(call flat_sdc,$(2),$(5),$(6)) FLAT_SRAMS="$(call sram_masters,$(6))" \
	  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT=$(4) \
	  timeout $(CHECK_STA_TIMEOUT) sta -exit checks/$(1) > $(basename $(4)).log 2>&1 \
	  || echo "$(1) $(2) $(3) stopped, see $(basename $(4)).log") &
endef

# Path groups of the flat report, by where a path starts and ends: the top's ports, the top's own cells, or
# a partition instance
FLAT_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3 u_coalescer
FLAT_GROUPS := port_to_port top port_to_partition partition_to_port top_to_partition partition_to_top \
  partition_to_partition $(foreach instance,$(FLAT_INSTANCES),inside_$(instance))

# Each grade reads its own functional constraints; the shift mode is the same in both. Reports go
# to CHECKS_DIR/GRADE for the 32-row top and to CHECKS_DIR/TOP/GRADE for the derivative's.
# $(call flat_dir,TOP,GRADE)
flat_dir = $(CHECKS_DIR)/$(if $(filter-out eou,$(1)),$(1)/)$(2)
flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_dir,$(2),$(1))/flat/$(mode)_$(corner).rpt))
partition_budgets = $(foreach level,$(top_partitions_$(2)),$(level)=$(call func_sdc,$(level),$(1)))

# $(call flat_rules,TOP,GRADE)
define flat_rules
$(call top_check,check-clock-tree,$(1))-$(2):
	@mkdir -p $(call flat_dir,$(1),$(2))/clock
	@rm -f $(call flat_dir,$(1),$(2))/clock/*.rpt
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_session,clock_tree.tcl,func,$(corner),$(call flat_dir,$(1),$(2))/clock/$(corner).rpt,$(2),$(1))) wait
	python3 checks/timing_reports.py clock $(foreach corner,$(FLAT_CORNERS),$(call flat_dir,$(1),$(2))/clock/$(corner).rpt) \
	  --clocks clk clk_ctrl --divided clk_ctrl --insertion $(INSERTION_MAX_PS) \
	  --divided-insertion $(DIVIDED_INSERTION_MAX_PS) --skew $(SKEW_MAX_PS) \
	  --taps $(CLOCK_TAPS) --tap-spread $(TAP_SPREAD_MAX_PS)

$(call top_check,check-flat-timing,$(1))-$(2):
	@mkdir -p $(call flat_dir,$(1),$(2))/flat
	@rm -f $(call flat_dir,$(1),$(2))/flat/*.rpt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flat_timing.tcl,$(mode),$(corner),$(call flat_dir,$(1),$(2))/flat/$(mode)_$(corner).rpt,$(2),$(1)))) wait
	python3 checks/timing_reports.py flat $(call flat_reports,$(2),$(1)) \
	  --expect $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner))) \
	  --groups $(FLAT_GROUPS)

# The split of the flat setup slack at every partition port: neither side negative, scan ports aside,
# from the reports that the flat timing check of the grade left and the grade's partition budgets
$(call top_check,check-budget-sides,$(1))-$(2):
	python3 scripts/timing_tables.py --check-sides --flat $(call flat_reports,$(2),$(1)) \
	  --groups $(FLAT_GROUPS) --budgets $(call partition_budgets,$(2),$(1))
endef
$(foreach top,$(TOPS),$(foreach grade,$(GRADES),$(eval $(call flat_rules,$(top),$(grade)))))

# Tables of the budget and clock tree documents, from the build's grade, and run excerpts of each grade,
# from the reports that check-flat-timing-GRADE and check-clock-tree-GRADE left; the power tables from
# the sign-off runs of both grades. REPORTS_COMMIT names the
# sources those reports were made from.
REPORTS_CHECKOUT ?= .
REPORTS_COMMIT ?= $(shell git -C $(REPORTS_CHECKOUT) rev-parse --short HEAD)
REPORTS_RUNS_DIR ?= runs

.PHONY: reports
reports:
	@set -e; for grade in $(GRADES); do \
	  python3 scripts/timing_tables.py --grade $$grade \
	    --flat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/$$grade/flat/$(mode)_$(corner).rpt)) \
	    --clock $(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/$$grade/clock/$(corner).rpt) \
	    --groups $(FLAT_GROUPS) \
	    --budgets $$(for level in $(top_partitions_eou); do \
	      if [ $$grade = 800 ]; then echo $$level=constraints/$${level}_func.sdc; else echo $$level=constraints/$${level}_$${grade}_func.sdc; fi; done) \
	    --commit $(REPORTS_COMMIT) --runs $(REPORTS_RUNS_DIR) \
	    $$(if [ $$grade = $(BUILD_GRADE) ]; then echo --budget-doc doc/budgets.rst --clock-doc doc/clock_tree.rst; fi); \
	done
	python3 scripts/power_tables.py --signoff $(BUILD)/signoff --build $(BUILD) --out doc/power_use.rst \
	  --run "the build of commit $(REPORTS_COMMIT)" --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) > $(CHECKS_DIR)/power_tables.json
