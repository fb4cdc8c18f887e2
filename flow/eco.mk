# ECO stages of release 1.1

ECO_PATCH_JSON ?= $(ECO_DIR)/patch/patch.json
ECO_SETTINGS := $(ROUTE_SETTINGS) flow/settings_eco.tcl

.PHONY: eco

$(ECO_FLOW_DIR)/%.sums: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

# Stage inputs
$(ECO_FLOW_DIR)/1_patch.sums: $(FLOW_DIR)/10_final.odb $(ECO_PATCH_JSON) flow/eco_patch.tcl $(ECO_SETTINGS) $(SDC_FILES)
$(ECO_FLOW_DIR)/2_place.sums: $(ECO_FLOW_DIR)/1_patch.odb $(ECO_PATCH_JSON) flow/eco_place.tcl $(ECO_SETTINGS) \
	$(SDC_FILES)
$(ECO_FLOW_DIR)/3_route.sums: $(ECO_FLOW_DIR)/2_place.odb flow/eco_route.tcl $(ECO_SETTINGS) $(SDC_FILES)
$(ECO_FLOW_DIR)/4_repair.sums: $(ECO_FLOW_DIR)/3_route.odb $(ECO_PATCH_JSON) flow/eco_repair.tcl $(ECO_SETTINGS) \
	$(SDC_FILES)
$(ECO_FLOW_DIR)/10_final.sums: $(ECO_FLOW_DIR)/4_repair.odb $(FLOW_DIR)/final.def flow/eco_finish.tcl $(ECO_SETTINGS) \
	$(SDC_FILES)

# Stages
define eco_stage
$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/$(1).sums
	@echo "eco: $(1) from flow/$(2).tcl"
	@RESULTS_DIR=$(FLOW_DIR) ECO_RESULTS_DIR=$(ECO_FLOW_DIR) ECO_PATCH_JSON=$(ECO_PATCH_JSON) $$(LAYOUT) flow/$(2).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z_0-9]*: " $(ECO_FLOW_DIR)/$(1).log || true
endef

$(eval $(call eco_stage,1_patch,eco_patch))
$(eval $(call eco_stage,2_place,eco_place))
$(eval $(call eco_stage,3_route,eco_route))
$(eval $(call eco_stage,4_repair,eco_repair))
$(eval $(call eco_stage,10_final,eco_finish))

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/10_final.odb

# Merge the cell and SRAM layouts into the final GDS, as for release 1.0
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/10_final.odb flow/stream_gds.py
	@echo "eco: final.gds from final.def"
	@$(KLAYOUT) -zz -rd def_file=$(ECO_FLOW_DIR)/final.def -rd gds_file=$@.new -rd "lef_files=$(GDS_LEFS)" \
		-rd "cell_gds=$(CELL_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
		-r flow/stream_gds.py > $(ECO_FLOW_DIR)/final_gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep -h "^stream_gds: " $(ECO_FLOW_DIR)/final_gds.log

eco: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.gds
