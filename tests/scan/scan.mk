# SCAN SHIFT
# The chains are traced in the netlist, and the bench shifts a seeded random stream through all
# sixteen. The broken run crosses two chains in a copy of the netlist and must be caught both by
# the trace and by the bench, which keeps the good netlist's lengths.
SCAN_NETLIST ?= $(BUILD)/$(EQUIVALENCE_STAGE)/$(TOP).v
SCAN_SEED ?= 1
SCAN_DIR := $(BUILD)/scan_sim
SCAN_SCRIPT := tests/scan/scan_chains.py
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach size,64x64 256x64 512x64,$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# $(call scan_trace,NETLIST,LOG,ARGUMENTS)
scan_trace = python3 $(SCAN_SCRIPT) trace $(1) --models $(SCAN_MODELS) $(3) > $(2) 2>&1

# The cell models run without their specify blocks: zero delay, and no timing checks to set X.
# $(call scan_file_list,NETLIST,LIST)
scan_file_list = printf '%s\n' +define+FUNCTIONAL $(GATE_SIMULATION_OPTIONS) $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_MODELS) \
  $(1) $(SCAN_DIR)/scan_chains_pkg.sv tests/scan/scan_shift_tb.sv > $(2)

.PHONY: scan-shift scan-shift-broken

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@if $(call scan_trace,$<,$(SCAN_DIR)/chains.txt,--package $(SCAN_DIR)/scan_chains_pkg.sv); then \
	  cat $(SCAN_DIR)/chains.txt; else cat $(SCAN_DIR)/chains.txt; echo "FAIL scan_chains"; exit 1; fi
	@$(call scan_file_list,$<,$(SCAN_DIR)/scan_shift.f)
	@if $(call simulate,$(SCAN_DIR)/scan_shift.f,scan_shift_tb,+seed=$(SCAN_SEED)) \
	  > $(SCAN_DIR)/scan_shift.log 2>&1 && tail -1 $(SCAN_DIR)/scan_shift.log | grep -qx "BENCH PASS"; then \
	  echo "pass scan_shift"; else tail -30 $(SCAN_DIR)/scan_shift.log; echo "FAIL scan_shift"; exit 1; fi

# Passes only if the trace names the crossed chains and the bench stops on its own failure line.
scan-shift-broken: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/broken
	@$(call scan_trace,$<,$(SCAN_DIR)/chains.txt,--package $(SCAN_DIR)/scan_chains_pkg.sv) \
	  || { cat $(SCAN_DIR)/chains.txt; echo "FAIL scan_chains"; exit 1; }
	@python3 $(SCAN_SCRIPT) swap $< --models $(SCAN_MODELS) --output $(SCAN_DIR)/broken/$(TOP).v
	@if $(call scan_trace,$(SCAN_DIR)/broken/$(TOP).v,$(SCAN_DIR)/broken/chains.txt,); then \
	  echo "FAIL: the trace took the crossed chains"; exit 1; fi
	@cat $(SCAN_DIR)/broken/chains.txt
	@grep -q "ends on scan_out" $(SCAN_DIR)/broken/chains.txt \
	  || { echo "FAIL: the trace stopped for another reason"; exit 1; }
	@$(call scan_file_list,$(SCAN_DIR)/broken/$(TOP).v,$(SCAN_DIR)/broken/scan_shift.f)
	@if $(call simulate,$(SCAN_DIR)/broken/scan_shift.f,scan_shift_tb,+seed=$(SCAN_SEED)) \
	  > $(SCAN_DIR)/broken/scan_shift.log 2>&1; then tail -30 $(SCAN_DIR)/broken/scan_shift.log; \
	  echo "FAIL: the bench passed the crossed chains"; exit 1; fi
	@grep "misses in\|SCAN SHIFT FAIL" $(SCAN_DIR)/broken/scan_shift.log || true
	@if grep -q "BENCH PASS" $(SCAN_DIR)/broken/scan_shift.log \
	  || ! grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/broken/scan_shift.log; then \
	  tail -30 $(SCAN_DIR)/broken/scan_shift.log; echo "FAIL: the bench stopped for another reason"; exit 1; fi
	@echo "pass scan_shift_broken"
