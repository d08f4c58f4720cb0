# HAND-OFF VIEWS
# Every view is written from the routed database of $(BUILD) into $(HANDOFF), in a session of its
# own. The routed results are read but never made from here, so these targets never start the
# flow: the stamp below fails if they are missing or if the GDS is older than the DEF.
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCES := $(BUILD)/finish/$(TOP).odb $(BUILD)/finish/$(TOP).def $(BUILD)/finish/$(TOP).gds
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# Extraction at each corner: max RC at slow, min RC at fast.
HANDOFF_RC_slow := max
HANDOFF_RC_typical := nominal
HANDOFF_RC_fast := min
HANDOFF_CAPACITANCE_max := 1.12
HANDOFF_CAPACITANCE_min := 0.88

HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/$(TOP),.v _pg.v .lef _pins.csv)
HANDOFF_SPEF := $(foreach rc,nominal max min,$(HANDOFF)/$(TOP)_$(rc).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)
HANDOFF_SCRIPT := flow/handoff.tcl flow/settings.tcl tools/handoff.tcl

.PHONY: handoff handoff-check handoff-check-fail

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS))

$(HANDOFF)/inputs.sha256: FORCE
	@mkdir -p $(@D)/log
	@for file in $(HANDOFF_SOURCES); do \
	  test -f $$file || { echo "handoff: $$file is missing (make finish gds)"; exit 1; }; done
	@test $(BUILD)/finish/$(TOP).gds -nt $(BUILD)/finish/$(TOP).def \
	  || { echo "handoff: $(BUILD)/finish/$(TOP).gds is older than the DEF (make gds)"; exit 1; }
	@sha256sum $(HANDOFF_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call handoff_session,LOG_NAME,VARIABLES): a session of flow/handoff.tcl, logged under log/.
handoff_session = BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF) $(2) $(call pnr,flow/handoff.tcl) \
  > $(HANDOFF)/log/$(1).txt 2>&1 || { tail -30 $(HANDOFF)/log/$(1).txt; false; }

$(HANDOFF)/$(TOP).gds: $(HANDOFF)/inputs.sha256
	cp $(BUILD)/finish/$(TOP).gds $@

$(HANDOFF_LAYOUT) &: $(HANDOFF)/inputs.sha256 $(HANDOFF_SCRIPT)
	$(call handoff_session,layout,VIEW=layout)

$(HANDOFF)/$(TOP)_nominal.spef: $(HANDOFF)/inputs.sha256 $(HANDOFF_SCRIPT)
	$(call handoff_session,parasitics,VIEW=parasitics)

# The corner's file differs from the nominal one only in its capacitance unit.
$(HANDOFF)/$(TOP)_max.spef $(HANDOFF)/$(TOP)_min.spef: $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/$(TOP)_nominal.spef
	sed '1,/^\*C_UNIT/ s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAPACITANCE_$*) PF/' $< > $@.part
	head -20 $@.part | grep -qx '\*C_UNIT $(HANDOFF_CAPACITANCE_$*) PF' \
	  || { echo "handoff: no capacitance unit of 1 PF in $<"; false; }
	mv $@.part $@

$(HANDOFF_SDC): $(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc /opt/signoff/sdc.tcl $(HANDOFF_SPEF) \
    $(HANDOFF)/inputs.sha256 $(HANDOFF_SCRIPT)
	$(call handoff_session,constraints_$*,VIEW=constraints MODE=$*)

define handoff_model
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF)/$(TOP)_$(HANDOFF_RC_$(2)).spef \
    $(HANDOFF)/inputs.sha256 $(HANDOFF_SCRIPT)
	$$(call handoff_session,model_$(1)_$(2),VIEW=model MODE=$(1) CORNER=$(2) SPEF=$(HANDOFF)/$(TOP)_$(HANDOFF_RC_$(2)).spef)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner)))))

# READ-BACK
# Every view is read again by the open tools: the LEF, the models and the netlist with supplies by
# OpenROAD, the netlist, SPEF and SDC by OpenSTA, the GDS by KLayout. Each session's log is kept
# only if the tool succeeds and the log holds no warning or error.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CHECK_SCRIPT := flow/handoff_check.tcl flow/handoff_check.py flow/settings.tcl
OPEN_ROAD = openroad -threads $(THREADS) -no_splash -exit
OPEN_STA = sta -threads $(THREADS) -no_splash -exit

# $(call handoff_check_session,TOOL,VARIABLES[,ALLOWED_MESSAGES])
handoff_check_session = mkdir -p $(@D) && { BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF) $(2) $(1) flow/handoff_check.tcl \
  > $@.part 2>&1 || { tail -30 $@.part; false; }; } \
  && $(PYTHON_EXE) flow/handoff_check.py log $@.part $(if $(3),--allow $(3)) && mv $@.part $@

$(HANDOFF_CHECK)/files.log: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_SCRIPT)
	mkdir -p $(@D) && $(PYTHON_EXE) flow/handoff_check.py views --handoff $(HANDOFF) --top $(TOP) \
	  --def $(BUILD)/finish/$(TOP).def $(notdir $(HANDOFF_VIEWS)) > $@.part 2>&1 || { cat $@.part; false; }
	mv $@.part $@

$(HANDOFF_CHECK)/views_%.log: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_SCRIPT)
	$(call handoff_check_session,$(OPEN_ROAD),CHECK=views MODE=$*)

# Without the cells' Liberty, OpenROAD notes each LEF master that has none (ORD-2011).
$(HANDOFF_CHECK)/netlist.log: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_SCRIPT)
	$(call handoff_check_session,$(OPEN_ROAD),CHECK=netlist,ORD-2011)

$(HANDOFF_CHECK)/timing_%_typical.log: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_SCRIPT)
	$(call handoff_check_session,$(OPEN_STA),CHECK=timing MODE=$* CORNER=typical)

# COMPARISON
# The func models at slow and fast against the routed block at the same corner, port by port.
# 20 ps is a fifth of the hold margin that the layout keeps (0.1 ns), so a model within it still
# leaves the chip most of that margin at the block's edge.
HANDOFF_MARGIN_PS := 20
HANDOFF_COMPARED := slow fast

$(HANDOFF_CHECK)/block_%.log: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_SCRIPT)
	$(call handoff_check_session,$(OPEN_STA),CHECK=block MODE=func CORNER=$* PORT_TIMING=$(HANDOFF_CHECK)/ports_block_$*.tsv)

$(HANDOFF_CHECK)/wrapper.v: $(HANDOFF)/$(TOP).v flow/handoff_check.py
	mkdir -p $(@D) && $(PYTHON_EXE) flow/handoff_check.py wrapper $< $@

$(HANDOFF_CHECK)/model_%.log: $(HANDOFF)/$(TOP)_func_%.lib $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_SDC) $(HANDOFF_CHECK_SCRIPT)
	$(call handoff_check_session,$(OPEN_STA),CHECK=model MODE=func CORNER=$* MODEL=$< PORT_TIMING=$(HANDOFF_CHECK)/ports_model_$*.tsv)

handoff-check: $(addprefix $(HANDOFF_CHECK)/,files.log netlist.log \
    $(foreach mode,$(HANDOFF_MODES),views_$(mode).log timing_$(mode)_typical.log) \
    $(foreach corner,$(HANDOFF_COMPARED),block_$(corner).log model_$(corner).log))
	@cat $(HANDOFF_CHECK)/files.log
	@grep -h "^lef:\|^liberty:\|^netlist:\|^annotation:\|^timing:\|^worst" $(addprefix $(HANDOFF_CHECK)/,\
	  $(foreach mode,$(HANDOFF_MODES),views_$(mode).log timing_$(mode)_typical.log) netlist.log \
	  $(foreach corner,$(HANDOFF_COMPARED),block_$(corner).log)) | awk '!seen[$$0]++'
	@status=0; for corner in $(HANDOFF_COMPARED); do \
	  $(PYTHON_EXE) flow/handoff_check.py compare $(HANDOFF_CHECK)/ports_block_$$corner.tsv \
	    $(HANDOFF_CHECK)/ports_model_$$corner.tsv --margin-ps $(HANDOFF_MARGIN_PS) --label "func $$corner" \
	    --output $(HANDOFF_CHECK)/compare_$$corner.txt || status=1; done; exit $$status

# PLANTED FAULTS
# The comparison must fail on a copy of the fast model with the late clock-to-out of ev_valid 30 ps
# longer (the fast corner, since its own model passes), and the file check on a view that is absent.
HANDOFF_PLANTED := $(HANDOFF_CHECK)/planted

# $(call handoff_expect_failure,LOG,MESSAGE,COMMAND): passes only if COMMAND exits 1 with MESSAGE.
handoff_expect_failure = $(3) > $(1) 2>&1; status=$$?; \
  if [ $$status -eq 1 ] && grep -q -- '$(2)' $(1); then grep -- '$(2)' $(1); echo "pass: $(notdir $(1)) failed as planted"; \
  else cat $(1); echo "FAIL: $(notdir $(1)) exited $$status without '$(2)'"; exit 1; fi

$(HANDOFF_PLANTED)/$(TOP)_func_fast.lib: $(HANDOFF)/$(TOP)_func_fast.lib flow/handoff_check.py
	mkdir -p $(@D) && $(PYTHON_EXE) flow/handoff_check.py plant $< $@ --port ev_valid --shift 0.030

$(HANDOFF_PLANTED)/model_fast.log: $(HANDOFF_PLANTED)/$(TOP)_func_fast.lib $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_SDC) \
    $(HANDOFF_CHECK_SCRIPT)
	$(call handoff_check_session,$(OPEN_STA),CHECK=model MODE=func CORNER=fast MODEL=$< PORT_TIMING=$(@D)/ports_model_fast.tsv)

handoff-check-fail: $(HANDOFF_CHECK)/block_fast.log $(HANDOFF_PLANTED)/model_fast.log
	@$(call handoff_expect_failure,$(HANDOFF_PLANTED)/compare_fast.txt,^MISS ev_valid clock-to-out max,\
	  $(PYTHON_EXE) flow/handoff_check.py compare $(HANDOFF_CHECK)/ports_block_fast.tsv \
	  $(HANDOFF_PLANTED)/ports_model_fast.tsv --margin-ps $(HANDOFF_MARGIN_PS) --label "planted func fast")
	@$(call handoff_expect_failure,$(HANDOFF_PLANTED)/files.txt,$(TOP)_absent.lef: missing,\
	  $(PYTHON_EXE) flow/handoff_check.py views --handoff $(HANDOFF) --top $(TOP) --def $(BUILD)/finish/$(TOP).def \
	  $(notdir $(HANDOFF_VIEWS)) $(TOP)_absent.lef)
