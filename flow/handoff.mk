# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_CONSTRAINTS := $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FILES)))
MODEL_SDC_DIR := $(FLOW_DIR)/model_sdc
MODEL_SDC := $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_FILES)))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef) \
	$(HANDOFF_CONSTRAINTS) $(HANDOFF_DIR)/edge_pins.csv

.PHONY: handoff check-handoff

# Layout and netlist
# The copies hang on the database too, since make does not see the final stage rewrite its views.
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/10_final.odb
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.v $(FLOW_DIR)/10_final.odb
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/edge_pins.csv: $(FLOW_DIR)/final.def $(FLOW_DIR)/10_final.odb scripts/edge_pins.py
	@mkdir -p $(@D)
	@python3 scripts/edge_pins.py $< $@

$(FLOW_DIR)/handoff_lef.sums: $(FLOW_DIR)/10_final.odb flow/write_lef.tcl flow/settings.tcl

$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_DIR)/handoff_lef.sums
	@mkdir -p $(@D)
	@echo "handoff: abstract from the final database"
	@HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/write_lef.tcl > $(FLOW_DIR)/handoff_lef.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/handoff_lef.log; exit 1; }
	@grep -h "^write_lef: " $(FLOW_DIR)/handoff_lef.log

# Constraints
$(HANDOFF_CONSTRAINTS): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	@cp $< $@

# The timing views leave out the input drivers, which the model would count into every arc, the clock
# ports' too, so the chip's timer would add its own drivers on top.
$(MODEL_SDC): $(MODEL_SDC_DIR)/%: constraints/%
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -n "set_driving_cell" $@ || { echo "handoff: a driving cell is left in $@"; exit 1; }

# Timing views and parasitics, one session a corner
$(FLOW_DIR)/handoff_slow.sums $(FLOW_DIR)/handoff_fast.sums: $(FLOW_DIR)/10_final.odb flow/handoff.tcl \
	flow/settings.tcl flow/checks.tcl $(SDC_FILES)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/handoff_%.sums | $(MODEL_SDC)
	@mkdir -p $(@D)
	@echo "handoff: $* corner timing view and parasitics"
	@HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(MODEL_SDC_DIR)/$(TOP)_func.sdc \
		$(LAYOUT) flow/handoff.tcl > $(FLOW_DIR)/handoff_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff_$*.log; exit 1; }
	@grep -h "^handoff: \|^worst slack" $(FLOW_DIR)/handoff_$*.log

$(HANDOFF_DIR)/$(TOP)_slow.spef: $(HANDOFF_DIR)/$(TOP)_slow.lib
$(HANDOFF_DIR)/$(TOP)_fast.spef: $(HANDOFF_DIR)/$(TOP)_fast.lib

handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
		printf "handoff: %-44s %12d bytes\n" $$view $$(stat -c %s $$view); \
	done

# Check the views, then see the check fail on broken copies
check-handoff: handoff
	@python3 scripts/check_handoff.py $(HANDOFF_DIR)
	@python3 scripts/check_handoff.py --broken $(HANDOFF_DIR)
