# B0 stepping, function side

B0 := $(BUILD)/b0
B0_RTL_PATCHES := eco/replica_pending.patch eco/top_fifo_overflow.patch
B0_BENCH_PATCH := eco/bench_b0.patch

# RTL files that the patches add
B0_NEW_RTL := rtl/lpm_clock_invert.sv

# Bench runs on the B0 RTL
# The top bench's B0 tests join runs of the A0 bench, because sign-off takes twelve runs at most. The
# replica bench runs one test a run.
B0_BENCH_RUNS := $(patsubst test=routes,test=routes:pending,$(patsubst test=fifo:core_push,test=fifo:core_push:overflow,\
  $(BENCH_RUNS)))
B0_REPLICA_RUNS := $(REPLICA_RUNS) test=pending

# Name the copy from the project's root, for the bench rules and the design descriptions alike
B0_COPY := $(shell realpath -m --relative-to=. $(B0))

B0_BENCH_VARIABLES = \
  BENCH_RTL="$(addprefix $(B0_COPY)/,$(BENCH_RTL) $(B0_NEW_RTL))" \
  BENCH_MODELS="$(addprefix $(B0_COPY)/,$(BENCH_MODELS))" \
  BENCH_TB="$(addprefix $(B0_COPY)/,$(BENCH_TB))" \
  REPLICA_TB="$(addprefix $(B0_COPY)/,$(REPLICA_TB))" \
  BENCH_RUNS="$(B0_BENCH_RUNS)" \
  REPLICA_RUNS="$(B0_REPLICA_RUNS)" \
  BENCH_DIR=$(B0_COPY)/bench \
  REPLICA_DIR=$(B0_COPY)/bench_replica

.PHONY: b0-copy bench-b0 b0-designs

b0-copy: $(B0)/patched

# Copy the frozen RTL and bench, then patch the copy
$(B0)/patched: $(B0_RTL_PATCHES) $(B0_BENCH_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) eco/b0.mk
	rm -rf $(B0)/rtl $(B0)/tb
	mkdir -p $(B0)
	cp -r rtl tb $(B0)/
	@for file in $(B0_RTL_PATCHES) $(B0_BENCH_PATCH); do \
	  echo "b0: applying $$file"; \
	  patch -s -p1 -d $(B0) < $$file || exit 1; \
	done
	touch $@

# Run the top bench and the replica bench on the copy
bench-b0: $(B0)/patched
	@echo "b0: bench runs on the B0 RTL in $(B0_COPY)"
	$(MAKE) --no-print-directory --keep-going bench-verilator bench-replica $(B0_BENCH_VARIABLES)

# Design descriptions for the B0 sign-off configurations
b0-designs: $(B0)/design.json $(B0)/design_replica.json

$(B0)/design.json: $(B0)/patched design.json eco/design_b0.py
	python3 eco/design_b0.py --copy $(B0_COPY) --description design.json --runs "$(B0_BENCH_RUNS)" \
	  --require pending,overflow --add "$(B0_NEW_RTL)" --out $@

$(B0)/design_replica.json: $(B0)/patched designs/lpm_replica.json eco/design_b0.py
	python3 eco/design_b0.py --copy $(B0_COPY) --description designs/lpm_replica.json --runs "$(B0_REPLICA_RUNS)" \
	  --require pending --out $@

# The same runs in the team's simulator
include tools/b0_sim.mk
