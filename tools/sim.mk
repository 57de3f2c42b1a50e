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

# Run each plusargs entry of a list in Poppy and judge its log
# Arguments: the runs, the file list, the bench's top, the log prefix and the cache folder.
define poppy_runs
@status=0; \
for run in $(1); do \
  args="+$$(echo $$run | sed 's/,/ +/g')"; \
  log=$(POPPY_DIR)/$(4)$$(echo $$run | tr '=,:' '-__').log; \
  start=$$(date +%s%N); \
  poppy sim -f $(2) --top $(3) --seed $(POPPY_SEED) --cache $(5) \
    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
  $(bench_verdict); \
  printf '%-24s %s %6.1f s   %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
done; \
exit $$status
endef

bench-poppy: $(POPPY_DIR)/files.f
	$(call poppy_runs,$(BENCH_RUNS),$(POPPY_DIR)/files.f,$(BENCH_TOP),,$(POPPY_DIR)/cache)

bench-replica-poppy: $(POPPY_DIR)/replica.f
	$(call poppy_runs,$(REPLICA_RUNS),$(POPPY_DIR)/replica.f,$(REPLICA_TOP),replica_,$(POPPY_DIR)/replica_cache)
