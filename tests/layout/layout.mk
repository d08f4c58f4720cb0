LAYOUT_CHECKS_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_CHECKS_BUILD = $(BUILD)/layoutchecks

LAYOUT_DEF ?= $(BUILD)/place/$(TOP).def
LAYOUT_LEF_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS ?= $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_LEF_DIR)/sg13g2_stdcell.lef \
  $(wildcard $(LAYOUT_LEF_DIR)/RM_IHPSG13_1P_*.lef)
LAYOUT_LEF_ARGUMENTS = $(addprefix --lef ,$(LAYOUT_LEFS))

# The judged figure is the scan-inserted netlist's in this outline: 64% for the final revision and
# about 59% for the base.
LAYOUT_COUNTS ?= $(BUILD)/synth/counts.rpt
UTILIZATION_TARGET ?= $(if $(filter final,$(REVISION)),64,59)
UTILIZATION_TOLERANCE ?= $(if $(filter final,$(REVISION)),1,3)

# The final revision's pins must equal the base's.
PIN_REFERENCE_DEF ?= $(if $(filter final,$(REVISION)),build/place/$(TOP).def)

.PHONY: utilization pin-map layout-checks-fail

# $(call logged_check,LOG,COMMAND): the output goes to LOG and is shown, and the status is kept.
logged_check = mkdir -p $(LAYOUT_CHECKS_BUILD); $(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status

utilization:
	@$(call logged_check,$(LAYOUT_CHECKS_BUILD)/utilization.txt,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/utilization.py $(LAYOUT_DEF) $(LAYOUT_LEF_ARGUMENTS) \
	  --counts $(LAYOUT_COUNTS) --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE))

pin-map:
	@$(call logged_check,$(LAYOUT_CHECKS_BUILD)/pin_map.txt,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_DEF) $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_CHECKS_BUILD)/pin_map.rst $(if $(PIN_REFERENCE_DEF),--same-as $(PIN_REFERENCE_DEF)))

# BAD INPUTS
# Each check must exit 1 with the miss that was planted. A crash also exits 1 in Python, so the
# message is matched as well.
# $(call expect_failure,LOG,MESSAGE,COMMAND)
expect_failure = $(3) > $(1) 2>&1; status=$$?; \
  if [ $$status -eq 1 ] && grep -qF -- '$(2)' $(1); then echo "pass: $(notdir $(1)) failed on '$(2)'"; \
  else cat $(1); echo "FAIL: $(notdir $(1)) exited $$status without '$(2)'"; exit 1; fi

LAYOUT_BAD = $(LAYOUT_CHECKS_BUILD)/bad

layout-checks-fail:
	@mkdir -p $(LAYOUT_BAD)
	@sed -e '/^ *- ev_valid + NET/,/\(FIXED\|PLACED\) (/ s/\(FIXED\|PLACED\) ( [-0-9]* /\1 ( 360 /' \
	  $(LAYOUT_DEF) > $(LAYOUT_BAD)/ev_valid_west.def
	@sed -e '/^ *- sl_valid\[0\] + NET/,/\(FIXED\|PLACED\) (/ s/\(FIXED\|PLACED\) ( \([-0-9]*\) [-0-9]* /\1 ( \2 100000 /' \
	  $(LAYOUT_DEF) > $(LAYOUT_BAD)/sl_valid_south.def
	@sed -e 's/ev_data\[100\]/ev_data[swap]/g; s/ev_data\[101\]/ev_data[100]/g; s/ev_data\[swap\]/ev_data[101]/g' \
	  $(LAYOUT_DEF) > $(LAYOUT_BAD)/ev_data_swapped.def
	@sed -e '/^ *- ev_valid + NET/,/\(FIXED\|PLACED\) (/ s/LAYER Metal3 /LAYER Metal5 /' \
	  $(LAYOUT_DEF) > $(LAYOUT_BAD)/ev_valid_metal5.def
	@sed -e '/^ *- ev_valid + NET/,/\(FIXED\|PLACED\) (/ s/\(FIXED\|PLACED\) ( \([-0-9]*\) [-0-9]* /\1 ( \2 1900080 /' \
	  $(LAYOUT_DEF) > $(LAYOUT_BAD)/ev_valid_pitch.def
	@sed -e '/^ *- ev_valid + NET/,/\(FIXED\|PLACED\) (/ s/\(FIXED\|PLACED\) ( \([-0-9]*\) [-0-9]* /\1 ( \2 1900000 /' \
	  $(LAYOUT_DEF) > $(LAYOUT_BAD)/ev_valid_track.def
	@$(call expect_failure,$(LAYOUT_BAD)/pin_side.txt,ev_valid: on the west edge,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_BAD)/ev_valid_west.def $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst)
	@$(call expect_failure,$(LAYOUT_BAD)/pin_sector.txt,outside the span of sector 0,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_BAD)/sl_valid_south.def $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst)
	@$(call expect_failure,$(LAYOUT_BAD)/pin_order.txt,ev_data: bits out of order along the east edge,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_BAD)/ev_data_swapped.def $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst)
	@$(call expect_failure,$(LAYOUT_BAD)/pin_layer.txt,ev_valid: on Metal5 instead of Metal3,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_BAD)/ev_valid_metal5.def $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst)
	@$(call expect_failure,$(LAYOUT_BAD)/pin_pitch.txt,event port: ev_data[0] and ev_valid are,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_BAD)/ev_valid_pitch.def $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst)
	@$(call expect_failure,$(LAYOUT_BAD)/pin_track.txt,ev_valid: off the Metal3 tracks at 1900.000 um,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_BAD)/ev_valid_track.def $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst)
	@$(call expect_failure,$(LAYOUT_BAD)/pin_same.txt,ev_valid: Metal3,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/pin_map.py $(LAYOUT_DEF) $(LAYOUT_LEF_ARGUMENTS) \
	  --output $(LAYOUT_BAD)/pin_map.rst --same-as $(LAYOUT_BAD)/ev_valid_west.def)
	@$(call expect_failure,$(LAYOUT_BAD)/utilization_placed.txt,FAIL placed utilization,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/utilization.py $(LAYOUT_DEF) $(LAYOUT_LEF_ARGUMENTS) \
	  --target 99 --tolerance 0.5)
	@$(call expect_failure,$(LAYOUT_BAD)/utilization_netlist.txt,FAIL netlist utilization,\
	  python3 $(LAYOUT_CHECKS_SOURCE)/utilization.py $(LAYOUT_DEF) $(LAYOUT_LEF_ARGUMENTS) \
	  --counts $(LAYOUT_COUNTS) --target 99 --tolerance 0.5)
