# Top-level recipes

# Stream the top's final layout
# The replica's GDS holds its own copies of the kit's cells, which the shared merge would add to the kit's layouts a
# second time. The top's own merge script keeps one layout for each cell.
$(BUILD)/elgafar_lpm/6_final.gds: $(BUILD)/elgafar_lpm/7_eco.odb $(BUILD)/lpm_replica/6_final.gds flow/elgafar_lpm/gds.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/elgafar_lpm/gds.py -rd def=$(@D)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS) $(BUILD)/lpm_replica/6_final.gds" -rd allow_empty='fakeram.*' 2>&1 | tee $(@D)/6_final_gds.log
