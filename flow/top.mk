# Layout of the tops, each on its partitions' views. Both tops run the stage scripts of
# flow/eou/ with the settings of their own folder (flow/TOP/settings.tcl).

# The partitions' build folder, relative to the project so that make finds the rules that build it
PARTITIONS_BUILD ?= $(BUILD)
PARTITIONS_DIR := $(abspath $(PARTITIONS_BUILD))
TOP_STAGES := 1_floorplan:floorplan.tcl 2_place:place.tcl 3_cts:cts.tcl 4_route:route.tcl 5_eco:eco.tcl 6_finish:finish.tcl

top_layout_dir = $(call layout_dir,$(1))
top_final_dir = $(BUILD)/$(1)/final
top_layout_env = LEVEL=$(1) FLOW_DIR=$(CURDIR)/$(FLOW) OUT_DIR=$(CURDIR)/$(call top_layout_dir,$(1)) \
  NETLIST=$(CURDIR)/$(call netlist,$(1)) SDC=$(CURDIR)/$(call flow_sdc,$(1)) \
  PARTITIONS_DIR=$(PARTITIONS_DIR) FINAL_DIR=$(CURDIR)/$(call top_final_dir,$(1)) THREADS=$(LAYOUT_THREADS) \
  LAYOUT_HOOKS=$(CURDIR)/tools/top_hooks.tcl PORT_BUDGETS=$(abspath $(call top_port_budgets,$(1)))

# Settings: the derivative's file starts from the 32-row top's
top_settings = $(FLOW)/eou/settings.tcl $(if $(filter-out eou,$(1)),$(FLOW)/$(1)/settings.tcl)

# Inputs of each stage, compared by content as for the partitions
top_views = $(foreach level,$(top_partitions_$(1)),$(PARTITIONS_BUILD)/$(level)/views/$(level).lef \
  $(PARTITIONS_BUILD)/$(level)/views/$(level)_slow.lib $(PARTITIONS_BUILD)/$(level)/views/$(level)_fast.lib)
top_common = $(call flow_sdc,$(1)) $(call build_func_sdc,$(1)) $(FLOW)/setup.tcl \
  $(FLOW)/eou/setup.tcl $(call top_settings,$(1)) $(call top_views,$(1)) $(FLOW)/eou/budgets.tcl $(call top_port_budgets,$(1))

# The partitions' port budgets, from their functional constraints, for the top's repairs
top_port_budgets = $(BUILD)/$(1)/port_budgets.tcl
top_inputs_1_floorplan = $(call netlist,$(1)) $(call top_common,$(1)) $(FLOW)/eou/floorplan.tcl $(FLOW)/eou/pdn.tcl \
  $(FLOW)/eou/pins.tcl $(FLOW)/scan_swap.tcl $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/clock_tree.tcl \
  $(FLOW)/eou/tap_report.tcl
top_inputs_2_place = $(call top_layout_dir,$(1))/1_floorplan.odb $(call top_common,$(1)) $(FLOW)/eou/place.tcl \
  $(FLOW)/eou/port_buffers.tcl $(FLOW)/spares.tcl $(FLOW)/scan_stitch.tcl
top_inputs_3_cts = $(call top_layout_dir,$(1))/2_place.odb $(call top_common,$(1)) $(FLOW)/eou/cts.tcl \
  $(FLOW)/eou/port_buffers.tcl $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/tap_report.tcl
top_inputs_4_route = $(call top_layout_dir,$(1))/3_cts.odb $(call top_common,$(1)) $(FLOW)/eou/route.tcl \
  $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/tap_report.tcl $(FLOW)/eou/detailed_route.tcl tools/top_hooks.tcl
top_inputs_5_eco = $(call top_layout_dir,$(1))/4_route.odb $(call top_common,$(1)) $(FLOW)/eou/eco.tcl \
  $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/detailed_route.tcl tools/top_hooks.tcl
top_inputs_6_finish = $(call top_layout_dir,$(1))/5_eco.odb $(call top_common,$(1)) $(FLOW)/eou/finish.tcl \
  $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/tap_report.tcl \
  $(foreach level,$(top_partitions_$(1)),$(PARTITIONS_BUILD)/$(level)/final/$(level).gds)

# $(call top_stage,TOP,STAGE,SCRIPT)
define top_stage
$(call top_layout_dir,$(1))/$(2).inputs: $(call top_inputs_$(2),$(1)) layout-force
	@mkdir -p $$(@D)
	@sha256sum $(call top_inputs_$(2),$(1)) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call top_layout_dir,$(1))/$(2).odb: $(call top_layout_dir,$(1))/$(2).inputs
	@echo "layout of $(1): $(2)"
	@$(call top_layout_env,$(1)) $(PNR_EXE) -exit $(FLOW)/eou/$(3) > $(call top_layout_dir,$(1))/$(2).log 2>&1 \
	  || { grep -E 'Error|ERROR' $(call top_layout_dir,$(1))/$(2).log | tail -20; exit 1; }
	@grep -E '^(worst slack|tns|Design area|scan:|floorplan:|clock:|slow |fast )' $(call top_layout_dir,$(1))/$(2).log || true
endef

# $(call top_rules,TOP)
define top_rules
$(call top_port_budgets,$(1)): scripts/port_budgets.py scripts/timing_tables.py \
  $(foreach level,$(top_partitions_$(1)),$(call build_func_sdc,$(level)))
	@mkdir -p $$(@D)
	python3 scripts/port_budgets.py --out $$@ \
	  --budgets $(foreach level,$(top_partitions_$(1)),$(level)=$(call build_func_sdc,$(level)))

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

floorplan-$(1): $(call top_layout_dir,$(1))/1_floorplan.odb
place-$(1): $(call top_layout_dir,$(1))/2_place.odb
cts-$(1): $(call top_layout_dir,$(1))/3_cts.odb
route-$(1): $(call top_layout_dir,$(1))/4_route.odb
eco-$(1): $(call top_layout_dir,$(1))/5_eco.odb
layout-$(1): $(call top_layout_dir,$(1))/6_finish.odb $(BUILD)/$(1)/views/$(1).lef

# The top's own views for chip integration, on the partitions' views of the same corner
$(BUILD)/$(1)/views/$(1).lef: $(call top_layout_dir,$(1))/6_finish.odb $(FLOW)/views.tcl $(call build_func_sdc,$(1)) \
  $(foreach level,$(top_partitions_$(1)),$(PARTITIONS_BUILD)/$(level)/views/$(level)_typical.lib)
	@mkdir -p $$(@D)
	@for corner in slow typical fast; do \
	  echo "views of $(1): $$$$corner"; \
	  $(call top_layout_env,$(1)) VIEWS_DIR=$(CURDIR)/$(BUILD)/$(1)/views FUNC_SDC=$(CURDIR)/$(call build_func_sdc,$(1)) \
	    VIEW_CORNER=$$$$corner $(PNR_EXE) -exit $(FLOW)/views.tcl > $(call top_layout_dir,$(1))/6_views_$$$$corner.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(call top_layout_dir,$(1))/6_views_$$$$corner.log | tail -20; exit 1; }; \
	done

# Sign-off's early checks on the placed top
layout-early-$(1): $(call top_layout_dir,$(1))/2_place.odb
	signoff run signoff/$(1).toml --early $(call top_layout_dir,$(1))/2_place.def -j $(LAYOUT_THREADS) \
	  --out $(BUILD)/signoff-early/$(1)

# Static drop of a stage's database (STAGE, by default the final one), fed at the bumps, with the
# partitions' power from the settings: an estimate ahead of sign-off
ir-estimate-$(1):
	$(call top_layout_env,$(1)) IR_STAGE=$$(or $$(STAGE),6_finish) $(PNR_EXE) -exit $(FLOW)/eou/ir_drop.tcl \
	  > $(call top_layout_dir,$(1))/ir_estimate.log 2>&1 || { tail -20 $(call top_layout_dir,$(1))/ir_estimate.log; exit 1; }
	@grep -E '^(Total power|Worstcase IR drop|Percentage drop)' $(call top_layout_dir,$(1))/ir_estimate.log

# Pictures of the floorplan, the placed and the final top
layout-pictures-$(1):
	for stage in 1_floorplan 2_place; do \
	  QT_QPA_PLATFORM=offscreen DEF=$(call top_layout_dir,$(1))/$$$$stage.def \
	    IMAGE=$(CURDIR)/$(call top_layout_dir,$(1))/$$$$stage.png PARTITIONS_DIR=$(PARTITIONS_DIR) \
	    PARTITIONS="$(top_partitions_$(1))" openroad -exit $(FLOW)/eou/picture.tcl \
	    > $(call top_layout_dir,$(1))/picture.log 2>&1 || exit 1; \
	done
	if [ -f $(call top_final_dir,$(1))/$(1).def ]; then QT_QPA_PLATFORM=offscreen DEF=$(call top_final_dir,$(1))/$(1).def \
	  IMAGE=$(CURDIR)/$(call top_layout_dir,$(1))/final.png WIRES=1 PARTITIONS_DIR=$(PARTITIONS_DIR) \
	  PARTITIONS="$(top_partitions_$(1))" openroad -exit $(FLOW)/eou/picture.tcl >> $(call top_layout_dir,$(1))/picture.log 2>&1; fi
endef
$(foreach top,$(TOPS),$(eval $(call top_rules,$(top))))

.PHONY: $(foreach top,$(TOPS),floorplan-$(top) place-$(top) cts-$(top) route-$(top) eco-$(top) layout-$(top) \
  layout-early-$(top) layout-pictures-$(top) ir-estimate-$(top))
