# $(call synthesize,OUTPUT_DIR,SDC,RTL_FILES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# $(call pnr,SCRIPT)
pnr = laypnr -threads $(THREADS) -no_splash -exit $(1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

SIMULATE := poppy
EQUIVALENCE := eqcheck

# $(call simulate,FILE_LIST,TOP,ARGUMENTS): a four-state run; the seed also comes from +seed=N.
simulate = $(SIMULATE) sim --threads 1 -f $(1) --top $(2) $(subst +seed=,--seed ,$(filter +seed=%,$(3))) $(3)
