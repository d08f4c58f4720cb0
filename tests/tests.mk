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
  time_base_load late_sector event_queue

.PHONY: test unit bench reset-xcheck

test: model-test unit bench bench-latency-fail reset-xcheck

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
