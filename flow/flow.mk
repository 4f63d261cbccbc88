# Layout of the hardened partitions

LAYOUT_THREADS ?= 4
FLOW := flow
layout_dir = $(BUILD)/$(1)/layout
layout_env = LEVEL=$(1) FLOW_DIR=$(CURDIR)/$(FLOW) OUT_DIR=$(CURDIR)/$(call layout_dir,$(1)) \
  NETLIST=$(CURDIR)/$(call netlist,$(1)) SDC=$(CURDIR)/$(call flow_sdc,$(1)) \
  FINAL_DIR=$(CURDIR)/$(BUILD)/$(1)/final VIEWS_DIR=$(CURDIR)/$(BUILD)/$(1)/views \
  FUNC_SDC=$(CURDIR)/$(call build_func_sdc,$(1)) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  THREADS=$(LAYOUT_THREADS)

# Inputs of each stage. A stage runs again only when the content of one of them
# changes: its stamp holds their checksums and is rewritten only when they differ.
level_settings = $(FLOW)/$(1)/settings.tcl
level_constraints = $(call flow_sdc,$(1)) $(call build_func_sdc,$(1))
inputs_1_floorplan = $(call netlist,$(1)) $(level_constraints) $(level_settings) $(FLOW)/$(1)/macros.tcl \
  $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW)/pins.tcl $(FLOW)/scan_swap.tcl
inputs_2_place = $(call layout_dir,$(1))/1_floorplan.odb $(level_constraints) $(level_settings) \
  $(FLOW)/setup.tcl $(FLOW)/place.tcl $(FLOW)/spares.tcl $(FLOW)/scan_stitch.tcl
inputs_3_cts = $(call layout_dir,$(1))/2_place.odb $(level_constraints) $(level_settings) \
  $(FLOW)/setup.tcl $(FLOW)/cts.tcl tools/layout_hooks.tcl
inputs_4_route = $(call layout_dir,$(1))/3_cts.odb $(level_constraints) $(level_settings) \
  $(FLOW)/setup.tcl $(FLOW)/route.tcl tools/layout_hooks.tcl
inputs_5_eco = $(call layout_dir,$(1))/4_route.odb $(level_constraints) $(level_settings) \
  $(FLOW)/setup.tcl $(FLOW)/eco.tcl tools/layout_hooks.tcl
inputs_6_finish = $(call layout_dir,$(1))/5_eco.odb $(level_constraints) $(level_settings) \
  $(FLOW)/setup.tcl $(FLOW)/finish.tcl
LAYOUT_STAGES := 1_floorplan:floorplan.tcl 2_place:place.tcl 3_cts:cts.tcl 4_route:route.tcl 5_eco:eco.tcl 6_finish:finish.tcl

.PHONY: layout-force
layout-force:

# $(call layout_stage,LEVEL,STAGE,SCRIPT)
define layout_stage
$(call layout_dir,$(1))/$(2).inputs: $(call inputs_$(2),$(1)) layout-force
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_$(2),$(1)) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call layout_dir,$(1))/$(2).odb: $(call layout_dir,$(1))/$(2).inputs
	@echo "layout of $(1): $(2)"
	@$(call layout_env,$(1)) $(PNR_EXE) -exit $(FLOW)/$(3) > $(call layout_dir,$(1))/$(2).log 2>&1 \
	  || { grep -E 'Error|ERROR' $(call layout_dir,$(1))/$(2).log | tail -20; exit 1; }
	@grep -E '^(worst slack|tns|Design area|scan:)' $(call layout_dir,$(1))/$(2).log || true
endef
$(foreach level,$(PARTITIONS),$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(call layout_stage,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage)))))))

# Views for the top: abstract LEF and Liberty at each corner, each corner in its own session
define layout_views
$(BUILD)/$(1)/views/$(1).lef: $(call layout_dir,$(1))/6_finish.odb $(FLOW)/views.tcl $(call build_func_sdc,$(1))
	@mkdir -p $$(@D)
	@for corner in slow typical fast; do \
	  echo "views of $(1): $$$$corner"; \
	  $(call layout_env,$(1)) VIEW_CORNER=$$$$corner $(PNR_EXE) -exit $(FLOW)/views.tcl \
	    > $(call layout_dir,$(1))/6_views_$$$$corner.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(call layout_dir,$(1))/6_views_$$$$corner.log | tail -20; exit 1; }; \
	done

$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef
	@test -f $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call layout_views,$(level))))

# GDS: the final DEF merged with the cells' layouts by KLayout. The technology
# file names its LEFs relative to the DEF's folder, or the GDS loses its vias.
# The SRAMs have no layout.
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The 64-row lane's banks are 256x128.
layout_srams = $(if $(filter eou64_lane,$(1)),fakeram_256x128 fakeram_32x46,fakeram_256x64 fakeram_32x46 fakeregfile_64x64)
cell_lef = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(call layout_srams,$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)

define layout_gds
$(BUILD)/$(1)/final/$(1).gds: $(call layout_dir,$(1))/6_finish.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/final/klayout.lyt --lef-files $(call cell_lef,$(1)) --reference-dir $(BUILD)/$(1)/final
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final/$(1).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(call layout_dir,$(1))/5_gds.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(call layout_dir,$(1))/5_gds.log | tail; rm -f $$@; exit 1; }
endef
$(foreach level,$(PARTITIONS),$(eval $(call layout_gds,$(level))))

.PHONY: $(foreach level,$(PARTITIONS),floorplan-$(level) place-$(level) cts-$(level) route-$(level) eco-$(level) \
  layout-$(level) views-$(level) check-floorplan-$(level) check-final-$(level) layout-early-$(level) \
  layout-signoff-$(level) layout-pictures-$(level) equiv-placed-$(level)) layout layout-ci \
  layout-ci-eou_lane layout-ci-eou_coalescer layout-ci-eou64_lane

$(foreach level,$(PARTITIONS),floorplan-$(level)): floorplan-%: $(BUILD)/%/layout/1_floorplan.odb
$(foreach level,$(PARTITIONS),place-$(level)): place-%: $(BUILD)/%/layout/2_place.odb
$(foreach level,$(PARTITIONS),cts-$(level)): cts-%: $(BUILD)/%/layout/3_cts.odb
$(foreach level,$(PARTITIONS),route-$(level)): route-%: $(BUILD)/%/layout/4_route.odb
$(foreach level,$(PARTITIONS),eco-$(level)): eco-%: $(BUILD)/%/layout/5_eco.odb
$(foreach level,$(PARTITIONS),$(eval layout-$(level): $(BUILD)/$(level)/layout/6_finish.odb $(BUILD)/$(level)/final/$(level).gds))
$(foreach level,$(PARTITIONS),$(eval views-$(level): $(BUILD)/$(level)/views/$(level).lef))

layout: $(foreach level,$(PARTITIONS),layout-$(level) views-$(level))

# Floorplan and scan checks, on the placed design and on the final one
$(foreach level,$(PARTITIONS),check-floorplan-$(level)): check-floorplan-%: $(BUILD)/%/layout/2_place.odb
	LEVEL=$* STAGE=placed DEF=$(BUILD)/$*/layout/placed.def openroad -exit $(FLOW)/check_floorplan.tcl \
	  > $(BUILD)/$*/layout/check_placed.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|floorplan check)' $(BUILD)/$*/layout/check_placed.log; \
	  $(call spare_check,$*,$(BUILD)/$*/layout/placed.def) > $(BUILD)/$*/layout/check_spares_placed.log 2>&1; \
	  spares=$$?; cat $(BUILD)/$*/layout/check_spares_placed.log; test $$status -eq 0 -a $$spares -eq 0

$(foreach level,$(PARTITIONS),check-final-$(level)): check-final-%: $(BUILD)/%/layout/6_finish.odb
	LEVEL=$* STAGE=final DEF=$(BUILD)/$*/final/$*.def openroad -exit $(FLOW)/check_floorplan.tcl \
	  > $(BUILD)/$*/layout/check_final.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|floorplan check)' $(BUILD)/$*/layout/check_final.log; exit $$status

# Sign-off's early checks on the placed design, and the whole run on the final one
$(foreach level,$(PARTITIONS),layout-early-$(level)): layout-early-%: $(BUILD)/%/layout/2_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/layout/placed.def -j $(LAYOUT_THREADS) --out $(BUILD)/signoff-early/$*

$(foreach level,$(PARTITIONS),layout-signoff-$(level)): layout-signoff-%: views-%
	signoff run signoff/$*.toml -j $(LAYOUT_THREADS) --out $(BUILD)/signoff/$*

# Pictures of the placed and final layouts
$(foreach level,$(PARTITIONS),layout-pictures-$(level)): layout-pictures-%:
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$(BUILD)/$*/layout/placed.def IMAGE=$(BUILD)/$*/layout/placed.png \
	  openroad -exit $(FLOW)/picture.tcl > $(BUILD)/$*/layout/picture.log 2>&1
	if [ -f $(BUILD)/$*/final/$*.def ]; then QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$(BUILD)/$*/final/$*.def \
	  IMAGE=$(BUILD)/$*/layout/final.png WIRES=1 openroad -exit $(FLOW)/picture.tcl >> $(BUILD)/$*/layout/picture.log 2>&1; fi

# Continuous integration: each partition through placement, its floorplan check with its spare cells,
# and each lane's early sign-off. The tops need the partitions' finished layouts, so their spare cells
# are checked by make checks only.
layout-ci: layout-ci-eou_lane layout-ci-eou_coalescer layout-ci-eou64_lane

layout-ci-eou_lane:
	$(MAKE) --no-print-directory place-eou_lane
	$(MAKE) --no-print-directory check-floorplan-eou_lane
	$(MAKE) --no-print-directory layout-early-eou_lane

layout-ci-eou_coalescer:
	$(MAKE) --no-print-directory place-eou_coalescer
	$(MAKE) --no-print-directory check-floorplan-eou_coalescer

layout-ci-eou64_lane:
	$(MAKE) --no-print-directory place-eou64_lane
	$(MAKE) --no-print-directory check-floorplan-eou64_lane
	$(MAKE) --no-print-directory layout-early-eou64_lane

# Equivalence of the placed netlist, the last of the flow in CI, with the RTL. The
# chains are stitched by then, so scan_en is held low and scan_out is left out on
# both sides.
$(foreach level,$(PARTITIONS),equiv-placed-$(level)): equiv-placed-%: $(BUILD)/%/layout/2_place.odb
	$(call equivalence,$*,$(BUILD)/$*/equiv-placed,$(call design_files,$*),$(BUILD)/$*/layout/2_place.v,$(BUILD)/$*/synth/stages,$*_placed,scan_out)

# Quick power estimate of a stage's database at the typical corner, with the activity of
# an earlier sign-off run: make power-estimate-eou_lane STAGE=3_cts ACTIVITY=path/activity.tcl
$(foreach level,$(PARTITIONS),power-estimate-$(level)): power-estimate-%:
	$(call layout_env,$*) ESTIMATE_ODB=$(CURDIR)/$(BUILD)/$*/layout/$(STAGE).odb ACTIVITY=$(ACTIVITY) \
	  $(PNR_EXE) -exit $(FLOW)/power_estimate.tcl > $(BUILD)/$*/layout/$(STAGE)_power.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/layout/$(STAGE)_power.log; exit 1; }
	grep -E '^(activity|Sequential|Combinational|Clock|Macro|Pad|Total)' $(BUILD)/$*/layout/$(STAGE)_power.log
