# Four-state simulations of the project's own checks, with poppy

CHECK_SIM_TIMEOUT ?= 1800
CHECK_THREADS ?= 4

# RTL from its sources, four states, registers from X.
# The exit status goes to LOG.status, so that the check judges the run and its log together.
# $(call fourstate_rtl,FILELIST,TOP,PLUSARGS,LOG)
define fourstate_rtl
	timeout $(CHECK_SIM_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads $(CHECK_THREADS) $(3) > $(4) 2>&1; echo $$? > $(4).status
endef

# A mapped netlist with the kit's cell models, zero delay
# $(call fourstate_netlist,FILELIST,TOP,PLUSARGS,LOG)
define fourstate_netlist
	timeout $(CHECK_SIM_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads $(CHECK_THREADS) -nospecify $(3) > $(4) 2>&1; echo $$? > $(4).status
endef
