# Tool command lines

SHELL := /bin/bash
.SECONDEXPANSION:

BUILD ?= build
export BUILD
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

SYNTH = gatesyn
PNR = $(level_environment) laypnr -exit -no_init -no_splash -threads $(THREADS)
EQCHECK = eqcheck

# Kit views
# ASAP7_VT names the flavors that synthesis and repair may use (R, L, SL).
ASAP7_VT ?= R L
export ASAP7_VT
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(ASAP7_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SS_LIBS = $(call corner_libs,SS)
export TT_LIBS = $(call corner_libs,TT)
export FF_LIBS = $(call corner_libs,FF)
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Settings of the layout tool's own, which every layout stage reads with the constraints
export LAYOUT_TOOL_TCL = tools/layout.tcl

# Cells that no step may place
# DFFHQx4 has no scan twin, scan flops come only from the layout scripts, and the
# fractional sizes crowd the pins.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
export DONT_USE

# Synthesis
# A level's settings give TOP, RTL_FILES, SDC_FUNC, MACRO_LIBS, MACRO_LEFS, BLACKBOXES,
# KEEP_NAMES and RESET.
$(BUILD)/%/1_synth.v: $$(RTL_FILES) $$(SDC_FUNC) $$(SDC_FILES) $$(MACRO_LIBS) tools/synth.tcl
	mkdir -p $(@D)
	set -o pipefail; \
	SYNTH_TOP="$(TOP)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(SDC_FUNC)" SYNTH_OUT="$(@D)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_KEEP="$(KEEP_NAMES)" SYNTH_RESET="$(RESET)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(or $(SYNTH_EFFORT),high) \
	$(SYNTH) --run-record $(@D)/1_synth_record.json tools/synth.tcl 2>&1 | tee $(@D)/1_synth.log

# Write an equivalence job in a folder and run it
# The arguments are the folder, the reference and the netlist below it (both read with the reference's
# boxes), and any further lines of the job.
define eqcheck_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2)', 'in/$(2).boxes']"; \
	  echo "  - ['in/$(3)', 'in/$(2).boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() $(),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() $(),$(comma) ,$(strip $(CLOCKS)))]"; \
	  $(if $(word 2,$(CLOCKS)),echo "control_rule: off";) \
	  $(4) \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; } > $(1)/job.yaml
	set -o pipefail; cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
endef

comma := ,

# Equivalence of the synthesized netlist
# The checker refuses inputs through a link and in its working folder, so it works in the
# real build folder with its inputs one folder below.
$(BUILD)/%/1_synth.eq: $(BUILD)/%/1_synth.v
	rm -rf $(@D)/eqcheck_synth && mkdir -p $(@D)/eqcheck_synth/in
	cp $(@D)/1_synth_ref.v $(@D)/1_synth_ref.v.boxes $(@D)/1_synth.v $(@D)/eqcheck_synth/in/
	cp -r $(@D)/1_synth_stages $(@D)/eqcheck_synth/in/stages
	$(call eqcheck_job,$(@D)/eqcheck_synth,1_synth_ref.v,1_synth.v)
	touch $@

# Equivalence of the placed netlist
# Scan is held off, and the scan outputs are taken off both designs, because the chains
# that layout stitched have no counterpart in the RTL. The synthesis stages serve as hints,
# since without them the checker found no relation between the registers of five hash ways.
$(BUILD)/%/3_place.eq: $(BUILD)/%/3_place.odb $(BUILD)/%/1_synth.v
	rm -rf $(@D)/eqcheck_place && mkdir -p $(@D)/eqcheck_place/in
	cp -r $(@D)/1_synth_stages $(@D)/eqcheck_place/in/stages
	$(SYNTH) ref --top $(TOP) $(foreach box,$(BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(@D)/eqcheck_place/in/ref.v $(RTL_FILES)
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(@D)/3_place.v > $(@D)/eqcheck_place/in/net.v
	$(call eqcheck_job,$(@D)/eqcheck_place,ref.v,net.v,echo "constants: {scan_en: 0}";)
	touch $@

# Layout stages
# Each stage script lives in flow/LEVEL/ and reads the previous stage's database.
PNR_DEPENDS = $$(SDC_FUNC) $$(SDC_FILES) flow/$$*/settings.mk flow/$$*/read_design.tcl flow/common.tcl $(LAYOUT_TOOL_TCL)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/%/floorplan.tcl $$(wildcard flow/$$*/scan_replace.tcl) $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/floorplan.tcl 2>&1 | tee $(@D)/2_floorplan.log

$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/2_floorplan.odb flow/%/global_place.tcl $$(wildcard flow/$$*/scan_stitch.tcl flow/$$*/spares.tcl) $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/global_place.tcl 2>&1 | tee $(@D)/3_1_global_place.log

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_global_place.odb flow/%/place.tcl $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/place.tcl 2>&1 | tee $(@D)/3_place.log

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/%/cts.tcl flow/report_modes.tcl $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/cts.tcl 2>&1 | tee $(@D)/4_cts.log

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/%/route.tcl flow/report_modes.tcl $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/route.tcl 2>&1 | tee $(@D)/5_route.log

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/%/final.tcl flow/report_modes.tcl $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/final.tcl 2>&1 | tee $(@D)/6_final.log

$(BUILD)/%/6_1_power.odb: $(BUILD)/%/6_final.odb flow/%/power.tcl flow/leakage.tcl flow/report_modes.tcl $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/power.tcl 2>&1 | tee $(@D)/6_1_power.log

# The ECO round rewrites 6_final.def, .v and the SPEF files, which sign-off and the views read.
$(BUILD)/%/7_eco.odb: $(BUILD)/%/6_1_power.odb flow/%/eco.tcl flow/report_modes.tcl $(PNR_DEPENDS)
	set -o pipefail; LEVEL=$* $(PNR) flow/$*/eco.tcl 2>&1 | tee $(@D)/7_eco.log

# Stream the final layout
# KLayout merges the DEF with the kit's cell layouts through the flow's own scripts. The SRAMs
# have no layout in the kit and stay empty cells.
KLAYOUT = klayout
# CLOCK_VT names a flavor that only the clock tree of a level uses.
CELL_GDS = $(foreach vt,$(sort $(ASAP7_VT) $(CLOCK_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/6_final.gds: $(BUILD)/%/7_eco.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/6_final.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(@D)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/6_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/6_final_gds.log

# Picture of the final layout
$(BUILD)/%/6_final.png: $(BUILD)/%/7_eco.odb flow/picture.tcl
	LEVEL=$* $(level_environment) PICTURE_STAGE=6_final PICTURE_WIDTH=$(or $(PICTURE_WIDTH),800) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl

# Floorplan and scan targets
$(BUILD)/%/3_place.checked: $(BUILD)/%/3_place.odb flow/check_floorplan.tcl
	set -o pipefail; LEVEL=$* CHECK_DB=$< $(PNR) flow/check_floorplan.tcl 2>&1 | tee $(@D)/3_place_check.log
	touch $@

# Abstract and timing views, one session a corner
VIEW_SOURCE ?= 3_place
$(BUILD)/%/views/views.done: $(BUILD)/%/$$(VIEW_SOURCE).odb flow/%/views.tcl $(PNR_DEPENDS)
	mkdir -p $(@D)
	set -o pipefail; for corner in SS TT FF; do \
	  LEVEL=$* VIEW_DB=$< VIEW_CORNER=$$corner $(PNR) flow/$*/views.tcl 2>&1 | tee $(@D)/views_$$corner.log || exit 1; \
	done
	touch $(@D)/*.lef $(@D)/*.lib $@

# Tool versions
versions:
	@$(SYNTH) --version | head -1
	@laypnr -version
	@poppy --version
	@$(EQCHECK) --version

.PHONY: versions
.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_1_global_place.odb $(BUILD)/%/3_place.odb \
  $(BUILD)/%/4_cts.odb $(BUILD)/%/5_route.odb $(BUILD)/%/6_final.odb $(BUILD)/%/6_1_power.odb $(BUILD)/%/7_eco.odb
