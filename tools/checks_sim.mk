# Check simulations in Poppy

ifndef BENCH_TOP
include tb/bench.mk
endif

RESET_BENCH_RTL ?= $(BENCH_RTL)
RESET_BENCH_MODELS ?= $(BENCH_MODELS)
RESET_X_DIR ?= $(BUILD)/checks/reset_x
RESET_WALK_DIR ?= $(BUILD)/checks/reset_walk
RESET_BENCH_TIMEOUT ?= 1200

.PHONY: check-reset-x check-reset-walk

# Run a reset bench of the top RTL, and judge by the bench's own verdict line
# Arguments: the check's name, which is its bench's module without _tb, the bench's files and the work folder.
define reset_bench
@mkdir -p $(3)
@printf '%s\n' $(RESET_BENCH_RTL) $(RESET_BENCH_MODELS) $(2) > $(3)/files.f
@echo "$(1): simulating $(words $(RESET_BENCH_RTL)) $(CHECK_STEPPING) RTL files, the first" \
  "$(firstword $(RESET_BENCH_RTL)), log $(3)/sim.log"
@timeout $(RESET_BENCH_TIMEOUT) poppy sim -f $(3)/files.f --top $(1)_tb --seed 1 \
  --cache $(3)/cache > $(3)/sim.log 2>&1; \
status=$$?; grep '^$(1):' $(3)/sim.log; \
python3 tests/check_log.py --name $(1) --log $(3)/sim.log --status $$status \
  $(if $(CHECK_STEPPING),--stepping $(CHECK_STEPPING))
endef

# The top RTL from X: no control output unknown after reset
check-reset-x:
	$(call reset_bench,reset_x,tests/reset_x_tb.sv,$(RESET_X_DIR))

# Error counters across a core reset that falls in mid-walk
check-reset-walk:
	$(call reset_bench,reset_walk,tb/lpm_tb_code.sv tests/reset_walk_tb.sv,$(RESET_WALK_DIR))

# Scan shift simulation in Poppy
# The netlist starts from X with the kit's cell models and their timing checks off. The check script writes files.f
# and runs this command in its work folder.
SCAN_SIMULATOR = poppy sim -f files.f --top scan_shift_tb --seed 1 -nospecify --threads 1 --build-threads 4 \
  --cache cache
