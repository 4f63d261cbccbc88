# Layout of the top level, on the partitions' views

# The partitions' build folder, relative to the project so that make finds the rules that build it
PARTITIONS_BUILD ?= $(BUILD)
PARTITIONS_DIR := $(abspath $(PARTITIONS_BUILD))
top_partitions := eou_lane eou_coalescer
top_layout_dir := $(call layout_dir,eou)
top_final_dir := $(BUILD)/eou/final
top_layout_env = LEVEL=eou FLOW_DIR=$(CURDIR)/$(FLOW) OUT_DIR=$(CURDIR)/$(top_layout_dir) \
  NETLIST=$(CURDIR)/$(call netlist,eou) SDC=$(CURDIR)/$(call flow_sdc,eou) \
  PARTITIONS_DIR=$(PARTITIONS_DIR) FINAL_DIR=$(CURDIR)/$(top_final_dir) THREADS=$(LAYOUT_THREADS) \
  LAYOUT_HOOKS=$(CURDIR)/tools/top_hooks.tcl PORT_BUDGETS=$(abspath $(top_port_budgets))

# Inputs of each stage, compared by content as for the partitions
top_views = $(foreach level,$(top_partitions),$(PARTITIONS_BUILD)/$(level)/views/$(level).lef \
  $(PARTITIONS_BUILD)/$(level)/views/$(level)_slow.lib $(PARTITIONS_BUILD)/$(level)/views/$(level)_fast.lib)
top_common = $(call flow_sdc,eou) $(call build_func_sdc,eou) $(FLOW)/setup.tcl \
  $(FLOW)/eou/setup.tcl $(FLOW)/eou/settings.tcl $(top_views) $(FLOW)/eou/budgets.tcl $(top_port_budgets)

# The partitions' port budgets, from their functional constraints, for the top's repairs
top_port_budgets := $(BUILD)/eou/port_budgets.tcl
$(top_port_budgets): scripts/port_budgets.py scripts/timing_tables.py $(foreach level,$(top_partitions),$(call build_func_sdc,$(level)))
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py --out $@ \
	  --budgets $(foreach level,$(top_partitions),$(level)=$(call build_func_sdc,$(level)))
top_inputs_1_floorplan = $(call netlist,eou) $(top_common) $(FLOW)/eou/floorplan.tcl $(FLOW)/eou/pdn.tcl \
  $(FLOW)/eou/pins.tcl $(FLOW)/scan_swap.tcl $(FLOW)/eou/clock_cells.tcl $(FLOW)/eou/clock_tree.tcl \
  $(FLOW)/eou/tap_report.tcl
top_inputs_2_place = $(top_layout_dir)/1_floorplan.odb $(top_common) $(FLOW)/eou/place.tcl $(FLOW)/spares.tcl $(FLOW)/scan_stitch.tcl
top_inputs_3_cts = $(top_layout_dir)/2_place.odb $(top_common) $(FLOW)/eou/cts.tcl $(FLOW)/eou/clock_cells.tcl \
  $(FLOW)/eou/tap_report.tcl
top_inputs_4_route = $(top_layout_dir)/3_cts.odb $(top_common) $(FLOW)/eou/route.tcl $(FLOW)/eou/clock_cells.tcl \
  $(FLOW)/eou/tap_report.tcl $(FLOW)/eou/detailed_route.tcl tools/top_hooks.tcl
top_inputs_5_eco = $(top_layout_dir)/4_route.odb $(top_common) $(FLOW)/eou/eco.tcl $(FLOW)/eou/clock_cells.tcl \
  $(FLOW)/eou/detailed_route.tcl tools/top_hooks.tcl
top_inputs_6_finish = $(top_layout_dir)/5_eco.odb $(top_common) $(FLOW)/eou/finish.tcl $(FLOW)/eou/clock_cells.tcl \
  $(FLOW)/eou/tap_report.tcl \
  $(foreach level,$(top_partitions),$(PARTITIONS_BUILD)/$(level)/final/$(level).gds)

# $(call top_stage,STAGE,SCRIPT)
define top_stage
$(top_layout_dir)/$(1).inputs: $(top_inputs_$(1)) layout-force
	@mkdir -p $$(@D)
	@sha256sum $(top_inputs_$(1)) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(top_layout_dir)/$(1).odb: $(top_layout_dir)/$(1).inputs
	@echo "layout of eou: $(1)"
	@$(top_layout_env) $(PNR_EXE) -exit $(FLOW)/eou/$(2) > $(top_layout_dir)/$(1).log 2>&1 \
	  || { grep -E 'Error|ERROR' $(top_layout_dir)/$(1).log | tail -20; exit 1; }
	@grep -E '^(worst slack|tns|Design area|scan:|floorplan:|clock:|slow |fast )' $(top_layout_dir)/$(1).log || true
endef
$(foreach stage,1_floorplan:floorplan.tcl 2_place:place.tcl 3_cts:cts.tcl 4_route:route.tcl 5_eco:eco.tcl 6_finish:finish.tcl,\
  $(eval $(call top_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

.PHONY: floorplan-eou place-eou cts-eou route-eou eco-eou layout-eou layout-early-eou \
  layout-pictures-eou

floorplan-eou: $(top_layout_dir)/1_floorplan.odb
place-eou: $(top_layout_dir)/2_place.odb
cts-eou: $(top_layout_dir)/3_cts.odb
route-eou: $(top_layout_dir)/4_route.odb
eco-eou: $(top_layout_dir)/5_eco.odb
layout-eou: $(top_layout_dir)/6_finish.odb $(BUILD)/eou/views/eou.lef

# The top's own views for chip integration, on the partitions' views of the same corner
top_view_env = $(top_layout_env) VIEWS_DIR=$(CURDIR)/$(BUILD)/eou/views FUNC_SDC=$(CURDIR)/$(call build_func_sdc,eou)

$(BUILD)/eou/views/eou.lef: $(top_layout_dir)/6_finish.odb $(FLOW)/views.tcl $(call build_func_sdc,eou) \
  $(foreach level,$(top_partitions),$(PARTITIONS_BUILD)/$(level)/views/$(level)_typical.lib)
	@mkdir -p $(@D)
	@for corner in slow typical fast; do \
	  echo "views of eou: $$corner"; \
	  $(top_view_env) VIEW_CORNER=$$corner $(PNR_EXE) -exit $(FLOW)/views.tcl > $(top_layout_dir)/6_views_$$corner.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(top_layout_dir)/6_views_$$corner.log | tail -20; exit 1; }; \
	done

# Sign-off's early checks on the placed top
layout-early-eou: $(top_layout_dir)/2_place.odb
	signoff run signoff/eou.toml --early $(top_layout_dir)/2_place.def -j $(LAYOUT_THREADS) --out $(BUILD)/signoff-early/eou

# Pictures of the floorplan, the placed and the final top
layout-pictures-eou:
	for stage in 1_floorplan 2_place; do \
	  QT_QPA_PLATFORM=offscreen DEF=$(top_layout_dir)/$$stage.def IMAGE=$(CURDIR)/$(top_layout_dir)/$$stage.png \
	    PARTITIONS_DIR=$(PARTITIONS_DIR) openroad -exit $(FLOW)/eou/picture.tcl > $(top_layout_dir)/picture.log 2>&1 || exit 1; \
	done
	if [ -f $(top_final_dir)/eou.def ]; then QT_QPA_PLATFORM=offscreen DEF=$(top_final_dir)/eou.def \
	  IMAGE=$(CURDIR)/$(top_layout_dir)/final.png WIRES=1 PARTITIONS_DIR=$(PARTITIONS_DIR) \
	  openroad -exit $(FLOW)/eou/picture.tcl >> $(top_layout_dir)/picture.log 2>&1; fi
