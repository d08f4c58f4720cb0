TOP := budgie_cp
BUILD := build
# Every layout stage repeats exactly at one thread count, and the bases of commits c88ea57 and
# ee8242f were laid out at this one.
THREADS := 7
PYTHON_EXE ?= python3
.DEFAULT_GOAL := test

# RTL AND REVISIONS
RTL_FILES := rtl/budgie_pkg.sv $(filter-out rtl/budgie_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The final revision is the base RTL with eco/final/final.patch and the modules of eco/final/rtl,
# built in a copy under its own build folder; the base RTL and scripts stay as they are.
REVISION := base
ifeq ($(REVISION),final)
BASE_RTL_FILES := $(RTL_FILES)
BUILD := build/final_revision
SOURCE := $(BUILD)/source
RTL_FILES := $(SOURCE)/rtl/budgie_pkg.sv $(sort $(addprefix $(SOURCE)/,$(filter-out rtl/budgie_pkg.sv,$(BASE_RTL_FILES))) \
  $(addprefix $(SOURCE)/rtl/,$(notdir $(wildcard eco/final/rtl/*.sv))))

$(SOURCE)/patched: $(BASE_RTL_FILES) $(wildcard tests/unit/*) eco/final/final.patch $(wildcard eco/final/rtl/*.sv)
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	cp -r rtl tests $(SOURCE)/
	patch -s -p1 -d $(SOURCE) < eco/final/final.patch
	cp eco/final/rtl/*.sv $(SOURCE)/rtl/
	touch $@

$(RTL_FILES): $(SOURCE)/patched ;
endif

# The stage whose netlist the equivalence check and the scan shift simulation read.
EQUIVALENCE_STAGE := finish

include tools/tools.mk
include model/model.mk
include tests/tests.mk
include flow/handoff.mk
include flow/pictures.mk

# FLOW
# Each stage reads the database of the one before and writes its own under $(BUILD)/STAGE.
# A stage's inputs.sha256 is rewritten only when the content of its inputs changes, so a stage
# is redone after a real change and never after a touch or a fresh checkout alone.
LAYOUT_SETTINGS := flow/settings.tcl flow/open.tcl tools/layout.tcl constraints/func.sdc /opt/signoff/sdc.tcl
LAYOUT_STAGES := floorplan scan power place cts global_route route eco finish

.PHONY: synth floorplan scan power place cts global-route route eco finish check-floorplan FORCE

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
power: $(BUILD)/power/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
global-route: $(BUILD)/global_route/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
finish: $(BUILD)/finish/$(TOP).odb

define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call logged,COMMAND): the step's output goes to its log, whose end is shown if it fails.
logged = $(1) > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; false; }

$(BUILD)/synth/inputs.sha256: $(RTL_FILES) tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(call logged,$(call synthesize,$(@D),constraints/func.sdc,$(RTL_FILES)))
	cat $(@D)/counts.rpt

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/pins.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb flow/scan.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/power/inputs.sha256: $(BUILD)/scan/$(TOP).odb flow/power.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/place/inputs.sha256: $(BUILD)/power/$(TOP).odb flow/place.tcl flow/reset_release.tcl flow/pin_cells.tcl flow/stitch.tcl flow/heap_report.tcl \
    $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(TOP).odb flow/cts.tcl flow/heap_report.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/global_route/inputs.sha256: $(BUILD)/cts/$(TOP).odb flow/global_route.tcl flow/heap_report.tcl flow/reports.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/route/inputs.sha256: $(BUILD)/global_route/$(TOP).odb flow/route.tcl flow/reports.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb flow/eco.tcl flow/reports.tcl tools/trial.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(BUILD)/finish/inputs.sha256: $(BUILD)/eco/$(TOP).odb flow/finish.tcl flow/reports.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(PNR_VERSION))

$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage)/$(TOP).odb): $(BUILD)/%/$(TOP).odb: $(BUILD)/%/inputs.sha256
	$(call logged,BUILD_DIR=$(BUILD) REVISION=$(REVISION) $(call pnr,flow/$*.tcl))

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb
$(BUILD)/finish/$(TOP).def: $(BUILD)/finish/$(TOP).odb

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts by KLayout.
.PHONY: gds picture
gds: $(BUILD)/finish/$(TOP).gds

$(BUILD)/finish/$(TOP).gds: $(BUILD)/finish/$(TOP).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(@D)/gds_log.txt 2>&1 || { tail -20 $(@D)/gds_log.txt; false; }

# FEED POINTS
# signoff/budgie_cp.sources.toml is generated from the routed grid and committed; both revisions
# share the grid, so only the base writes it.
.PHONY: feed-points
feed-points: $(BUILD)/finish/$(TOP).def flow/feed_points.py
	python3 flow/feed_points.py $< signoff/budgie_cp.sources.toml

# LAYOUT PICTURE
PICTURE_DEF := $(BUILD)/finish/$(TOP).def
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(dir $<)layout.png openroad -no_splash -exit flow/picture.tcl

check-floorplan: $(BUILD)/place/$(TOP).def
	DEF=$< BUILD_DIR=$(BUILD) openroad -no_splash -exit flow/check_floorplan.tcl

# EQUIVALENCE
# The routed netlist after the ECO stage is proved against the RTL in function mode. clk_cfg
# is gated from clk_core inside the block, so clk_core is the only clock port. The chains end on
# scan_out, which the RTL ties low, so that port is left out on both sides.
EQUIVALENCE_CLOCKS := clk_core
EQUIVALENCE_HELD := scan_en=0 test_mode=0
EQUIVALENCE_REMOVED_PORTS := scan_out

.PHONY: equivalence

$(BUILD)/$(EQUIVALENCE_STAGE)/$(TOP).v: $(BUILD)/$(EQUIVALENCE_STAGE)/$(TOP).odb flow/netlist.tcl
	STAGE=$(EQUIVALENCE_STAGE) BUILD_DIR=$(BUILD) $(call pnr,flow/netlist.tcl) > $(@D)/netlist_log.txt 2>&1 \
	  || { tail -30 $(@D)/netlist_log.txt; false; }

equivalence: $(BUILD)/$(EQUIVALENCE_STAGE)/$(TOP).v $(BUILD)/synth/$(TOP).v
	$(call prove,$(BUILD)/equivalence,$<,$(BUILD)/synth/stages,$(RTL_FILES))

# SIGN-OFF
# Both revisions from their sources to GDS, then the sign-off command on each configuration and the
# project's own checks. Every part runs even when one before it fails; the target fails if any did.
# A release is the same run under the release bars, from a clean checkout of the release commit.
# It compares its figures with runs/signoff.csv, which only a run of make signoff writes.
# The final revision's whole run ran out of the machine's 47 GB at 8 jobs (release 1.1), so it
# runs at 4.
SIGNOFF_JOBS := 8
SIGNOFF_JOBS_FINAL := 4
SIGNOFF_FLAGS := --record
.PHONY: signoff release project-checks

project-checks:
	status=0; \
	$(MAKE) test || status=1; \
	$(MAKE) -k check-floorplan utilization pin-map layout-checks-fail scan-shift scan-shift-broken equivalence || status=1; \
	$(MAKE) -k REVISION=final utilization pin-map equivalence || status=1; \
	$(MAKE) -k handoff handoff-check handoff-check-fail detours-fail || status=1; \
	$(MAKE) -k REVISION=final handoff handoff-check || status=1; \
	exit $$status

signoff:
	$(MAKE) finish gds
	$(MAKE) REVISION=final finish gds
	status=0; \
	signoff run signoff/budgie_cp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/budgie_cp_final.toml -j $(SIGNOFF_JOBS_FINAL) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# ROUTED TIMING BY PATH CLASS AND DETOURS
# The failing setup endpoints of the finished layout at maximum RC by heap stage and path type, and
# the nets that detailed routing took far beyond their pins' half perimeter.
LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
DETOUR_LEFS := $(addprefix --lef $(LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
.PHONY: path-classes detours detours-fail

path-classes: $(BUILD)/finish/$(TOP).odb flow/path_classes.tcl
	ODB=$< OUT=$(BUILD)/finish/path_classes.rpt BUILD_DIR=$(BUILD) $(call pnr,flow/path_classes.tcl) \
	  > $(BUILD)/finish/path_classes_log.txt 2>&1 || { tail -20 $(BUILD)/finish/path_classes_log.txt; false; }
	sed -n '1,/^WORST PATH/p' $(BUILD)/finish/path_classes.rpt

# Cell outputs that reach 100 or more pins through buffers and inverters, such as resets and wide
# controls, with their buffer trees, at the parasitics that the path class report extracted.
.PHONY: tree-report
tree-report: $(BUILD)/finish/$(TOP).odb flow/tree_report.tcl
	test -f $(BUILD)/finish/path_classes.spef || $(MAKE) path-classes
	ODB=$< SPEF=$(BUILD)/finish/path_classes.spef OUT=$(BUILD)/finish/trees.rpt BUILD_DIR=$(BUILD) \
	  $(call pnr,flow/tree_report.tcl) > $(BUILD)/finish/trees_log.txt 2>&1 || { tail -20 $(BUILD)/finish/trees_log.txt; false; }
	head -40 $(BUILD)/finish/trees.rpt

# The heap lanes' SRAM read loops bank by bank at the slow corner, on the parasitics of the last
# sign-off run of the revision. PAIRS names reads to follow pin by pin, such as another layout's
# failing ones (bank_loops_pairs.txt).
SIGNOFF_NAME := $(if $(filter final,$(REVISION)),budgie_cp_final,budgie_cp)
BANK_LOOPS_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef
.PHONY: bank-loops
bank-loops: $(BUILD)/finish/$(TOP).odb flow/bank_loops.tcl
	@test -f $(BANK_LOOPS_SPEF) || { echo "bank-loops: $(BANK_LOOPS_SPEF) is missing (sign-off first)"; exit 1; }
	ODB=$< SPEF=$(BANK_LOOPS_SPEF) OUT=$(BUILD)/finish/bank_loops.rpt PAIRS_OUT=$(BUILD)/finish/bank_loops_pairs.txt \
	  $(if $(PAIRS),PAIRS=$(PAIRS)) BUILD_DIR=$(BUILD) $(call pnr,flow/bank_loops.tcl) \
	  > $(BUILD)/finish/bank_loops_log.txt 2>&1 || { tail -20 $(BUILD)/finish/bank_loops_log.txt; false; }
	column -t -s "$$(printf '\t')" $(BUILD)/finish/bank_loops.tsv

detours: $(BUILD)/route/$(TOP).def flow/detours.py
	python3 flow/detours.py $(DETOUR_LEFS) $< --tsv $(BUILD)/route/detours.tsv > $(BUILD)/route/detours.rpt
	head -20 $(BUILD)/route/detours.rpt

# A DEF cut off inside its nets and one with an unreadable wire must stop the detour report.
detours-fail:
	@for case in detours_truncated detours_bad_wire; do \
	  if python3 flow/detours.py tests/cases/$$case.def > /dev/null 2>&1; then echo "FAIL: $$case was read"; exit 1; fi; \
	done; echo "pass detours-fail"
	@python3 flow/detours.py tests/cases/detours_small.def | grep -q '^1 of them' && echo "pass detours on a small case"
