# Hand-off views and the base-layer XOR

# Stepping and its databases
# A0 is read from the flow's own folders, and B0 from the ECO stage's, which holds the same file names. The hand-off
# packs databases that exist already and runs no stage before them, so run the flow (or the B0 ECO) first.
HANDOFF_STEPPING ?= A0
HANDOFF_SOURCE_A0 ?= $(BUILD)
HANDOFF_SOURCE_B0 ?= $(BUILD)/b0
HANDOFF_REPLICA = $(HANDOFF_SOURCE_$(HANDOFF_STEPPING))/lpm_replica
HANDOFF_TOP = $(HANDOFF_SOURCE_$(HANDOFF_STEPPING))/elgafar_lpm
HANDOFF = $(BUILD)/handoff/$(HANDOFF_STEPPING)
HANDOFF_CORNERS = SS TT FF

# The views are written under the top's folder, where the top's settings apply.
HANDOFF_VIEWS = $(BUILD)/elgafar_lpm/handoff_$(HANDOFF_STEPPING)

.PHONY: handoff xor-base-layers xor-base-layers-bad

handoff: $(HANDOFF)/README.rst

# Stop on an input that is missing or older than its level's final DEF
fresh = test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
  test ! $(1) -ot $(2) || { echo "handoff: $(1) is older than $(2)"; exit 1; }

# Top timing views, one session a corner
# The top's final stage writes SS and FF parasitics from the kit's one set of extraction rules, so TT reads the SS file.
define top_view
set -o pipefail; LEVEL=elgafar_lpm VIEW_CORNER=$(1) VIEW_DB=$(HANDOFF_TOP)/7_eco.odb VIEW_OUT=$(@D) \
  VIEW_SPEF=$(HANDOFF_TOP)/6_final_$(2).spef VIEW_REPLICA_LIB=$(HANDOFF_REPLICA)/views/lpm_replica_$(1).lib \
  $(PNR) flow/elgafar_lpm/handoff_views.tcl 2>&1 | tee $(@D)/views_$(1).log
endef

$(HANDOFF_VIEWS)/views.done: $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final_SS.spef $(HANDOFF_TOP)/6_final_FF.spef \
  $(HANDOFF_REPLICA)/6_final.def flow/elgafar_lpm/handoff_views.tcl flow/elgafar_lpm/handoff_sdc.tcl \
  flow/elgafar_lpm/read_design.tcl flow/common.tcl $(wildcard flow/sdc/elgafar_lpm_*.sdc)
	mkdir -p $(@D)
	test -s $(HANDOFF_TOP)/7_eco.odb || { echo "handoff: $(HANDOFF_TOP)/7_eco.odb is missing"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call fresh,$(HANDOFF_REPLICA)/views/lpm_replica_$(corner).lib,$(HANDOFF_REPLICA)/6_final.def);)
	$(call top_view,SS,SS)
	$(call top_view,TT,SS)
	$(call top_view,FF,FF)
	set -o pipefail; LEVEL=elgafar_lpm VIEW_DB=$(HANDOFF_TOP)/7_eco.odb VIEW_OUT=$(@D) \
	  VIEW_REPLICA_LIB=$(HANDOFF_REPLICA)/views/lpm_replica_SS.lib \
	  $(PNR) flow/elgafar_lpm/handoff_sdc.tcl 2>&1 | tee $(@D)/sdc.log
	touch $@

# Hand-off folder
$(HANDOFF)/README.rst: $(HANDOFF_VIEWS)/views.done $(HANDOFF_TOP)/6_final.v $(HANDOFF_REPLICA)/6_final.v \
  $(foreach corner,SS FF,$(HANDOFF_TOP)/6_final_$(corner).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPLICA)/6_final_$(corner).spef) flow/handoff_readme.py
	mkdir -p $(@D)
	$(call fresh,$(HANDOFF_TOP)/6_final.gds,$(HANDOFF_TOP)/6_final.def)
	cp $(HANDOFF_TOP)/6_final.gds $(@D)/elgafar_lpm.gds
	cp $(HANDOFF_VIEWS)/elgafar_lpm.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/elgafar_lpm_$(corner).lib) \
	  $(HANDOFF_VIEWS)/elgafar_lpm_func.sdc $(HANDOFF_VIEWS)/elgafar_lpm_shift.sdc $(@D)/
	cp $(HANDOFF_TOP)/6_final.v $(@D)/elgafar_lpm.v
	cp $(HANDOFF_TOP)/6_final_SS.spef $(@D)/elgafar_lpm_SS.spef
	cp $(HANDOFF_TOP)/6_final_SS.spef $(@D)/elgafar_lpm_TT.spef
	cp $(HANDOFF_TOP)/6_final_FF.spef $(@D)/elgafar_lpm_FF.spef
	cp $(HANDOFF_REPLICA)/views/lpm_replica.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPLICA)/views/lpm_replica_$(corner).lib) $(@D)/
	cp $(HANDOFF_REPLICA)/6_final.v $(@D)/lpm_replica.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_REPLICA)/6_final_$(corner).spef $(@D)/lpm_replica_$(corner).spef;)
	python3 flow/handoff_readme.py --folder $(@D) --stepping $(HANDOFF_STEPPING) --top $(HANDOFF_TOP) \
	  --replica $(HANDOFF_REPLICA)

# Base-layer XOR of the two steppings, level by level
# The layer numbers come from the kit's layer map, and every layer below M1 must be equal.
ASAP7_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
PYTHON_EXE ?= python3
XOR_THREADS ?= 4
XOR_A0_REPLICA ?= $(HANDOFF_SOURCE_A0)/lpm_replica/6_final.gds
XOR_B0_REPLICA ?= $(HANDOFF_SOURCE_B0)/lpm_replica/6_final.gds
XOR_A0_TOP ?= $(HANDOFF_SOURCE_A0)/elgafar_lpm/6_final.gds
XOR_B0_TOP ?= $(HANDOFF_SOURCE_B0)/elgafar_lpm/6_final.gds
XOR = $(PYTHON_EXE) tests/xor_base_layers.py --layer-map $(ASAP7_LAYER_MAP) --threads $(XOR_THREADS)

xor-base-layers:
	mkdir -p $(BUILD)/handoff
	set -o pipefail; $(XOR) --pair lpm_replica $(XOR_A0_REPLICA) $(XOR_B0_REPLICA) \
	  --pair elgafar_lpm $(XOR_A0_TOP) $(XOR_B0_TOP) 2>&1 | tee $(BUILD)/handoff/xor_base_layers.log

# Move one replica cell by a site in a copy of its GDS
xor-base-layers-bad:
	mkdir -p $(BAD)
	$(PYTHON_EXE) tests/shift_instance.py --input $(XOR_A0_REPLICA) --output $(BAD)/lpm_replica_shifted.gds
	$(call must_fail,$(XOR) --pair lpm_replica $(XOR_A0_REPLICA) $(BAD)/lpm_replica_shifted.gds,\
	  xor_base_layers,lpm_replica differs on)
