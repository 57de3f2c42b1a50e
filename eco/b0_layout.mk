# B0 stepping, layout side

B0_REPLICA := $(B0)/lpm_replica
B0_TOP := $(B0)/elgafar_lpm
B0_GATES_MAX ?= 30

# Give the B0 folders the A0 settings
# The settings files name their targets through BUILD, so they are read a second time with BUILD on the B0
# folder, and BUILD and the names that the settings set from it are put back for A0.
b0_a0_build := $(BUILD)
override BUILD := $(B0)
include flow/lpm_replica/settings.mk
include flow/elgafar_lpm/settings.mk
override BUILD := $(b0_a0_build)
replica := $(BUILD)/lpm_replica/%
top := $(BUILD)/elgafar_lpm/%
replica_views := $(BUILD)/lpm_replica/views

# Synthesize the patched copy of the RTL
$(B0_REPLICA)/%: export RTL_FILES = $(addprefix $(B0_COPY)/,rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv \
  rtl/elgafar_lpm.sv rtl/lpm_top_% rtl/lpm_sync.sv rtl/lpm_reset_sync.sv,$(sort $(wildcard rtl/*.sv))))
$(B0_TOP)/%: private RTL_FILES = $(addprefix $(B0_COPY)/,rtl/lpm_pkg.sv rtl/lpm_sync.sv rtl/lpm_reset_sync.sv \
  rtl/lpm_clock_gate.sv rtl/lpm_clock_invert.sv $(sort $(wildcard rtl/lpm_top_*.sv)) rtl/lpm_replica.sv \
  rtl/elgafar_lpm.sv)
$(B0_COPY)/rtl/%.sv: | $(B0)/patched ;
.PRECIOUS: $(B0_COPY)/rtl/%.sv
$(B0_REPLICA)/1_synth.v $(B0_TOP)/1_synth.v: $(B0)/patched

# Read the B0 replica's views at the B0 top
$(B0_TOP)/%: private MACRO_LEFS = $(B0_REPLICA)/views/lpm_replica.lef
$(B0_TOP)/%: private MACRO_LIBS = $(B0_REPLICA)/views/lpm_replica_SS.lib
$(B0_TOP)/%: private MACRO_LIBS_FF = $(B0_REPLICA)/views/lpm_replica_FF.lib
$(addprefix $(B0_REPLICA)/views/,lpm_replica.lef lpm_replica_SS.lib lpm_replica_TT.lib lpm_replica_FF.lib): \
  $(B0_REPLICA)/views/views.done ;

# Change the routed A0 layouts
# Each change starts from its level's last A0 database and writes the routed B0 database under the name that
# the final stage reads. A spare joined to a net more than twice the spare reach away from its nearest cell means
# that the cells of one change lie far apart, which stops the script.
B0_MAX_JOIN ?= 50
# The top's cells join pclk paths that arrive hundreds of ps ahead of the other inputs of their gates, so a longer
# join is allowed there.
B0_TOP_MAX_JOIN ?= 120
# A replica entry's best spare must leave the compare stage the 40 ps (in the SDC's ps) that the plan reserves.
B0_MIN_SLACK ?= 40
b0_layout_inputs = $(wildcard flow/sdc/$(1)_*.sdc) flow/$(1)/settings.mk flow/$(1)/read_design.tcl flow/common.tcl \
  eco/b0_layout.mk

$(B0_REPLICA)/5_route.odb: $(BUILD)/lpm_replica/7_eco.odb flow/lpm_replica/b0_eco.tcl \
  $(call b0_layout_inputs,lpm_replica)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=lpm_replica BUILD=$(B0) B0_START=$< B0_MAX_JOIN=$(B0_MAX_JOIN) B0_MIN_SLACK=$(B0_MIN_SLACK) \
	  $(PNR) flow/lpm_replica/b0_eco.tcl 2>&1 | tee $(@D)/b0_eco.log

# The falling-edge flop's clock AO22 takes about 33 ps of hold from its scan hop at FF, and the hop keeps 12 ps
# more for the change's own wires.
B0_SCAN_HOLD_MIN ?= 45
$(BUILD)/elgafar_lpm/6_final_FF.spef: $(BUILD)/elgafar_lpm/7_eco.odb ;

$(B0_TOP)/5_route.odb: $(BUILD)/elgafar_lpm/7_eco.odb $(BUILD)/elgafar_lpm/6_final_FF.spef flow/elgafar_lpm/b0_eco.tcl \
  $(B0_REPLICA)/views/views.done $(call b0_layout_inputs,elgafar_lpm)
	mkdir -p $(@D)
	set -o pipefail; LEVEL=elgafar_lpm BUILD=$(B0) B0_START=$< B0_MAX_JOIN=$(B0_TOP_MAX_JOIN) \
	  B0_PARASITICS_FF=$(BUILD)/elgafar_lpm/6_final_FF.spef B0_SCAN_HOLD_MIN=$(B0_SCAN_HOLD_MIN) \
	  $(PNR) flow/elgafar_lpm/b0_eco.tcl 2>&1 | tee $(@D)/b0_eco.log

# Extract and report as A0 does
$(B0)/%/6_final.odb: $(B0)/%/5_route.odb flow/%/final.tcl flow/report_modes.tcl flow/common.tcl
	set -o pipefail; LEVEL=$* BUILD=$(B0) $(PNR) flow/$*/final.tcl 2>&1 | tee $(@D)/6_final.log

# Skip the ECO round
# Its timing repair adds and resizes cells, which a metal-only stepping may not do, so the final database
# stands as the last one.
$(B0)/%/7_eco.odb: $(B0)/%/6_final.odb
	cp $< $@

# Write the B0 replica's views, whose abstract must equal A0's
$(B0_REPLICA)/views/views.done: $(B0_REPLICA)/7_eco.odb flow/lpm_replica/views.tcl $(BUILD)/lpm_replica/views/views.done
	mkdir -p $(@D)
	set -o pipefail; for corner in SS TT FF; do \
	  LEVEL=lpm_replica BUILD=$(B0) VIEW_DB=$< VIEW_CORNER=$$corner $(PNR) flow/lpm_replica/views.tcl 2>&1 | \
	    tee $(@D)/views_$$corner.log || exit 1; \
	done
	cmp $(@D)/lpm_replica.lef $(BUILD)/lpm_replica/views/lpm_replica.lef || \
	  { echo "b0: the B0 replica's abstract differs from A0's"; exit 1; }
	touch $(@D)/*.lef $(@D)/*.lib $@

# Stream the B0 top with the B0 replica merged
$(B0_TOP)/6_final.gds: $(B0_TOP)/7_eco.odb $(B0_REPLICA)/6_final.gds flow/elgafar_lpm/gds.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/elgafar_lpm/gds.py -rd def=$(@D)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS) $(B0_REPLICA)/6_final.gds" -rd allow_empty='fakeram.*' 2>&1 | tee $(@D)/6_final_gds.log

# Keep every stage's database
.SECONDARY: $(foreach level,$(B0_REPLICA) $(B0_TOP),$(addprefix $(level)/,1_synth.v 5_route.odb 6_final.odb 7_eco.odb))

.PHONY: b0-replica b0-top b0-layout b0-gates b0-gates-bad b0-signoff

# Both levels to GDS, with the synthesized B0 RTL that equivalence is checked against
b0-replica: $(B0_REPLICA)/1_synth.v $(B0_REPLICA)/6_final.gds $(B0_REPLICA)/views/views.done

b0-top: b0-replica $(B0_TOP)/1_synth.v $(B0_TOP)/6_final.gds

b0-layout: b0-replica b0-top b0-gates

# Spare cells taken by each change
B0_GATES = python3 tests/b0_gates.py --max $(B0_GATES_MAX)

b0-gates: $(B0_REPLICA)/7_eco.odb $(B0_TOP)/7_eco.odb
	$(B0_GATES) --pair lpm_replica $(BUILD)/lpm_replica/6_final.v $(B0_REPLICA)/6_final.v \
	  --pair elgafar_lpm $(BUILD)/elgafar_lpm/6_final.v $(B0_TOP)/6_final.v

# Count a replica change that takes one spare from every group
b0-gates-bad:
	mkdir -p $(BAD)
	perl -pe 's/^(\s*NOR2x1_ASAP7_75t_R spare_\S+ \(\.A\()(spare_\w+_low)\)/$${1}$${2}_moved)/' \
	  $(BUILD)/lpm_replica/6_final.v > $(BAD)/lpm_replica_b0_gates.v
	$(call must_fail,$(B0_GATES) --pair lpm_replica $(BUILD)/lpm_replica/6_final.v $(BAD)/lpm_replica_b0_gates.v,\
	  b0_gates,lpm_replica takes [0-9]* spare cells. above 30)

# Run the sign-off command on both levels of B0, the replica first because the top's run reads its verdict
# A failure is noted and the top's run still goes ahead.
B0_SIGNOFF_ONLY ?=
b0-signoff: b0-layout b0-designs
	rm -f $(B0)/signoff.failed
	$(SIGNOFF) run signoff/lpm_replica_b0.toml -D b0=$(B0) $(SIGNOFF_FLAGS) $(if $(B0_SIGNOFF_ONLY),--only $(B0_SIGNOFF_ONLY)) \
	  --out $(B0)/signoff_lpm_replica || touch $(B0)/signoff.failed
	$(SIGNOFF) run signoff/elgafar_lpm_b0.toml -D b0=$(B0) $(SIGNOFF_FLAGS) $(if $(B0_SIGNOFF_ONLY),--only $(B0_SIGNOFF_ONLY)) \
	  --out $(B0)/signoff_elgafar_lpm || touch $(B0)/signoff.failed
	test ! -e $(B0)/signoff.failed
