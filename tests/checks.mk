# Design checks beside sign-off

CHECK_STAGE ?= 6_final
CHECK_THREADS ?= 4
CHECK_FLAGS = --build $(BUILD)
BAD := $(BUILD)/checks/bad

include tools/checks_sim.mk

.PHONY: checks checks-bad check-scan check-scan-replica check-scan-top check-flat-timing check-flat-timing-estimate \
  check-vt check-floorplan check-spares check-ir

checks: check-scan check-reset-x check-flat-timing check-vt check-floorplan check-spares check-ir

# Scan shift through every chain
check-scan: check-scan-replica check-scan-top

# The simulator is the make include's, or Verilator where it names none.
SCAN_FLAGS = $(CHECK_FLAGS) --threads $(CHECK_THREADS) $(if $(SCAN_SIMULATOR),--simulator "$(SCAN_SIMULATOR)")

check-scan-replica:
	python3 tests/scan_shift.py $(SCAN_FLAGS) --level lpm_replica --stage $(CHECK_STAGE)

check-scan-top:
	python3 tests/scan_shift.py $(SCAN_FLAGS) --level elgafar_lpm --stage $(CHECK_STAGE)

# Flat timing, insertion and skew on the stage's SPEF
check-flat-timing:
	python3 tests/flat_timing.py $(CHECK_FLAGS) --stage $(CHECK_STAGE) --threads $(CHECK_THREADS)

# Flat timing on placement estimates, for stages that have no SPEF yet
check-flat-timing-estimate:
	python3 tests/flat_timing.py $(CHECK_FLAGS) --stage $(CHECK_STAGE) --threads $(CHECK_THREADS) --estimate

# SLVT share of each level
check-vt:
	python3 tests/vt_share.py $(CHECK_FLAGS) --stage $(CHECK_STAGE)

# Replica utilization and channels between replicas
check-floorplan:
	python3 tests/utilization_channels.py $(CHECK_FLAGS) --stage $(CHECK_STAGE)

# Spare share, reach and connections
check-spares:
	python3 tests/spare_cells.py $(CHECK_FLAGS) --stage $(CHECK_STAGE)

# IR drop over both levels, from the sign-off reports
check-ir:
	python3 tests/ir_sum.py --replica $(BUILD)/signoff_lpm_replica/report.json \
	  --top $(BUILD)/signoff_elgafar_lpm/report.json

# Bad inputs
# Each target damages a copy of an input under $(BAD) and passes only when its check fails on it for the expected
# reason.
BAD_STAGE ?= 3_place

define must_fail
$(1) > $(BAD)/$(strip $(2)).log 2>&1; status=$$?; cat $(BAD)/$(strip $(2)).log; \
test $$status -ne 0 && grep -q '^CHECK $(strip $(2)) FAIL: .*$(strip $(3))' $(BAD)/$(strip $(2)).log
endef

.PHONY: check-scan-bad check-reset-x-bad check-flat-timing-bad check-vt-bad check-floorplan-bad check-spares-bad \
  check-ir-bad

checks-bad: check-scan-bad check-reset-x-bad check-flat-timing-bad check-vt-bad check-floorplan-bad \
  check-spares-bad check-ir-bad

# Hold one replica flop out of shift: its scan enable is tied low, which the chain trace can't see
TIE_SCAN_ENABLE = s/(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()([^)]*)\)/++$$count == 1000 ? "$${1}1\x27b0)" : "$$1$$2)"/ge

check-scan-bad:
	mkdir -p $(BAD)
	perl -0pe '$(TIE_SCAN_ENABLE)' $(BUILD)/lpm_replica/$(BAD_STAGE).v > $(BAD)/lpm_replica_scan.v
	! cmp -s $(BUILD)/lpm_replica/$(BAD_STAGE).v $(BAD)/lpm_replica_scan.v
	$(call must_fail,python3 tests/scan_shift.py $(SCAN_FLAGS) --level lpm_replica --stage $(BAD_STAGE) \
	  --netlist $(BAD)/lpm_replica_scan.v --work $(BAD)/scan_lpm_replica,scan_shift,wrong bits)

# Leave irq without its reset
check-reset-x-bad:
	mkdir -p $(BAD)/rtl
	sed '/irq <= 1.b0;/d' rtl/lpm_top_apb.sv > $(BAD)/rtl/lpm_top_apb.sv
	! cmp -s rtl/lpm_top_apb.sv $(BAD)/rtl/lpm_top_apb.sv
	$(call must_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x \
	  RESET_X_DIR=$(BAD)/reset_x RESET_X_RTL="$(patsubst rtl/lpm_top_apb.sv,$(BAD)/rtl/lpm_top_apb.sv,$(BENCH_RTL))",\
	  reset_x,unknown control outputs)

# Drop the second half of the replica's nets from its parasitics, cut a file short, then leave them out
check-flat-timing-bad:
	python3 tests/estimate_spef.py $(CHECK_FLAGS) --level lpm_replica --stage 4_cts --work $(BAD)
	python3 tests/estimate_spef.py $(CHECK_FLAGS) --level elgafar_lpm --stage 4_cts --work $(BAD)
	half=$$(( $$(grep -c '^\*D_NET' $(BAD)/lpm_replica_4_cts_estimate.spef) / 2 )); \
	awk -v half=$$half '/^\*D_NET/ { count++ } count > half { exit } { print }' \
	  $(BAD)/lpm_replica_4_cts_estimate.spef > $(BAD)/lpm_replica_half.spef
	$(call must_fail,python3 tests/flat_timing.py $(CHECK_FLAGS) --stage 4_cts --threads $(CHECK_THREADS) \
	  --work $(BAD)/flat_half $(foreach corner,SS FF,--spef lpm_replica:$(corner)=$(BAD)/lpm_replica_half.spef \
	  --spef elgafar_lpm:$(corner)=$(BAD)/elgafar_lpm_4_cts_estimate.spef),flat_timing,loaded nets have no parasitics)
	head -c $$(( $$(stat -c %s $(BAD)/lpm_replica_4_cts_estimate.spef) / 2 )) \
	  $(BAD)/lpm_replica_4_cts_estimate.spef > $(BAD)/lpm_replica_cut.spef
	$(call must_fail,python3 tests/flat_timing.py $(CHECK_FLAGS) --stage 4_cts --threads $(CHECK_THREADS) \
	  --work $(BAD)/flat_cut $(foreach corner,SS FF,--spef lpm_replica:$(corner)=$(BAD)/lpm_replica_cut.spef \
	  --spef elgafar_lpm:$(corner)=$(BAD)/elgafar_lpm_4_cts_estimate.spef),flat_timing,exited with)
	$(call must_fail,python3 tests/flat_timing.py $(CHECK_FLAGS) --stage $(BAD_STAGE) --threads $(CHECK_THREADS) \
	  --work $(BAD)/flat_missing,flat_timing,no SPEF)

# Make every RVT cell of the replica an SLVT cell
check-vt-bad:
	mkdir -p $(BAD)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/lpm_replica/$(BAD_STAGE).v > $(BAD)/lpm_replica_vt.v
	$(call must_fail,python3 tests/vt_share.py $(CHECK_FLAGS) --stage $(BAD_STAGE) \
	  --netlist lpm_replica=$(BAD)/lpm_replica_vt.v,vt_share,SLVT cells)

# Take the hash ways out of the replica and move u_replica1 5 um east
check-floorplan-bad:
	mkdir -p $(BAD)
	grep -v ' fakeram_256x128 ' $(BUILD)/lpm_replica/$(BAD_STAGE).def > $(BAD)/lpm_replica_floorplan.def
	perl -pe 's/^(\s*- u_replica1 lpm_replica \+ \w+ \( )(\d+)/$$1 . ($$2 + 5000)/e' \
	  $(BUILD)/elgafar_lpm/$(BAD_STAGE).def > $(BAD)/elgafar_lpm_floorplan.def
	$(call must_fail,python3 tests/utilization_channels.py $(CHECK_FLAGS) --stage $(BAD_STAGE) \
	  --replica-def $(BAD)/lpm_replica_floorplan.def --top-def $(BAD)/elgafar_lpm_floorplan.def,\
	  utilization_channels,utilization .* channel)

# Move the spare NAND2 cells of the replica's east half to its west edge
check-spares-bad:
	mkdir -p $(BAD)
	perl -pe 's/^(\s*- spare_\S*nand2\S* \S+ \+ \w+ \( )(\d+)/$$1 . ($$2 > 80000 ? 1080 : $$2)/e' \
	  $(BUILD)/lpm_replica/$(BAD_STAGE).def > $(BAD)/lpm_replica_spares.def
	$(call must_fail,python3 tests/spare_cells.py $(CHECK_FLAGS) --stage $(BAD_STAGE) --level lpm_replica \
	  --def $(BAD)/lpm_replica_spares.def,spare_cells,no spare NAND2)

# Give the levels drops that add up to 3.4%, then take the top's report away
check-ir-bad:
	mkdir -p $(BAD)
	python3 -c 'import json; [json.dump({"checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": value}}}}, \
	  open(path, "w")) for path, value in (("$(BAD)/replica_ir.json", 0.5), ("$(BAD)/top_ir.json", 2.9))]'
	$(call must_fail,python3 tests/ir_sum.py --replica $(BAD)/replica_ir.json --top $(BAD)/top_ir.json,\
	  ir_sum,add up to 3.400%)
	$(call must_fail,python3 tests/ir_sum.py --replica $(BAD)/replica_ir.json --top $(BAD)/missing_report.json,\
	  ir_sum,is missing)
