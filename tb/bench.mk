# Testbench runs in Verilator

# Runs, one plusargs entry each, with commas between plusargs
# A run can hold several tests, named with colons between them, and each test after the first starts on an empty
# table.
BENCH_RUNS := test=workload test=updates test=updates,seed=2 test=core_reset:reset_phases:reset_bypass \
  test=core_reset:reset_phases:reset_bypass,seed=2 test=apb_reset:apb_access:rearm_reset \
  test=apb_reset:apb_access:rearm_reset,seed=2 test=empty:no_route:core_push,seed=2 test=routes test=ecc \
  test=fifo:core_push test=registers
BENCH_PERIOD_NS := 1

BENCH_TOP := elgafar_lpm_tb
BENCH_RTL := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_TB := tb/lpm_tb_code.sv tb/lpm_tb_table.sv tb/elgafar_lpm_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/V$(BENCH_TOP)

# Judge a log by its last line before the simulator's closing lines, and by any failure it shows
define bench_verdict
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log; then verdict=PASS; \
else verdict=FAIL; status=1; fi
endef

# Replica testbench, which drives the replica's own ports and is the replica's bench in sign-off
# Its runs must agree with the plusargs of designs/lpm_replica.json.
REPLICA_RUNS := test=workload test=walk test=walk,seed=2 test=errors test=errors,seed=2
REPLICA_TOP := lpm_replica_tb
REPLICA_TB := tb/lpm_tb_code.sv tb/lpm_tb_table.sv tb/lpm_replica_tb.sv
REPLICA_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(REPLICA_TB)
REPLICA_DIR := $(BUILD)/bench_replica
REPLICA_BIN := $(REPLICA_DIR)/V$(REPLICA_TOP)

.PHONY: bench-verilator bench-verilator-build bench-replica

# Build a bench binary
# Arguments: the bench's top, its folder and its files.
define verilator_build
@mkdir -p $(2)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(1) -Mdir $(2) -o V$(1) $(3) > $(2)/build.log 2>&1 \
  || { tail -n 30 $(2)/build.log; exit 1; }
endef

# Run each plusargs entry of a list and judge its log
# Arguments: the runs, the simulator command and the log path up to the run's name.
define bench_runs
@status=0; \
for run in $(1); do \
  args="+$$(echo $$run | sed 's/,/ +/g')"; \
  log=$(3)$$(echo $$run | tr '=,:' '-__').log; \
  start=$$(date +%s%N); \
  $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
  $(bench_verdict); \
  printf '%-24s %s %6.1f s   %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
done; \
exit $$status
endef

bench-verilator-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) tb/bench.mk
	$(call verilator_build,$(BENCH_TOP),$(BENCH_DIR),$(BENCH_FILES))

bench-verilator: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_RUNS),$(BENCH_BIN),$(BENCH_DIR)/)

$(REPLICA_BIN): $(REPLICA_FILES) tb/bench.mk
	$(call verilator_build,$(REPLICA_TOP),$(REPLICA_DIR),$(REPLICA_FILES))

bench-replica: $(REPLICA_BIN)
	$(call bench_runs,$(REPLICA_RUNS),$(REPLICA_BIN),$(REPLICA_DIR)/)
