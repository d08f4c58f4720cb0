# $(call synthesize,OUTPUT_DIR,SDC,RTL_FILES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# $(call pnr,SCRIPT)
pnr = laypnr -threads $(THREADS) -no_splash -exit $(1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

SIMULATE := poppy
EQUIVALENCE := eqcheck
