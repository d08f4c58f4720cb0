# $(call synthesize,OUTPUT_DIR,SDC,RTL_FILES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# $(call pnr,SCRIPT)
pnr = laypnr -threads $(THREADS) -no_splash -exit $(1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

SIMULATE := poppy
# Gate-level runs take the cell models without their specify blocks (zero delay).
GATE_SIMULATION_OPTIONS := +nospecify
EQUIVALENCE := eqcheck

# $(call simulate,FILE_LIST,TOP,ARGUMENTS): a four-state run; the seed also comes from +seed=N.
simulate = $(SIMULATE) sim --threads 1 -f $(1) --top $(2) $(subst +seed=,--seed ,$(filter +seed=%,$(3))) $(3)

# $(call prove,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES): the reference, the job and the proof; fails
# unless the checker exits 0. The budget is far above the minute or so of the placed design.
EQUIVALENCE_BUDGET_S := 1800
prove = TOP=$(TOP) CLOCKS='$(EQUIVALENCE_CLOCKS)' HELD='$(EQUIVALENCE_HELD)' \
  REMOVED_PORTS='$(EQUIVALENCE_REMOVED_PORTS)' THREADS=$(THREADS) BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
  tools/eqcheck.sh $(1) $(2) $(3) $(4)
