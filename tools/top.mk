# Top-level recipes

# Stream the top's final layout
# The replica's GDS holds its own copies of the kit's cells, which the shared merge would add to the kit's layouts a
# second time. The top's own merge script keeps one layout for each cell.
$(BUILD)/elgafar_lpm/6_final.gds: $(BUILD)/elgafar_lpm/7_eco.odb $(BUILD)/lpm_replica/6_final.gds flow/elgafar_lpm/gds.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/elgafar_lpm/gds.py -rd def=$(@D)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS) $(BUILD)/lpm_replica/6_final.gds" -rd allow_empty='fakeram.*' 2>&1 | tee $(@D)/6_final_gds.log

# ECO stage of the top
# Each round times the routed layout on the parasitics that the sign-off command extracts from the DEF that the
# round before wrote, and repairs what misses. Round 0 writes the routed layout's DEF, and a round that finds
# nothing to repair, or the round after the last, writes the outputs. The command reads build/elgafar_lpm/6_final.def,
# as its configuration names it, so the stage stops when BUILD is another folder. A failed extraction fails the stage.
$(BUILD)/elgafar_lpm/7_eco.odb: $(BUILD)/elgafar_lpm/6_1_power.odb flow/elgafar_lpm/eco.tcl flow/elgafar_lpm/hold_repair.tcl \
  flow/report_modes.tcl flow/common.tcl \
  $$(SDC_FUNC) $$(SDC_FILES) flow/elgafar_lpm/settings.mk flow/elgafar_lpm/read_design.tcl signoff/elgafar_lpm.toml
	@test "$$(realpath $(BUILD))" = "$$(realpath build)" || \
	  { echo "eco: the sign-off command reads build/elgafar_lpm/6_final.def, and BUILD is $(BUILD)"; exit 1; }
	set -o pipefail; LEVEL=elgafar_lpm ECO_ROUND=0 $(PNR) flow/elgafar_lpm/eco.tcl 2>&1 | tee $(@D)/7_eco.log
	set -o pipefail; for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	  rm -rf $(@D)/7_eco_signoff_$$round; \
	  echo "eco: round $$round extracts the layout in the sign-off command" | tee -a $(@D)/7_eco.log; \
	  $(SIGNOFF) run signoff/elgafar_lpm.toml --only parasitics --out $(@D)/7_eco_signoff_$$round 2>&1 | \
	    tee -a $(@D)/7_eco.log || exit 1; \
	  LEVEL=elgafar_lpm ECO_ROUND=$$round ECO_PARASITICS=$(@D)/7_eco_signoff_$$round/parasitics \
	    $(PNR) flow/elgafar_lpm/eco.tcl 2>&1 | tee -a $(@D)/7_eco.log || exit 1; \
	  if grep -qx done $(@D)/7_eco_round.txt; then exit 0; fi; \
	done; exit 1
