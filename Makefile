# Elgafar-LPM build

BUILD ?= build
THREADS ?= 6
SIGNOFF ?= signoff

include tools/tools.mk
include flow/lpm_replica/settings.mk
include flow/elgafar_lpm/settings.mk
include tb/bench.mk
include tools/sim.mk
include tests/checks.mk
include flow/handoff.mk
include eco/b0.mk
include eco/b0_layout.mk

REPLICA := $(BUILD)/lpm_replica
TOP_LEVEL := $(BUILD)/elgafar_lpm

.PHONY: all test ci model-test bench replica top views early signoff-function pictures kept

all: replica top

# Reference model and vectors
model-test:
	python3 tests/test_model.py

# Testbench in Verilator
bench: bench-verilator

# Replica through placement, with its checks and the view the top reads
replica: $(REPLICA)/3_place.checked $(REPLICA)/1_synth.eq $(REPLICA)/3_place.eq

views: $(REPLICA)/views/views.done

# The views come from one run, which the top's synthesis and layout wait for
$(addprefix $(REPLICA)/views/,lpm_replica.lef lpm_replica_SS.lib lpm_replica_TT.lib lpm_replica_FF.lib): $(REPLICA)/views/views.done ;

# Top through placement
top: views $(TOP_LEVEL)/3_place.checked

# Pictures of the placed levels
PICTURE_WIDTH ?= 800
pictures: $(REPLICA)/3_place.png $(TOP_LEVEL)/3_place.png

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/picture.tcl
	LEVEL=$* $(level_environment) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl

# Sign-off groups that need no layout
signoff-function:
	$(SIGNOFF) run signoff/lpm_replica.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function_lpm_replica
	$(SIGNOFF) run signoff/elgafar_lpm.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function_elgafar_lpm

# Constraints and taps before routing, on the placed replica and the synthesized top
early: $(REPLICA)/3_place.odb $(TOP_LEVEL)/1_synth.v
	$(SIGNOFF) run signoff/lpm_replica.toml --early $(REPLICA)/3_place.def --out $(BUILD)/signoff_early_lpm_replica
	$(SIGNOFF) run signoff/elgafar_lpm.toml --early $(TOP_LEVEL)/1_synth.v --out $(BUILD)/signoff_early_elgafar_lpm

# Cells and nets that the B0 stepping needs, in the placed replica and the synthesized top
kept: $(REPLICA)/3_place.odb $(TOP_LEVEL)/1_synth.v
	python3 tests/check_kept.py --replica $(REPLICA)/1_synth.v --replica $(REPLICA)/3_place.v --top $(TOP_LEVEL)/1_synth.v

# Everything that CI runs
ci: model-test signoff-function check-reset-x check-reset-walk replica kept early

test: ci

# Replica layout after placement, sign-off and the views the top reads
.PHONY: replica-cts replica-route replica-final replica-views replica-signoff

replica-cts: $(REPLICA)/4_cts.odb

replica-route: $(REPLICA)/5_route.odb

replica-final: $(REPLICA)/7_eco.odb $(REPLICA)/6_final.gds $(REPLICA)/6_final.png

replica-views: $(REPLICA)/views/views.done

replica-signoff: replica-final
	$(SIGNOFF) run signoff/lpm_replica.toml --out $(BUILD)/signoff_lpm_replica

# Top clock tree, routing, final views and GDS
include tools/top.mk

top-cts: $(TOP_LEVEL)/4_cts.odb
top-route: $(TOP_LEVEL)/5_route.odb
top-final: $(TOP_LEVEL)/7_eco.odb $(TOP_LEVEL)/6_final.gds

.PHONY: top-cts top-route top-final

# Whole sign-off from a clean checkout
# Both steppings of both levels go to GDS, then each is checked by the sign-off command in a run of its own, the replica ahead of its top
# because the top's run reads its verdict. The design's own checks of both steppings, the base-layer XOR and the
# hand-off views of both steppings follow, the hand-off last because it reads the sign-off runs' extraction. A
# failure is noted and the later steps still run. SIGNOFF_FLAGS=--record writes the runs' figures into
# runs/signoff.csv, and --release applies the release bars.
.PHONY: signoff
signoff: replica-final replica-views top-final b0-layout b0-designs
	rm -f $(BUILD)/signoff.failed
	$(SIGNOFF) run signoff/lpm_replica.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_lpm_replica || touch $(BUILD)/signoff.failed
	$(SIGNOFF) run signoff/elgafar_lpm.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_elgafar_lpm || touch $(BUILD)/signoff.failed
	$(MAKE) b0-signoff || touch $(BUILD)/signoff.failed
	$(MAKE) -k checks CHECK_STAGE=6_final || touch $(BUILD)/signoff.failed
	$(MAKE) -k checks CHECK_STAGE=6_final CHECK_STEPPING=B0 || touch $(BUILD)/signoff.failed
	$(MAKE) xor-base-layers || touch $(BUILD)/signoff.failed
	$(MAKE) handoff HANDOFF_STEPPING=A0 || touch $(BUILD)/signoff.failed
	$(MAKE) handoff HANDOFF_STEPPING=B0 || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed
