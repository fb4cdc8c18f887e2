# Back-end stages

ROUTE_SETTINGS := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/settings_route.tcl flow/checks.tcl
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(KIT_REF)/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_MASTERS:%=$(SRAM_DIR)/lef/%.lef)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(SRAM_DIR)/gds/%.gds)

# The SRAM layouts hold a few empty cells of their own.
GDS_ALLOW_EMPTY := ^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

.PHONY: cts route final

# Stage inputs
$(FLOW_DIR)/7_cts.sums: $(FLOW_DIR)/6_place.odb flow/cts.tcl $(ROUTE_SETTINGS) $(SDC_FILES)
$(FLOW_DIR)/8_grt.sums: $(FLOW_DIR)/7_cts.odb flow/route.tcl $(ROUTE_SETTINGS) $(SDC_FILES)
$(FLOW_DIR)/9_route.sums: $(FLOW_DIR)/8_grt.odb flow/route.tcl $(ROUTE_SETTINGS) $(SDC_FILES)
$(FLOW_DIR)/10_final.sums: $(FLOW_DIR)/9_route.odb flow/finish.tcl $(ROUTE_SETTINGS) $(SDC_FILES)

# Stages
# Global and detailed routing share one script, and the step variable picks its half.
define route_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sums
	@echo "flow: $(1) from flow/$(2).tcl"
	@$(3) RESULTS_DIR=$(FLOW_DIR) $$(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z_]*: " $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call route_stage,7_cts,cts))
$(eval $(call route_stage,8_grt,route,ROUTE_STEP=global))
$(eval $(call route_stage,9_route,route,ROUTE_STEP=detail))
$(eval $(call route_stage,10_final,finish))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/10_final.odb

# Merge the cell and SRAM layouts into the final GDS
# The rule hangs on the database, since make does not see the DEF change when the stage rewrites it.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/10_final.odb flow/stream_gds.py
	@echo "flow: final.gds from final.def"
	@$(KLAYOUT) -zz -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@.new -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(CELL_GDS)" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' -r flow/stream_gds.py \
		> $(FLOW_DIR)/final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep -h "^stream_gds: " $(FLOW_DIR)/final_gds.log

cts: $(FLOW_DIR)/7_cts.odb

route: $(FLOW_DIR)/9_route.odb

final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds
