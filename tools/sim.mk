# Testbench runs in Poppy

ifndef BENCH_TOP
include tb/bench.mk
endif

POPPY_DIR := build/bench_poppy
POPPY_SEED := 1

$(POPPY_DIR)/files.f: $(BENCH_FILES) tb/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

$(POPPY_DIR)/replica.f: $(REPLICA_FILES) tb/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(REPLICA_FILES) > $@

.PHONY: bench-poppy bench-replica-poppy

bench-poppy: $(POPPY_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(POPPY_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --cache $(POPPY_DIR)/cache \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  $(bench_verdict); \
	  printf '%-24s %s %6.1f s   %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$status

bench-replica-poppy: $(POPPY_DIR)/replica.f
	@status=0; \
	for run in $(REPLICA_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(POPPY_DIR)/replica_$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(POPPY_DIR)/replica.f --top $(REPLICA_TOP) --seed $(POPPY_SEED) --cache $(POPPY_DIR)/replica_cache \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  $(bench_verdict); \
	  printf '%-24s %s %6.1f s   %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$status
