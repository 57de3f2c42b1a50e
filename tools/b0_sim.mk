# B0 bench runs in Poppy

.PHONY: bench-b0-poppy

# Run the A0 Poppy rules on the B0 copy
bench-b0-poppy: $(B0)/patched
	@echo "b0: Poppy runs on the B0 RTL in $(B0_COPY)"
	$(MAKE) --no-print-directory --keep-going bench-poppy bench-replica-poppy $(B0_BENCH_VARIABLES) \
	  POPPY_DIR=$(B0_COPY)/bench_poppy
