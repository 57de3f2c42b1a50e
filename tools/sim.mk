# Testbench runs in Poppy

ifndef BENCH_TOP
include tb/bench.mk
endif

POPPY_DIR := $(BUILD)/bench_poppy
POPPY_SEED := 1

$(POPPY_DIR)/files.f: $(BENCH_FILES) tb/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

$(POPPY_DIR)/replica.f: $(REPLICA_FILES) tb/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(REPLICA_FILES) > $@

.PHONY: bench-poppy bench-replica-poppy

bench-poppy: $(POPPY_DIR)/files.f
	$(call bench_runs,$(BENCH_RUNS),poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	  --cache $(POPPY_DIR)/cache,$(POPPY_DIR)/)

bench-replica-poppy: $(POPPY_DIR)/replica.f
	$(call bench_runs,$(REPLICA_RUNS),poppy sim -f $(POPPY_DIR)/replica.f --top $(REPLICA_TOP) --seed $(POPPY_SEED) \
	  --cache $(POPPY_DIR)/replica_cache,$(POPPY_DIR)/replica_)
