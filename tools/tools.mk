# Commands of the team's tools: gatesyn, laypnr, poppy and eqcheck

# Synthesis with gatesyn
SYNTH_THREADS ?= 4

# Scan flops are swapped in by the layout flow, and DFFHQx4 has no scan twin.
# Clock gates come only from the RTL's wrapper. The weak xp and x1p drives are
# barred as in the kit's platform, latches and falling-edge flops have no use.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# $(call synthesize,TOP,FOLDER,SOURCES,SDC,BLACKBOXES,PARAMETERS)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis of $(1) into $(2)"
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_PARAMETERS='$(6)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY) $(call macro_liberty,$(1))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040|Warning' $(2)/synth.log | head -20 || true
endef

# Simulation models of the kit's cells, from their Liberty (clock gates excepted)
# $(call kit_cell_models,FILE)
define kit_cell_models
	@mkdir -p $(dir $(1))
	gatesyn models --lib $(SLOW_LIBERTY) -o $(1) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# Lint with gatesyn's rules for hand-written RTL
# $(call lint_rules,TOP,SOURCES,CELL_MODELS)
define lint_rules
	gatesyn lint --rules chip --top $(1) $(foreach model,$(3),--ours $(model)) $(2)
endef

# Equivalence of a synthesized or placed netlist with its RTL, by eqcheck
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one folder below.
# JOB names tools/eqcheck/JOB.yaml and is TOP by default. OUTPUTS are taken off
# the reference and off a copy of the netlist, as the scan outputs must be once
# the chains are stitched.
# $(call equivalence,TOP,FOLDER,SOURCES,NETLIST,STAGES[,JOB,OUTPUTS])
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in/lib
	for liberty in $(SLOW_LIBERTY) $(call macro_liberty,$(1)); do \
	  name=$$(basename $$liberty .gz); \
	  case $$liberty in *.gz) gzip -dc $$liberty > $(2)/in/lib/$$name ;; *) cp $$liberty $(2)/in/lib/$$name ;; esac; \
	done
	gatesyn ref --top $(1) $(foreach liberty,$(SLOW_LIBERTY) $(call macro_liberty,$(1)),--lib $(liberty)) \
	  $(foreach port,$(7),--remove-port $(port)) \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(if $(7),python3 scripts/drop_outputs.py $(4) $(2)/in/net.v --top $(1) $(foreach port,$(7),--port $(port)),cp $(4) $(2)/in/net.v)
	cp -r $(5) $(2)/in/stages
	cd $$(realpath $(2)) && eqcheck --config $(CURDIR)/tools/eqcheck/$(or $(6),$(1)).yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status
endef

# Four-state simulation with poppy
# $(call simulate,FILELIST,TOP,PLUSARGS,LOG)
define simulate
	poppy sim -f $(1) --top $(2) --timescale $(TIMESCALE) --threads $(THREADS) --seed 1 $(3) > $(4) 2>&1
endef

# Place and route with laypnr, which takes OpenROAD's command line and Tcl
PNR_EXE ?= laypnr
