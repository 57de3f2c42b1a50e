# Hand-off views and the base-layer XOR

# Stepping and its databases
# A0 is read from the flow's own folders, and B0 from the ECO stage's, which holds the same file names. The hand-off
# packs databases that exist already and runs no stage before them, so run the flow (or the B0 ECO) first.
HANDOFF_STEPPING ?= A0
HANDOFF_SOURCE_A0 ?= $(BUILD)
HANDOFF_SOURCE_B0 ?= $(BUILD)/b0
HANDOFF_SOURCE = $(HANDOFF_SOURCE_$(HANDOFF_STEPPING))
HANDOFF_REPLICA = $(HANDOFF_SOURCE)/lpm_replica
HANDOFF_TOP = $(HANDOFF_SOURCE)/elgafar_lpm
HANDOFF = $(BUILD)/handoff/$(HANDOFF_STEPPING)
HANDOFF_CORNERS = SS TT FF
HANDOFF_LEVELS = lpm_replica elgafar_lpm

# Sign-off's extraction of a level at one corner
# Every SPEF file of the hand-off is a copy of the sign-off run's own extraction of its level and stepping, and
# every timing view is written on it, so run the sign-off command on both levels of the stepping first.
handoff_run = $(HANDOFF_SOURCE)/signoff_$(1)
handoff_spef = $(call handoff_run,$(1))/parasitics/$(2).spef
handoff_spefs = $(wildcard $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))))

# The views are written under each level's folder, where its settings apply, apart from the flow's views that the
# top's layout reads.
HANDOFF_REPLICA_VIEWS = $(BUILD)/lpm_replica/handoff_$(HANDOFF_STEPPING)
HANDOFF_VIEWS = $(BUILD)/elgafar_lpm/handoff_$(HANDOFF_STEPPING)

.PHONY: handoff handoff-extraction xor-base-layers xor-base-layers-bad

handoff: $(HANDOFF)/README.rst

# Stop on an input that is missing or older than its level's final DEF
fresh = test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
  test ! $(1) -ot $(2) || { echo "handoff: $(1) is older than $(2)"; exit 1; }

# Check sign-off's extraction of both levels on every call
handoff-extraction:
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call fresh,$(call handoff_spef,$(level),$(corner)),$(HANDOFF_SOURCE)/$(level)/6_final.def);))
	@echo "handoff: $(HANDOFF_STEPPING) takes $(HANDOFF_CORNERS) parasitics from $(foreach level,$(HANDOFF_LEVELS),$(call handoff_run,$(level)))"

# Replica timing views, one session a corner
$(HANDOFF_REPLICA_VIEWS)/views.done: $(HANDOFF_REPLICA)/6_final.def $(call handoff_spefs,lpm_replica) \
  flow/lpm_replica/views.tcl flow/lpm_replica/read_design.tcl flow/lpm_replica/settings.mk flow/report_modes.tcl \
  flow/common.tcl $(wildcard flow/sdc/lpm_replica_*.sdc) | handoff-extraction
	mkdir -p $(@D)
	test -s $(HANDOFF_REPLICA)/7_eco.odb || { echo "handoff: $(HANDOFF_REPLICA)/7_eco.odb is missing"; exit 1; }
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=lpm_replica VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_REPLICA)/7_eco.odb VIEW_OUT=$(@D) \
	    VIEW_SPEF=$(call handoff_spef,lpm_replica,$$corner) $(PNR) flow/lpm_replica/views.tcl 2>&1 | \
	    tee $(@D)/views_$$corner.log || exit 1; \
	done
	touch $@

# Top timing views, one session a corner
define top_view
set -o pipefail; LEVEL=elgafar_lpm VIEW_CORNER=$(1) VIEW_DB=$(HANDOFF_TOP)/7_eco.odb VIEW_OUT=$(@D) \
  VIEW_SPEF=$(call handoff_spef,elgafar_lpm,$(1)) VIEW_REPLICA_LIB=$(HANDOFF_REPLICA_VIEWS)/lpm_replica_$(1).lib \
  $(PNR) flow/elgafar_lpm/handoff_views.tcl 2>&1 | tee $(@D)/views_$(1).log
endef

$(HANDOFF_VIEWS)/views.done: $(HANDOFF_REPLICA_VIEWS)/views.done $(HANDOFF_TOP)/6_final.def \
  $(call handoff_spefs,elgafar_lpm) flow/elgafar_lpm/handoff_views.tcl flow/elgafar_lpm/handoff_sdc.tcl \
  flow/elgafar_lpm/read_design.tcl flow/common.tcl $(wildcard flow/sdc/elgafar_lpm_*.sdc) | handoff-extraction
	mkdir -p $(@D)
	test -s $(HANDOFF_TOP)/7_eco.odb || { echo "handoff: $(HANDOFF_TOP)/7_eco.odb is missing"; exit 1; }
	$(call top_view,SS)
	$(call top_view,TT)
	$(call top_view,FF)
	set -o pipefail; LEVEL=elgafar_lpm VIEW_DB=$(HANDOFF_TOP)/7_eco.odb VIEW_OUT=$(@D) \
	  VIEW_REPLICA_LIB=$(HANDOFF_REPLICA_VIEWS)/lpm_replica_SS.lib \
	  $(PNR) flow/elgafar_lpm/handoff_sdc.tcl 2>&1 | tee $(@D)/sdc.log
	touch $@

# Hand-off folder
$(HANDOFF)/README.rst: $(HANDOFF_VIEWS)/views.done $(HANDOFF_TOP)/6_final.v $(HANDOFF_REPLICA)/6_final.v \
  flow/handoff_readme.py | handoff-extraction
	mkdir -p $(@D)
	$(call fresh,$(HANDOFF_TOP)/6_final.gds,$(HANDOFF_TOP)/6_final.def)
	cp $(HANDOFF_TOP)/6_final.gds $(@D)/elgafar_lpm.gds
	cp $(HANDOFF_VIEWS)/elgafar_lpm.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/elgafar_lpm_$(corner).lib) \
	  $(HANDOFF_VIEWS)/elgafar_lpm_func.sdc $(HANDOFF_VIEWS)/elgafar_lpm_shift.sdc $(@D)/
	cp $(HANDOFF_TOP)/6_final.v $(@D)/elgafar_lpm.v
	cp $(HANDOFF_REPLICA_VIEWS)/lpm_replica.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPLICA_VIEWS)/lpm_replica_$(corner).lib) $(@D)/
	cp $(HANDOFF_REPLICA)/6_final.v $(@D)/lpm_replica.v
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_spef,$(level),$(corner)) $(@D)/$(level)_$(corner).spef;))
	python3 flow/handoff_readme.py --folder $(@D) --stepping $(HANDOFF_STEPPING) \
	  --top $(HANDOFF_TOP) --top-run $(call handoff_run,elgafar_lpm) \
	  --replica $(HANDOFF_REPLICA) --replica-run $(call handoff_run,lpm_replica)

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
