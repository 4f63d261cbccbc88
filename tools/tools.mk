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

# The same with a routed netlist among the sources (no timing checks or path delays), writing the
# switching activity of one instance as SAIF. Registers start at 0: from unknown, the lane's
# netlist keeps unknowns in registers without reset that stall the run in four states.
# $(call simulate_activity,FILELIST,TOP,PLUSARGS,LOG,SAIF,SCOPE)
define simulate_activity
	poppy sim -f $(1) --top $(2) --timescale $(TIMESCALE) --threads $(THREADS) --seed 1 -nospecify --x-initial 0 \
	  --activity $(5) --activity-scope $(6) $(3) > $(4) 2>&1
endef

# Place and route with laypnr, which takes OpenROAD's command line and Tcl
PNR_EXE ?= laypnr

# Equivalence of two RTL designs of one top, by eqcheck
# eqcheck reads word-level cells on the golden side only, and against such a golden it pairs
# registers by behaviour, so a planted difference ended undecided. Both references are therefore
# lowered to Yosys's one-bit gates (techmap alone, every register named after its RTL signal,
# unknown values set to 0), and three proofs run, each register by register: each side's gates
# against its own reference, which checks the lowering and that no unknown value is seen, then
# the candidate's gates against the golden's, where registers pair by name.
# JOB names tools/eqcheck/JOB.yaml for the last proof and JOB_lowering.yaml for the other two.
# $(call rtl_equivalence,TOP,FOLDER,GOLDEN_SOURCES,CANDIDATE_SOURCES,BLACKBOXES,JOB)
RTL_EQUIVALENCE_THREADS ?= 2
RTL_EQUIVALENCE_PROOFS := golden_lowering candidate_lowering candidate_against_golden

# $(call rtl_reference,TOP,OUTPUT,BLACKBOXES) followed by the sources
rtl_reference = gatesyn ref --top $(1) $(foreach liberty,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(liberty)) \
  $(foreach box,$(3),--blackbox $(box)) --names flat --threads $(RTL_EQUIVALENCE_THREADS) -o $(2) --findings $(2).findings

# $(call lower_to_gates,TOP,FOLDER,SIDE)
define lower_to_gates
	@cd $(2) && yosys -q -l $(3)_gates.log -p "$$(for liberty in lib/*.lib; do echo "read_liberty -lib $$liberty;"; done) \
	  read_verilog -lib $(3).v.boxes; read_verilog -icells $(3).v; hierarchy -check -top $(1); \
	  techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $(3)_gates.v" > /dev/null 2>&1 \
	  || { tail -20 $(3)_gates.log; echo "CHECK FAIL $(1): the $(3) reference was not lowered to gates"; exit 1; }
	@cp $(2)/$(3).v.boxes $(2)/$(3)_gates.v.boxes
endef

define rtl_equivalence
	@rm -rf $(2)
	@mkdir -p $(2)/lib
	@for liberty in $(SLOW_LIBERTY) $(MACRO_LIBERTY); do \
	  name=$$(basename $$liberty .gz); \
	  case $$liberty in *.gz) gzip -dc $$liberty > $(2)/lib/$$name ;; *) cp $$liberty $(2)/lib/$$name ;; esac; \
	done
	@echo "references of $(1)"
	@$(call rtl_reference,$(1),$(2)/golden.v,$(5)) $(3) > $(2)/golden_ref.log 2>&1 \
	  || { tail -20 $(2)/golden_ref.log; echo "CHECK FAIL $(1): no reference of the golden RTL"; exit 1; }
	@$(call rtl_reference,$(1),$(2)/candidate.v,$(5)) $(4) > $(2)/candidate_ref.log 2>&1 \
	  || { tail -20 $(2)/candidate_ref.log; echo "CHECK FAIL $(1): no reference of the candidate RTL"; exit 1; }
	$(call lower_to_gates,$(1),$(2),golden)
	$(call lower_to_gates,$(1),$(2),candidate)
	@link() { mkdir -p $(2)/$$1/in; cp -rl $(2)/lib $(2)/$$1/in/lib; \
	  for suffix in .v .v.boxes; do ln $(2)/$$2$$suffix $(2)/$$1/in/golden$$suffix; ln $(2)/$$3$$suffix $(2)/$$1/in/gates$$suffix; done; }; \
	link golden_lowering golden golden_gates; link candidate_lowering candidate candidate_gates; link candidate_against_golden golden_gates candidate_gates
	@failed=0; for proof in $(RTL_EQUIVALENCE_PROOFS); do \
	  job=$(CURDIR)/tools/eqcheck/$(6)$$(test $$proof = candidate_against_golden || echo _lowering).yaml; \
	  echo "equivalence of $(1), $${proof//_/ }"; \
	  (cd $$(realpath $(2)/$$proof) && eqcheck --config $$job > eqcheck.log 2>&1); status=$$?; \
	  python3 tools/equivalence_report.py $(2)/$$proof/report.json --status $$status --name "$(1) $${proof//_/ }" \
	    --log $(2)/$$proof/eqcheck.log || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
endef
