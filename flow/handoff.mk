# Hand-off views

HANDOFF_DIR ?= $(LEVEL_DIR)/handoff
HANDOFF_WORK_DIR ?= $(LEVEL_DIR)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(LEVEL)_$(mode)_%.lib))
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(LEVEL)_%.spef)
HANDOFF_CONSTRAINTS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(LEVEL)_%.sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .lef .v) $(HANDOFF_MODELS) $(HANDOFF_SPEFS) \
	$(HANDOFF_CONSTRAINTS) $(HANDOFF_DIR)/edge_pins.csv
MODEL_SDC_DIR := $(HANDOFF_WORK_DIR)/model_sdc
MODEL_SDC := $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_FILES)))
FINAL_FILES := $(addprefix $(FINAL_DIR)/,10_final.odb final.v final.def final.gds)
HANDOFF_SETTINGS := $(HANDOFF_WORK_DIR)/settings.txt

# Cell views of the checks, the same as the flow and sign-off read, macros last
HANDOFF_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_MASTERS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
HANDOFF_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_MASTERS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)

.PHONY: handoff handoff-views check-handoff check-handoff-views

# Stamp the final layout
# The views hang on the content of the final files, which make builds first when they are missing.
$(HANDOFF_WORK_DIR)/final.sums: $(FINAL_FILES) FORCE
	@mkdir -p $(@D)
	@sha1sum $(FINAL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: final layout changed"; fi

# Extract the outline and pin settings
# The pin order and the check read the level's own figures, one name and value a line, so that a view of
# another level fails the check.
HANDOFF_SETTING_NAMES := design level outline aspect_ratio notch_clearance box_width core_margin_x core_margin_y \
	row_height site_width track_pitch_x track_pitch_y pin_pitch pin_layer_vertical pin_layer_horizontal \
	adc_pin_edge adc_pin_offset north_pin_order north_pin_spacing fabric_pin_start

$(HANDOFF_SETTINGS): $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@echo 'source flow/settings.tcl; foreach name {$(HANDOFF_SETTING_NAMES)} \
		{if {[info exists $$name]} {puts "$$name [set $$name]"}}' | tclsh /dev/stdin > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "handoff: $(LEVEL) is $$(sed -n 's/^outline //p' $@)," \
		"its ADC pins on the $$(sed -n 's/^adc_pin_edge //p' $@) edge"

$(HANDOFF_WORK_DIR)/%.sums: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout and netlist
$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_WORK_DIR)/final.sums
	@mkdir -p $(@D)
	@cp $(FINAL_DIR)/final.gds $@

$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_WORK_DIR)/final.sums
	@mkdir -p $(@D)
	@cp $(FINAL_DIR)/final.v $@

$(HANDOFF_DIR)/edge_pins.csv: $(HANDOFF_WORK_DIR)/final.sums scripts/edge_pins.py $(HANDOFF_SETTINGS)
	@mkdir -p $(@D)
	@python3 scripts/edge_pins.py --settings $(HANDOFF_SETTINGS) $(FINAL_DIR)/final.def $@

$(HANDOFF_WORK_DIR)/lef.sums: $(HANDOFF_WORK_DIR)/final.sums flow/write_lef.tcl $(FLOW_SETTINGS)

$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_WORK_DIR)/lef.sums
	@mkdir -p $(@D)
	@echo "handoff: abstract from the final database"
	@HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/write_lef.tcl > $(HANDOFF_WORK_DIR)/lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK_DIR)/lef.log; exit 1; }
	@grep -h "^write_lef: " $(HANDOFF_WORK_DIR)/lef.log

# Constraints for the models
# The timing views leave out the input drivers, which the model would count into every arc, the clock
# ports' too, so the chip's timer would add its own drivers on top.
$(MODEL_SDC): $(MODEL_SDC_DIR)/%: constraints/%
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -n "set_driving_cell" $@ || { echo "handoff: a driving cell is left in $@"; exit 1; }

# Parasitics, one session a corner
$(HANDOFF_CORNERS:%=$(HANDOFF_WORK_DIR)/spef_%.sums): $(HANDOFF_WORK_DIR)/final.sums flow/extract_spef.tcl \
	$(FLOW_SETTINGS)

$(HANDOFF_DIR)/$(LEVEL)_%.spef: $(HANDOFF_WORK_DIR)/spef_%.sums
	@mkdir -p $(@D)
	@echo "handoff: $* corner parasitics"
	@HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/extract_spef.tcl > $(HANDOFF_WORK_DIR)/spef_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK_DIR)/spef_$*.log; exit 1; }
	@grep -h "^handoff: [^ ]* with" $(HANDOFF_WORK_DIR)/spef_$*.log

# Timing views, one session a mode and corner
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK_DIR)/$(mode)_%.sums)): \
	$(HANDOFF_WORK_DIR)/final.sums flow/handoff.tcl $(FLOW_SETTINGS) flow/checks.tcl $(SDC_FILES)

define model_rule
$(HANDOFF_DIR)/$(LEVEL)_$(1)_%.lib: $(HANDOFF_WORK_DIR)/$(1)_%.sums $(HANDOFF_DIR)/$(LEVEL)_%.spef | $(MODEL_SDC)
	@mkdir -p $$(@D)
	@echo "handoff: $(1) mode timing view at the $$* corner"
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(filter %_$(1).sdc,$(MODEL_SDC)) \
		$$(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK_DIR)/$(1)_$$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK_DIR)/$(1)_$$*.log; exit 1; }
	@grep -h "^handoff: .*\.lib\|^worst slack" $(HANDOFF_WORK_DIR)/$(1)_$$*.log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call model_rule,$(mode))))

# Delivered constraints, one session a mode
# The design's constraints are read on the final layout with both corners loaded and written out again,
# with every port budget's reference pin resolved, so the files need no helper script.
$(HANDOFF_MODES:%=$(HANDOFF_WORK_DIR)/sdc_%.sums): $(HANDOFF_WORK_DIR)/final.sums flow/write_sdc.tcl \
	$(FLOW_SETTINGS) flow/checks.tcl $(SDC_FILES)

$(HANDOFF_DIR)/$(LEVEL)_%.sdc: $(HANDOFF_WORK_DIR)/sdc_%.sums $(HANDOFF_SPEFS)
	@mkdir -p $(@D)
	@echo "handoff: $* mode constraints"
	@HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/write_sdc.tcl > $(HANDOFF_WORK_DIR)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK_DIR)/sdc_$*.log; exit 1; }
	@grep -h "^write_sdc: " $(HANDOFF_WORK_DIR)/sdc_$*.log

# Build the views of the level that FINAL_DIR names
handoff: handoff-views

handoff-views: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
		printf "handoff: %-60s %10d bytes\n" $$view $$(stat -c %s $$view); \
	done

# Check the views, then see the check fail on broken copies
# The delivered constraints are read in a plain timer session on the cell views of each corner, and the
# hold that the ADC pins need is held to the figure that the integration notes publish for the level.
CHECK_HANDOFF_ARGS = --settings $(HANDOFF_SETTINGS) --layer-map $(PLATFORM_DIR)/sg13g2.map --notes doc/integration.rst \
	--timer "$(TIMER)" \
	--scratch $(HANDOFF_WORK_DIR) $(HANDOFF_SLOW_LIBS:%=--liberty slow=%) $(HANDOFF_FAST_LIBS:%=--liberty fast=%)

# The other level's views of its outline
# A copy of this level's views with the other level's abstract, layout or pin order must fail. The other
# level's views are built when they are missing, and older ones serve as well, since every view of that
# outline must fail.
OTHER_LEVEL := $(filter-out $(LEVEL),$(LEVELS))
OTHER_LEVEL_DIR := $(if $(filter wetland_demux,$(OTHER_LEVEL)),build,build/$(OTHER_LEVEL))
OTHER_HANDOFF_DIR ?= $(OTHER_LEVEL_DIR)/handoff
OTHER_VIEWS := $(addprefix $(OTHER_HANDOFF_DIR)/,$(OTHER_LEVEL).lef $(OTHER_LEVEL).gds edge_pins.csv)
ifeq ($(abspath $(OTHER_HANDOFF_DIR)),$(abspath $(HANDOFF_DIR)))
$(error OTHER_HANDOFF_DIR is $(HANDOFF_DIR), the folder of this level's own views)
endif

# Name this level as the other one of the inner run, which would otherwise inherit OTHER_HANDOFF_DIR from
# the command line and call itself again for the pin order, whose file name the levels share.
$(OTHER_VIEWS):
	$(MAKE) --no-print-directory LEVEL=$(OTHER_LEVEL) FLOW_DIR=$(OTHER_LEVEL_DIR)/flow FINAL_DIR=$(OTHER_LEVEL_DIR)/flow \
		RESULTS_DIR=$(OTHER_LEVEL_DIR)/flow HANDOFF_DIR=$(OTHER_HANDOFF_DIR) \
		HANDOFF_WORK_DIR=$(OTHER_LEVEL_DIR)/handoff_work OTHER_HANDOFF_DIR=$(HANDOFF_DIR) $@

# Check the views of the level that FINAL_DIR names
check-handoff: check-handoff-views

check-handoff-views: handoff-views $(HANDOFF_SETTINGS) $(OTHER_VIEWS)
	@python3 scripts/check_handoff.py $(CHECK_HANDOFF_ARGS) $(HANDOFF_DIR)
	@python3 scripts/check_handoff.py --broken $(CHECK_HANDOFF_ARGS) $(addprefix --other ,$(OTHER_VIEWS)) $(HANDOFF_DIR)
