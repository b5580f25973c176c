# SIMULATOR
# Four-state runs of the top bench, which show unknown values that two-state runs hide.
SIMULATOR := poppy
SIMULATOR_RANDOM_STARTS ?= 1 2 3

.PHONY: bench-4state bench-4state-own bench-random-start

# The sign-off's runs, and the bench's own runs, which CI takes since their waits once depended on the
# order in which a simulator runs the processes of one clock edge.
bench-4state: SIMULATOR_TESTS = $(BENCH_TESTS)
bench-4state-own: SIMULATOR_TESTS = $(BENCH_OWN_TESTS)

bench-4state bench-4state-own: $(BENCH_LIST)
	@mkdir -p $(BENCH_BUILD)/4state
	@status=0; \
	for test in $(SIMULATOR_TESTS); do \
	  start=$$(date +%s.%N); \
	  taskset -c $(BENCH_CPUS) $(SIMULATOR) sim --timescale 1ns/1ps -f $(BENCH_LIST) --top fsched_tb \
	    --seed $(BENCH_SEED) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/4state/$$test.log 2>&1 || status=1; \
	  end=$$(date +%s.%N); \
	  printf '%-13s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/4state/$$test.log | tail -n 1)"; \
	done; \
	exit $$status

# The resets from random two-state starts of the design.
bench-random-start: $(BENCH_LIST)
	@mkdir -p $(BENCH_BUILD)/random_start
	@status=0; \
	for start in $(SIMULATOR_RANDOM_STARTS); do \
	  for test in reset_core reset_both; do \
	    taskset -c $(BENCH_CPUS) $(SIMULATOR) sim --timescale 1ns/1ps -f $(BENCH_LIST) --top fsched_tb \
	      --seed $(BENCH_SEED) --two-state=random:$$start --two-state-module fsched \
	      +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/random_start/$$test.$$start.log 2>&1 || status=1; \
	    printf '%-11s start %-3s %s\n' $$test $$start "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/random_start/$$test.$$start.log | tail -n 1)"; \
	  done; \
	done; \
	exit $$status
