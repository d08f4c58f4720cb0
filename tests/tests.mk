# TESTS
# Unit benches: file list, top, then simulator arguments (parameters and plusargs).
UNIT_RUNS := \
  heap_lane:heap_lane_tb:+seed=1 \
  heap_lane:heap_lane_tb:+seed=2 \
  sector_skid:sector_skid_tb:+seed=1 \
  lane_arbiter:lane_arbiter_tb:+seed=1 \
  lane_arbiter:lane_arbiter_tb:-G~SECTORS=16~+seed=2 \
  lane_merge:lane_merge_tb:+seed=1 \
  lane_merge:lane_merge_tb:-G~LANES=1~+seed=2 \
  lane_merge:lane_merge_tb:-G~FIFO_DEPTH=8~+seed=3 \
  coinc_window:coinc_window_tb:+seed=1 \
  coinc_window:coinc_window_tb:+seed=2 \
  window_delayed:window_delayed_tb:+seed=1 \
  window_delayed:window_delayed_tb:+seed=2 \
  cfg_regs:cfg_regs_tb:+seed=1 \
  top_control:top_control_tb:+seed=1 \
  top_control:top_control_tb:-G~LANES=1~+seed=2

BENCH_RUNS := workload core_reset cfg_reset common_reset idle_half disorder wrap window_cases axi \
  time_base_load late_sector event_queue far_behind long_pause cfg_reset_write slot_wait pause_backlog marker_lag \
  stuck_link stopped_start first_key_pause first_key_refresh

# Runs repeated with LANES = 1. Sign-off takes no parameter override in the bench, so the one-lane bench is a copy
# of it made under the build folder, with the block's parameter set there.
BENCH_ONE_LANE_RUNS := far_behind slot_wait pause_backlog marker_lag stuck_link stopped_start first_key_pause \
  first_key_refresh
BENCH_ONE_LANE := $(BUILD)/tests/lanes_1

.PHONY: test unit bench reset-xcheck

test: model-test unit bench bench-final bench-final-one-lane bench-latency-fail reset-xcheck

# Every run writes its log under build/tests and must end with a pass line.
unit:
	@mkdir -p $(BUILD)/tests
	@set -e; for run in $(UNIT_RUNS); do \
	  list=$${run%%:*}; rest=$${run#*:}; top=$${rest%%:*}; args=$$(echo $${rest#*:} | tr '~' ' '); \
	  log=$(BUILD)/tests/$$top.$$(echo $$args | tr -c 'A-Za-z0-9=' '_').log; \
	  if $(call simulate,tests/unit/$$list.f,$$top,$$args) > $$log 2>&1 && tail -3 $$log | grep -q "PASS"; then \
	    echo "pass $$top $$args"; else tail -20 $$log; echo "FAIL $$top $$args"; exit 1; fi; \
	done

bench:
	@mkdir -p $(BUILD)/tests
	@set -e; for name in $(BENCH_RUNS); do \
	  log=$(BUILD)/tests/bench.$$name.log; \
	  if $(call simulate,tb/bench.f,budgie_cp_tb,+test=$$name +period_ns=8) > $$log 2>&1 && tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "pass bench $$name"; else tail -20 $$log; echo "FAIL bench $$name"; exit 1; fi; \
	done
	@mkdir -p $(BENCH_ONE_LANE)
	@sed 's/^  budgie_cp dut (/  budgie_cp #(.LANES(1)) dut (/' tb/budgie_cp_tb.sv > $(BENCH_ONE_LANE)/budgie_cp_tb.sv
	@grep -q 'LANES(1)' $(BENCH_ONE_LANE)/budgie_cp_tb.sv
	@sed 's#^tb/budgie_cp_tb.sv$$#$(BENCH_ONE_LANE)/budgie_cp_tb.sv#' tb/bench.f > $(BENCH_ONE_LANE)/bench.f
	@set -e; for name in $(BENCH_ONE_LANE_RUNS); do \
	  log=$(BUILD)/tests/bench.$$name.lanes_1.log; \
	  if $(call simulate,$(BENCH_ONE_LANE)/bench.f,budgie_cp_tb,+test=$$name +period_ns=8) > $$log 2>&1 && tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "pass bench $$name LANES=1"; else tail -20 $$log; echo "FAIL bench $$name LANES=1"; exit 1; fi; \
	done

# The key and reset runs also on the final revision's patched sources, with the file list of its
# sign-off configuration, whose bench already holds twelve runs.
BENCH_FINAL_RUNS := far_behind long_pause cfg_reset_write slot_wait pause_backlog marker_lag stuck_link stopped_start \
  first_key_pause first_key_refresh
BENCH_FINAL := build/final_revision/tests
BENCH_FINAL_LIST = python3 -c 'import json, sys; kit = [l for l in open("tb/bench.f").read().split() if not l.startswith(("rtl/", "tb/"))]; \
  design = json.load(open("design_final.json")); print("\n".join(kit + design["files"] + design["bench"]["files"]))'

.PHONY: bench-final
bench-final:
	@$(MAKE) --no-print-directory REVISION=final build/final_revision/source/patched
	@mkdir -p $(BENCH_FINAL)
	@$(BENCH_FINAL_LIST) > $(BENCH_FINAL)/bench.f
	@set -e; for name in $(BENCH_FINAL_RUNS); do \
	  log=$(BENCH_FINAL)/bench.$$name.log; \
	  if $(call simulate,$(BENCH_FINAL)/bench.f,budgie_cp_tb,+test=$$name +period_ns=8) > $$log 2>&1 && tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "pass bench $$name final revision"; else tail -20 $$log; echo "FAIL bench $$name final revision"; exit 1; fi; \
	done

# The lane entry runs on the final revision with LANES = 1, from a copy of the bench made as for the base.
BENCH_FINAL_ONE_LANE_RUNS := slot_wait pause_backlog marker_lag stuck_link stopped_start first_key_pause first_key_refresh
BENCH_FINAL_ONE_LANE := $(BENCH_FINAL)/lanes_1

.PHONY: bench-final-one-lane
bench-final-one-lane:
	@$(MAKE) --no-print-directory REVISION=final build/final_revision/source/patched
	@mkdir -p $(BENCH_FINAL_ONE_LANE)
	@sed 's/^  budgie_cp dut (/  budgie_cp #(.LANES(1)) dut (/' tb/budgie_cp_tb.sv > $(BENCH_FINAL_ONE_LANE)/budgie_cp_tb.sv
	@grep -q 'LANES(1)' $(BENCH_FINAL_ONE_LANE)/budgie_cp_tb.sv
	@$(BENCH_FINAL_LIST) | sed 's#^tb/budgie_cp_tb.sv$$#$(BENCH_FINAL_ONE_LANE)/budgie_cp_tb.sv#' > $(BENCH_FINAL_ONE_LANE)/bench.f
	@grep -qx '$(BENCH_FINAL_ONE_LANE)/budgie_cp_tb.sv' $(BENCH_FINAL_ONE_LANE)/bench.f
	@set -e; for name in $(BENCH_FINAL_ONE_LANE_RUNS); do \
	  log=$(BENCH_FINAL_ONE_LANE)/bench.$$name.log; \
	  if $(call simulate,$(BENCH_FINAL_ONE_LANE)/bench.f,budgie_cp_tb,+test=$$name +period_ns=8) > $$log 2>&1 && tail -1 $$log | grep -qx "BENCH PASS"; then \
	    echo "pass bench $$name final revision LANES=1"; else tail -20 $$log; echo "FAIL bench $$name final revision LANES=1"; exit 1; fi; \
	done

# The window-to-port latency bound must stop a run that exceeds it: window_cases reaches 6 cycles.
.PHONY: bench-latency-fail
bench-latency-fail:
	@mkdir -p $(BUILD)/tests
	@if $(call simulate,tb/bench.f,budgie_cp_tb,+test=window_cases +period_ns=8 +latency_bound=5) \
	  > $(BUILD)/tests/bench.latency_bound.log 2>&1; then echo "FAIL: the latency bound of 5 passed"; exit 1; \
	elif grep -q "above the bound of 5" $(BUILD)/tests/bench.latency_bound.log; then \
	  echo "pass bench-latency-fail"; else tail -20 $(BUILD)/tests/bench.latency_bound.log; \
	  echo "FAIL: the run stopped for another reason"; exit 1; fi

# No control output may be unknown once a reset has ended, in a four-state run.
reset-xcheck:
	@mkdir -p $(BUILD)/tests
	@if $(call simulate,tests/reset/reset_xcheck.f,reset_xcheck_tb,+seed=1) > $(BUILD)/tests/reset_xcheck.log 2>&1 \
	  && tail -1 $(BUILD)/tests/reset_xcheck.log | grep -qx "BENCH PASS"; then echo "pass reset_xcheck"; \
	  else tail -20 $(BUILD)/tests/reset_xcheck.log; echo "FAIL reset_xcheck"; exit 1; fi

include tests/scan/scan.mk
include tests/layout/layout.mk
