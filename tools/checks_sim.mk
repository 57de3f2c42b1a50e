# Check simulations in Poppy

ifndef BENCH_TOP
include tb/bench.mk
endif

RESET_X_RTL ?= $(BENCH_RTL)
RESET_X_MODELS ?= $(BENCH_MODELS)
RESET_X_DIR ?= $(BUILD)/checks/reset_x
RESET_X_TIMEOUT ?= 1200

.PHONY: check-reset-x

# Run the top RTL from X, and judge by the bench's own verdict line
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RESET_X_RTL) $(RESET_X_MODELS) tests/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@echo "reset_x: simulating $(words $(RESET_X_RTL)) $(CHECK_STEPPING) RTL files from X, the first" \
	  "$(firstword $(RESET_X_RTL)), log $(RESET_X_DIR)/sim.log"
	@timeout $(RESET_X_TIMEOUT) poppy sim -f $(RESET_X_DIR)/files.f --top reset_x_tb --seed 1 \
	  --cache $(RESET_X_DIR)/cache > $(RESET_X_DIR)/sim.log 2>&1; \
	status=$$?; grep '^reset_x:' $(RESET_X_DIR)/sim.log; \
	python3 tests/check_log.py --name reset_x --log $(RESET_X_DIR)/sim.log --status $$status \
	  $(if $(CHECK_STEPPING),--stepping $(CHECK_STEPPING))

# Scan shift simulation in Poppy
# The netlist starts from X with the kit's cell models and their timing checks off. The check script writes files.f
# and runs this command in its work folder.
SCAN_SIMULATOR = poppy sim -f files.f --top scan_shift_tb --seed 1 -nospecify --threads 1 --build-threads 4 \
  --cache cache
