# Design checks beside sign-off

CHECK_STAGE ?= 6_final
CHECK_THREADS ?= 4
BAD := $(BUILD)/checks/bad

# Stepping
# B0 reads its layouts, its RTL copy and its sign-off runs under $(BUILD)/b0 and writes its results there.
CHECK_STEPPING ?= A0
ifeq ($(CHECK_STEPPING),A0)
CHECK_BUILD = $(BUILD)
else ifeq ($(CHECK_STEPPING),B0)
CHECK_BUILD = $(BUILD)/b0
RESET_BENCH_RTL = $(addprefix $(B0_COPY)/,$(BENCH_RTL) $(B0_NEW_RTL))
RESET_BENCH_MODELS = $(addprefix $(B0_COPY)/,$(BENCH_MODELS))
else
$(error CHECK_STEPPING is A0 or B0, not $(CHECK_STEPPING))
endif
CHECK_FLAGS = --build $(CHECK_BUILD) --stepping $(CHECK_STEPPING)
RESET_X_DIR ?= $(CHECK_BUILD)/checks/reset_x
RESET_WALK_DIR ?= $(CHECK_BUILD)/checks/reset_walk

include tools/checks_sim.mk

.PHONY: checks checks-b0 checks-bad check-scan check-scan-replica check-scan-top check-flat-timing \
  check-flat-timing-estimate check-vt check-floorplan check-spares check-ir check-leakage report-power check-hold

checks: check-scan check-reset-x check-reset-walk check-flat-timing check-vt check-floorplan check-spares check-ir check-leakage

checks-b0:
	$(MAKE) --no-print-directory -k checks CHECK_STEPPING=B0

# Scan shift through every chain
check-scan: check-scan-replica check-scan-top

# The simulator is the make include's, or Verilator where it names none. A later stepping must keep A0's chains.
SCAN_SIMULATION = --threads $(CHECK_THREADS) $(if $(SCAN_SIMULATOR),--simulator "$(SCAN_SIMULATOR)")
SCAN_FLAGS = $(CHECK_FLAGS) $(SCAN_SIMULATION) $(if $(filter-out A0,$(CHECK_STEPPING)),--a0-build $(BUILD))

check-scan-replica:
	python3 tests/scan_shift.py $(SCAN_FLAGS) --level lpm_replica --stage $(CHECK_STAGE)

check-scan-top:
	python3 tests/scan_shift.py $(SCAN_FLAGS) --level elgafar_lpm --stage $(CHECK_STAGE)

# Flat timing, insertion and skew on sign-off's extraction
# Each level of either stepping is read with the parasitics of its own sign-off run.
FLAT_SPEF = $(foreach level,lpm_replica elgafar_lpm,$(foreach corner,SS FF,\
  --spef $(level):$(corner)=$(CHECK_BUILD)/signoff_$(level)/parasitics/$(corner).spef))

check-flat-timing:
	python3 tests/flat_timing.py $(CHECK_FLAGS) --stage $(CHECK_STAGE) --threads $(CHECK_THREADS) $(FLAT_SPEF)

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
# The spares that a later stepping took are listed from its netlists against A0's, and count as ordinary cells.
SPARES_TAKEN = $(CHECK_BUILD)/checks/spares_taken

check-spares:
ifeq ($(CHECK_STEPPING),A0)
	python3 tests/spare_cells.py $(CHECK_FLAGS) --stage $(CHECK_STAGE)
else
	python3 tests/spares_taken.py $(CHECK_FLAGS) --a0-build $(BUILD) --stage $(CHECK_STAGE) --out $(SPARES_TAKEN)
	python3 tests/spare_cells.py $(CHECK_FLAGS) --stage $(CHECK_STAGE) \
	  $(foreach level,lpm_replica elgafar_lpm,--taken $(level)=$(SPARES_TAKEN)/$(level)_taken.txt)
endif

# IR drop over both levels, from the sign-off reports
check-ir:
	python3 tests/ir_sum.py --stepping $(CHECK_STEPPING) --replica $(CHECK_BUILD)/signoff_lpm_replica/report.json \
	  --top $(CHECK_BUILD)/signoff_elgafar_lpm/report.json

# Standard cell leakage, cell mix and clock trees
# corner_libs lists the files of the flavors in ASAP7_VT, which the loop sets to each flavor in turn. Clock trees
# and repair may use all three.
LEAKAGE_VT = R L SL
leakage_libs = $(foreach ASAP7_VT,$(LEAKAGE_VT),$(call corner_libs,$(1)))
LEAKAGE_FLAGS = $(CHECK_FLAGS) --stage $(CHECK_STAGE) --threads $(CHECK_THREADS) $(POWER_TAKEN)
POWER_DIR ?= $(CHECK_BUILD)/checks/power
POWER_TAKEN = $(if $(filter-out A0,$(CHECK_STEPPING)),\
  $(foreach level,lpm_replica elgafar_lpm,--taken $(level)=$(SPARES_TAKEN)/$(level)_taken.txt))

# The limits are half of each level's leakage at SS in release 1.1 (runs/release12_baseline.rst).
LEAKAGE_LIMITS ?= lpm_replica=42107 elgafar_lpm=28491

check-leakage:
	python3 tests/leakage.py $(LEAKAGE_FLAGS) --corner SS --liberty $(call leakage_libs,SS) \
	  $(foreach limit,$(LEAKAGE_LIMITS),--limit-nw $(limit))

report-power:
	mkdir -p $(POWER_DIR)
	set -o pipefail; python3 tests/leakage.py $(LEAKAGE_FLAGS) --corner SS --liberty $(call leakage_libs,SS) \
	  | tee $(POWER_DIR)/leakage_SS.txt
	set -o pipefail; python3 tests/leakage.py $(LEAKAGE_FLAGS) --corner TT --liberty $(call leakage_libs,TT) \
	  | tee $(POWER_DIR)/leakage_TT.txt
	set -o pipefail; python3 tests/cell_mix.py $(CHECK_FLAGS) --stage $(CHECK_STAGE) $(POWER_TAKEN) --out $(POWER_DIR) \
	  | tee $(POWER_DIR)/cell_mix.txt

# Hold cells of the top by cause
# HOLD_LAUNCHERS names a file for the pclk registers that launch one-way paths alone.
check-hold:
	python3 tests/hold_buffers.py --build $(BUILD) --stage $(CHECK_STAGE) $(if $(HOLD_LAUNCHERS),--launchers $(HOLD_LAUNCHERS))

# Endpoint slack after routing, the layout tool's on its own parasitics against sign-off's
# The layout tool also times the layout on sign-off's SPEF, which shows what the timers alone differ by. The top's
# own parasitics are those of its final stage, which its ECO stage replaces with sign-off's, so the top is compared
# before the ECO stage runs. Each input can be named apart, for a layout of another build. ROUTE_SLACK_ESTIMATE
# (placement or global_routing) times the database on its own estimates instead.
ROUTE_SLACK_DB_lpm_replica ?= $(BUILD)/lpm_replica/7_eco.odb
ROUTE_SLACK_DB_elgafar_lpm ?= $(BUILD)/elgafar_lpm/6_final.odb
route_slack_spef = $(or $(ROUTE_SLACK_SPEF_$(1)),$(dir $(ROUTE_SLACK_DB_$(1)))6_final_SS.spef)
route_slack_signoff = $(or $(ROUTE_SLACK_SIGNOFF_$(1)),$(BUILD)/signoff_$(1))

check-route-slack: $(BUILD)/lpm_replica/route_slack.txt $(BUILD)/elgafar_lpm/route_slack.txt

$(BUILD)/%/route_slack.txt: route-slack-always
	set -o pipefail; LEVEL=$* SLACK_DB=$(ROUTE_SLACK_DB_$*) SLACK_OUT=$(@D)/route_slack/own \
	  $(if $(ROUTE_SLACK_ESTIMATE),SLACK_ESTIMATE=$(ROUTE_SLACK_ESTIMATE),SLACK_SPEF=$(call route_slack_spef,$*)) \
	  $(PNR) tests/route_slack.tcl 2>&1 | tee $(@D)/route_slack_own.log
	$(if $(ROUTE_SLACK_ESTIMATE),,set -o pipefail; LEVEL=$* SLACK_DB=$(ROUTE_SLACK_DB_$*) \
	  SLACK_SPEF=$(call route_slack_signoff,$*)/parasitics/SS.spef SLACK_OUT=$(@D)/route_slack/signoff_spef \
	  $(PNR) tests/route_slack.tcl 2>&1 | tee $(@D)/route_slack_signoff_spef.log)
	set -o pipefail; python3 tests/route_slack.py --level $* --layout $(@D)/route_slack/own \
	  $(if $(ROUTE_SLACK_ESTIMATE),,--control $(@D)/route_slack/signoff_spef) \
	  --signoff $(call route_slack_signoff,$*) | tee $@

.PHONY: check-route-slack route-slack-always
route-slack-always:

# Bad inputs
# Each target damages a copy of an input under $(BAD) and passes only when its check fails on it for the expected
# reason.
BAD_STAGE ?= 3_place

# The log is named after the check, or after the fourth argument where one check has several bad inputs.
define must_fail
$(1) > $(BAD)/$(strip $(or $(4),$(2))).log 2>&1; status=$$?; cat $(BAD)/$(strip $(or $(4),$(2))).log; \
test $$status -ne 0 && grep -q '^CHECK $(strip $(2)) FAIL\( on [A-Z][0-9]\)\?: .*$(strip $(3))' \
  $(BAD)/$(strip $(or $(4),$(2))).log
endef

.PHONY: check-scan-bad check-scan-b0-bad check-reset-x-bad check-reset-walk-bad check-flat-timing-bad check-vt-bad check-floorplan-bad \
  check-spares-bad check-ir-bad check-route-slack-bad check-leakage-bad report-power-bad check-hold-bad

checks-bad: check-scan-bad check-scan-b0-bad check-reset-x-bad check-reset-walk-bad check-flat-timing-bad check-vt-bad check-floorplan-bad \
  check-spares-bad check-ir-bad check-leakage-bad report-power-bad check-hold-bad

# Hold one replica flop out of shift: its scan enable is tied low, which the chain trace can't see
TIE_SCAN_ENABLE = s/(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()([^)]*)\)/++$$count == 1000 ? "$${1}1\x27b0)" : "$$1$$2)"/ge

check-scan-bad:
	mkdir -p $(BAD)
	perl -0pe '$(TIE_SCAN_ENABLE)' $(BUILD)/lpm_replica/$(BAD_STAGE).v > $(BAD)/lpm_replica_scan.v
	! cmp -s $(BUILD)/lpm_replica/$(BAD_STAGE).v $(BAD)/lpm_replica_scan.v
	$(call must_fail,python3 tests/scan_shift.py $(SCAN_FLAGS) --level lpm_replica --stage $(BAD_STAGE) \
	  --netlist $(BAD)/lpm_replica_scan.v --work $(BAD)/scan_lpm_replica,scan_shift,wrong bits)

# Take B0's falling-edge flop out of chain 5, which still shifts, one flop shorter than A0's
# The ECO names that flop's clock net u_apb.b0_clock. The next flop takes its scan input, and its own is tied low.
BYPASS_FALLING_FLOP = my ($$out, $$in) = /\.CLK\(\\u_apb\.b0_clock \),\s*\.QN\(([^)]+)\)[^;]*?\.SI\(([^)]+)\)/ \
  or die "no flop on u_apb.b0_clock\n"; s/\.SI\(\Q$$out\E\)/.SI($$in)/g; \
  s/(\.CLK\(\\u_apb\.b0_clock \)[^;]*?\.SI\()\Q$$in\E\)/$${1}1\x27b0)/

check-scan-b0-bad:
	mkdir -p $(BAD)
	perl -0777 -pe '$(BYPASS_FALLING_FLOP)' $(B0_TOP)/6_final.v > $(BAD)/elgafar_lpm_b0_scan.v
	! cmp -s $(B0_TOP)/6_final.v $(BAD)/elgafar_lpm_b0_scan.v
	$(call must_fail,python3 tests/scan_shift.py --build $(B0) --stepping B0 --a0-build $(BUILD) $(SCAN_SIMULATION) \
	  --level elgafar_lpm --stage 6_final --netlist $(BAD)/elgafar_lpm_b0_scan.v --work $(BAD)/scan_b0_elgafar_lpm,\
	  scan_shift,flops where A0 has,scan_shift_b0)

# Leave irq without its reset
check-reset-x-bad:
	mkdir -p $(BAD)/rtl
	sed '/irq <= 1.b0;/d' rtl/lpm_top_apb.sv > $(BAD)/rtl/lpm_top_apb.sv
	! cmp -s rtl/lpm_top_apb.sv $(BAD)/rtl/lpm_top_apb.sv
	$(call must_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x \
	  RESET_X_DIR=$(BAD)/reset_x RESET_BENCH_RTL="$(patsubst rtl/lpm_top_apb.sv,$(BAD)/rtl/lpm_top_apb.sv,$(BENCH_RTL))",\
	  reset_x,unknown control outputs)

# Leave a trie level's used flag without its reset, so that a walk in flight reads on after a core reset
check-reset-walk-bad:
	mkdir -p $(BAD)/rtl
	sed '/used_q <= 1.b0;/d' rtl/lpm_replica_trie_level.sv > $(BAD)/rtl/lpm_replica_trie_level.sv
	! cmp -s rtl/lpm_replica_trie_level.sv $(BAD)/rtl/lpm_replica_trie_level.sv
	$(call must_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-walk \
	  RESET_WALK_DIR=$(BAD)/reset_walk \
	  RESET_BENCH_RTL="$(patsubst rtl/lpm_replica_trie_level.sv,$(BAD)/rtl/lpm_replica_trie_level.sv,$(BENCH_RTL))",\
	  reset_walk,counted after the core reset ended)

# Drop the second half of the replica's nets from its parasitics, cut a file short, then leave them out
check-flat-timing-bad:
	python3 tests/estimate_spef.py --build $(BUILD) --level lpm_replica --stage 4_cts --work $(BAD)
	python3 tests/estimate_spef.py --build $(BUILD) --level elgafar_lpm --stage 4_cts --work $(BAD)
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

# Leave the RVT flops without a view, break a leakage group, name a missing file, then set a limit below the figure
LEAKAGE_BAD = python3 tests/leakage.py $(CHECK_FLAGS) --stage $(BAD_STAGE) --level lpm_replica \
  --threads $(CHECK_THREADS) --corner SS
SEQUENTIAL_RVT = $(filter %/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib,$(call leakage_libs,SS))

check-leakage-bad:
	mkdir -p $(BAD)
	$(call must_fail,$(LEAKAGE_BAD) --liberty $(filter-out $(SEQUENTIAL_RVT),$(call leakage_libs,SS)),\
	  leakage,have no Liberty view,leakage_view)
	sed '0,/^\( *\)when : /s//\1mode : /' $(SEQUENTIAL_RVT) > $(BAD)/sequential_rvt.lib
	! cmp -s $(SEQUENTIAL_RVT) $(BAD)/sequential_rvt.lib
	$(call must_fail,$(LEAKAGE_BAD) --liberty $(filter-out $(SEQUENTIAL_RVT),$(call leakage_libs,SS)) \
	  $(BAD)/sequential_rvt.lib,leakage,unparsed attribute mode in a leakage_power group,leakage_group)
	$(call must_fail,$(LEAKAGE_BAD) --liberty $(call leakage_libs,SS) $(BAD)/missing.lib,leakage,is missing,\
	  leakage_missing)
	$(call must_fail,$(LEAKAGE_BAD) --liberty $(call leakage_libs,SS) --limit-nw lpm_replica=1000,leakage,\
	  above the limit,leakage_limit)

# Give the replica's clock gates no row in the power table
report-power-bad:
	mkdir -p $(BAD)
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(BAD)/power_instances.tsv
	$(call must_fail,python3 tests/cell_mix.py $(CHECK_FLAGS) --stage $(BAD_STAGE) --level lpm_replica \
	  --power lpm_replica=$(BAD)/power_instances.tsv --out $(BAD)/power,cell_mix,missing from the power table)

# Cut the outputs of the top's hold cells whose names end in 7, then end the top's layout halfway through its nets
HOLD_BAD_DEF = $(BUILD)/elgafar_lpm/$(BAD_STAGE).def

check-hold-bad:
	mkdir -p $(BAD)
	perl -pe 's/\(\s*hold\d*7\s+Y\s*\)//g' $(HOLD_BAD_DEF) > $(BAD)/elgafar_lpm_hold_open.def
	! cmp -s $(HOLD_BAD_DEF) $(BAD)/elgafar_lpm_hold_open.def
	$(call must_fail,python3 tests/hold_buffers.py --build $(BUILD) --stage $(BAD_STAGE) \
	  --def $(BAD)/elgafar_lpm_hold_open.def,hold_buffers,is not a connected buffer,hold_buffers_open)
	awk '/^NETS / { start = NR; count = $$2 } start && /^[ \t]*- / { nets++ } \
	  start && nets > count / 2 && /;[ \t]*$$/ { print; exit } { print }' $(HOLD_BAD_DEF) > $(BAD)/elgafar_lpm_hold_cut.def
	$(call must_fail,python3 tests/hold_buffers.py --build $(BUILD) --stage $(BAD_STAGE) \
	  --def $(BAD)/elgafar_lpm_hold_cut.def,hold_buffers,were read,hold_buffers_cut)

# Cut the replica's setup report after its first half
check-route-slack-bad: $(BUILD)/lpm_replica/route_slack.txt
	mkdir -p $(BAD)
	for check in setup hold; do cp $(BUILD)/lpm_replica/route_slack/own_$$check.txt $(BAD)/route_slack_$$check.txt; done
	head -n $$(( $$(wc -l < $(BUILD)/lpm_replica/route_slack/own_setup.txt) / 2 )) \
	  $(BUILD)/lpm_replica/route_slack/own_setup.txt > $(BAD)/route_slack_setup.txt
	$(call must_fail,python3 tests/route_slack.py --level lpm_replica --layout $(BAD)/route_slack \
	  --signoff $(call route_slack_signoff,lpm_replica),route_slack,missing from the layout tool)
