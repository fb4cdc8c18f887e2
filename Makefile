# Wetland-DEMUX build

include tools/tools.mk

# Levels
# Both levels are laid out from one synthesized netlist. The L keeps the folders of the releases before
# the derivative, and every other level builds under a folder of its name. LEVEL picks the level of a
# flow, check or view target.
LEVELS := wetland_demux wetland_demux_rect
LEVEL ?= wetland_demux
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
export LEVEL
LEVEL_DIR := $(if $(filter wetland_demux,$(LEVEL)),build,build/$(LEVEL))

FLOW_DIR := $(LEVEL_DIR)/flow
FINAL_DIR ?= $(FLOW_DIR)

# ID register of the release that the own checks expect after reset
DESIGN_ID ?= 57440002
FLOW_NETLIST ?= $(SYNTH_NETLIST)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
CI_CHECKS ?= lock,design,bench,coverage,mutants,faults

export RESULTS_DIR := $(FLOW_DIR)
export NETLIST := $(FLOW_NETLIST)

.PHONY: all floorplan place reports picture layout-picture check-floorplan peak-table ci signoff signoff-level FORCE

all: place

# Content stamps
# A stamp holds the sums of its stage's inputs and is rewritten only when they change, so a stage reruns
# on new content and never on a new date alone.
$(FLOW_DIR)/%.sums: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

FORCE:

# Stage inputs
FLOW_SETTINGS := flow/settings.tcl flow/levels/$(LEVEL).tcl
$(FLOW_DIR)/1_floorplan.sums: $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS)
$(FLOW_DIR)/2_scan.sums: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
$(FLOW_DIR)/3_macros.sums: $(FLOW_DIR)/2_scan.odb flow/macro_place.tcl $(FLOW_SETTINGS)
$(FLOW_DIR)/4_pins.sums: $(FLOW_DIR)/3_macros.odb flow/pin_place.tcl flow/north_pins.txt $(FLOW_SETTINGS)
$(FLOW_DIR)/5_grid.sums: $(FLOW_DIR)/4_pins.odb flow/power_grid.tcl $(FLOW_SETTINGS)
$(FLOW_DIR)/6_place.sums: $(FLOW_DIR)/5_grid.odb flow/place.tcl flow/pin_place.tcl flow/north_pins.txt flow/scan_stitch.tcl \
	flow/spares.tcl flow/id_ties.tcl flow/checks.tcl $(SDC_FILES) $(FLOW_SETTINGS)

# Stages
# Each stage runs one script of flow/ from the database of the stage before.
define stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sums
	@echo "flow: $(1) from flow/$(2).tcl"
	@RESULTS_DIR=$(FLOW_DIR) $$(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z_]*: " $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call stage,1_floorplan,floorplan))
$(eval $(call stage,2_scan,scan_swap))
$(eval $(call stage,3_macros,macro_place))
$(eval $(call stage,4_pins,pin_place))
$(eval $(call stage,5_grid,power_grid))
$(eval $(call stage,6_place,place))

$(FLOW_DIR)/5_grid.def: $(FLOW_DIR)/5_grid.odb
$(FLOW_DIR)/6_place.def $(FLOW_DIR)/6_place.v: $(FLOW_DIR)/6_place.odb

floorplan: $(FLOW_DIR)/5_grid.odb

place: $(FLOW_DIR)/6_place.odb

# Clock tree, routing and GDS
include flow/route.mk

# Hand-off views
include flow/handoff.mk

# Project checks by simulation
include tools/sim.mk

# Equivalence of the delivered netlist
include tools/equivalence.mk

# Reports
# Timing of each mode at the slow corner, congestion, the peak table and a picture of the placed design.
$(FLOW_DIR)/6_place_func.sums $(FLOW_DIR)/6_place_shift.sums: $(FLOW_DIR)/6_place.odb flow/report.tcl flow/checks.tcl \
	$(SDC_FILES) $(FLOW_SETTINGS)

$(FLOW_DIR)/6_place_%.log: $(FLOW_DIR)/6_place_%.sums
	@echo "flow: report of 6_place in $*"
	@REPORT_STAGE=6_place REPORT_MODE=$* $(LAYOUT) flow/report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^report: \|^worst slack\|^tns" $@

$(FLOW_DIR)/6_place_peak_table.sums: $(FLOW_DIR)/6_place.odb scripts/peak_table_report.tcl $(SDC_FILES) \
	$(FLOW_SETTINGS)
$(FLOW_DIR)/6_place_picture.sums: $(FLOW_DIR)/6_place.def scripts/layout_picture.py

$(FLOW_DIR)/6_place_peak_table.log: $(FLOW_DIR)/6_place_peak_table.sums
	@REPORT_STAGE=6_place $(LAYOUT) scripts/peak_table_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^peak_table: " $@

$(FLOW_DIR)/6_place.png: $(FLOW_DIR)/6_place_picture.sums
	@python3 scripts/layout_picture.py $(addprefix --lef ,$(GDS_LEFS)) $(FLOW_DIR)/6_place.def $@

reports: $(FLOW_DIR)/6_place_func.log $(FLOW_DIR)/6_place_shift.log $(FLOW_DIR)/6_place_peak_table.log

picture: $(FLOW_DIR)/6_place.png

# The pictures of the final layout, its cells by unit and its routing, committed with this rule
# as their generator, doc/layout*.png for the L and doc/layout_rect*.png for the derivative
PICTURE_NAME := $(if $(filter wetland_demux,$(LEVEL)),layout,layout_rect)

layout-picture: $(FLOW_DIR)/final.def scripts/layout_picture.py scripts/layout_picture.tcl
	@python3 scripts/layout_picture.py $(addprefix --lef ,$(GDS_LEFS)) $(FLOW_DIR)/final.def doc/$(PICTURE_NAME).png
	@PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/$(PICTURE_NAME)_routed.png $(LAYOUT_VIEW) scripts/layout_picture.tcl \
		> $(FLOW_DIR)/final_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }
	@grep -h "^layout_picture: " $(FLOW_DIR)/final_picture.log

peak-table: $(FLOW_DIR)/6_place_peak_table.log

# Setup slack by unit at global route
# Worst slack of each unit, the ten worst pairs of launching and capturing units, the SRAM read paths with
# their clock leads, and the detector's and the assignment unit's loops.
$(FLOW_DIR)/8_grt_units.sums: $(FLOW_DIR)/8_grt.odb scripts/timing_by_unit.tcl $(SDC_FILES) $(ROUTE_SETTINGS)

$(FLOW_DIR)/8_grt_units.log: $(FLOW_DIR)/8_grt_units.sums
	@REPORT_STAGE=8_grt $(LAYOUT) scripts/timing_by_unit.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^timing_by_unit: " $@

# The same on the final layout, timed on the slow parasitics of the hand-off views
$(FLOW_DIR)/10_final_units.log: $(FINAL_DIR)/10_final.odb $(HANDOFF_DIR)/$(LEVEL)_slow.spef scripts/timing_by_unit.tcl \
	$(SDC_FILES) $(ROUTE_SETTINGS)
	@REPORT_STAGE=10_final REPORT_SPEF=$(HANDOFF_DIR)/$(LEVEL)_slow.spef $(LAYOUT) scripts/timing_by_unit.tcl > $@.new 2>&1 \
		|| { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^timing_by_unit: " $@

# Fabric clock and AXI port slack of the final layout at the specified fabric period
$(FLOW_DIR)/10_final_fabric.log: $(FINAL_DIR)/10_final.odb $(HANDOFF_DIR)/$(LEVEL)_slow.spef scripts/fabric_timing.tcl \
	$(SDC_FILES) $(FLOW_SETTINGS)
	@REPORT_SPEF=$(HANDOFF_DIR)/$(LEVEL)_slow.spef $(LAYOUT) scripts/fabric_timing.tcl > $@.new 2>&1 \
		|| { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^fabric_timing: " $@

.PHONY: timing-by-unit timing-by-unit-final timing-fabric

timing-by-unit: $(FLOW_DIR)/8_grt_units.log

timing-by-unit-final: $(FLOW_DIR)/10_final_units.log

timing-fabric: $(FLOW_DIR)/10_final_fabric.log

# Power of the final layout by group
# The sign-off power check works at the typical corner, so the groups are read from the typical views.
POWER_RUN ?= build/signoff/$(LEVEL)
TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_MASTERS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)

.PHONY: power-groups

power-groups:
	python3 scripts/power_groups.py --table $(POWER_RUN)/power/instances.tsv --def $(FINAL_DIR)/final.def \
		$(addprefix --liberty ,$(TYPICAL_LIBS))

# Floorplan and scan check
check-floorplan: $(FLOW_DIR)/6_place.def
	@CHECK_DEF=$< $(LAYOUT_VIEW) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
		grep -h "^check_floorplan: " $(FLOW_DIR)/check_floorplan.log; exit $$status

# Floorplan check on broken copies
# Each copy of the placed layout carries one fault: spares missing, a unit without spares, a spare of another
# kind, a spare driving a net or left untied, an ID tie missing, floating or away from its group, two north
# pins swapped, the north pins shifted east, two target pins swapped, the adjacency SRAM moved, a gap between
# the bank columns left open, and a buffer before an SRAM's capture flip-flop. The rectangle adds a row to
# its box, swaps two ADC pins in the south row and moves the strobe off it. The check must fail on every one.
FLOORPLAN_FAULTS := no_spares bare_unit wrong_kind driven_output loose_input id_missing id_floating id_moved \
	id_group_far north_order north_shifted target_order adjacency_moved gap_unblocked sram_output_buffered
FLOORPLAN_FAULTS_wetland_demux_rect := outline_row_added adc_row_order adc_off_edge
FLOORPLAN_BROKEN_DIR := $(LEVEL_DIR)/checks/floorplan

.PHONY: check-floorplan-broken

check-floorplan-broken: $(FLOW_DIR)/6_place.def
	@mkdir -p $(FLOORPLAN_BROKEN_DIR)
	@for fault in $(FLOORPLAN_FAULTS) $(FLOORPLAN_FAULTS_$(LEVEL)); do \
		IN_DEF=$< OUT_DEF=$(FLOORPLAN_BROKEN_DIR)/$$fault.def FAULT=$$fault $(LAYOUT_VIEW) tests/floorplan/break_def.tcl \
			> $(FLOORPLAN_BROKEN_DIR)/$$fault.break.log 2>&1 || { tail -5 $(FLOORPLAN_BROKEN_DIR)/$$fault.break.log; exit 1; }; \
		if CHECK_DEF=$(FLOORPLAN_BROKEN_DIR)/$$fault.def $(LAYOUT_VIEW) scripts/check_floorplan.tcl \
			> $(FLOORPLAN_BROKEN_DIR)/$$fault.log 2>&1; then \
			echo "check-floorplan-broken: $$fault passed where it must fail"; exit 1; fi; \
		grep -q "check_floorplan: FAIL" $(FLOORPLAN_BROKEN_DIR)/$$fault.log \
			|| { tail -5 $(FLOORPLAN_BROKEN_DIR)/$$fault.log; echo "check-floorplan-broken: $$fault stopped without a verdict"; exit 1; }; \
		echo "check-floorplan-broken: $$fault fails as it must: $$(grep -m 1 'check_floorplan: FAIL' $(FLOORPLAN_BROKEN_DIR)/$$fault.log | cut -c 23-)"; \
	done

# Continuous integration
# The flow stops on an unmatched constraint, an unconstrained endpoint, a misplaced macro or a loose
# supply pin. The placed netlist is then proved equal to the RTL and the placed layout is held to its
# limits and to the floorplan. Each step is a target of its own so that the CI script counts them.
CI_STEPS ?= unit sim-monitors ci-function place ci-equivalence ci-early check-floorplan check-floorplan-broken \
	rect-place rect-ci-equivalence rect-ci-early rect-check-floorplan rect-check-floorplan-broken
FLOW_EQ_RUN = $(shell mkdir -p $(FLOW_DIR)/equivalence && cd $(FLOW_DIR)/equivalence && pwd -P)

.PHONY: ci-steps ci-function ci-equivalence ci-early unit

# Run a target on the derivative, as rect-TARGET
rect-%:
	@$(MAKE) --no-print-directory $* LEVEL=wetland_demux_rect

# Unit tests of the twiddle table's fields, the butterfly, the FFT, the channelizer, the back end and the
# control path, each against its golden data
UNIT_TESTS := twiddle butterfly fft chan backend control

unit:
	@for test in $(UNIT_TESTS); do echo "unit: $$test"; bash tests/unit/$$test/run.sh || exit 1; done

ci-steps:
	@echo $(CI_STEPS)

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function

# The checker runs in the flow's own folder, resolved because it refuses symbolic links.
ci-equivalence: $(FLOW_DIR)/6_place.v
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/6_place.v EQ_RUN=$(FLOW_EQ_RUN)

ci-early: $(FLOW_DIR)/6_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_place.def

ci:
	@for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

# Sign-off
# The command judges the final layout, then the project's own checks cover what it does not: the scan
# chains, unknown control outputs after reset, the hand-off views, the delivered netlist's equivalence with
# the RTL, the clock trees and an empty TopMetal2. Each own check is also run once on a broken input, where
# it must fail. The peak table and the fabric clock's slack at its specified period are reported last.
OWN_CHECKS := scan-shift scan-shift-broken xcheck xcheck-broken check-handoff-views equivalence-final \
	equivalence-final-broken clock-trees clock-trees-broken check-sram-inputs check-sram-inputs-broken check-top-metal2 \
	peak-table-final timing-fabric

# Time the clock trees on the extracted parasitics of the hand-off views, which check-handoff-views builds
# first.
CLOCK_SPEF_SLOW = $(HANDOFF_DIR)/$(LEVEL)_slow.spef
CLOCK_SPEF_FAST = $(HANDOFF_DIR)/$(LEVEL)_fast.spef

.PHONY: own-checks check-top-metal2 peak-table-final check-sram-inputs check-sram-inputs-broken

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# Sign off every level from the one synthesis, the L first, then run the bench with the adjacency SRAM's input
# monitors, prove the bench's unobservable mutants once and run the bench on the proofs' counterexample
# mutants, and fail at the end if any level, check or proof failed
signoff:
	@failed=""; for level in $(LEVELS); do \
		echo "signoff: level $$level"; \
		$(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	echo "signoff: SRAM input monitors and mutant proofs"; \
	for target in sim-monitors prove-survivors bench-kills bench-kills-broken; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed at$$failed"; exit 1; fi; \
	echo "signoff: every level passed the sign-off command and its own checks, the SRAM input monitors passed, and every mutant proof held"

signoff-level: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks

own-checks:
	@for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || exit 1; done

# Proofs of the surviving mutants
# Each mutant of tests/cases/mutants that survives the bench and is called unobservable is proved by a miter
# of its unit and a mutated copy, and each miter also meets a mutant that the bench kills, where it must find
# a counterexample. They run outside CI.
FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1200

.PHONY: prove-survivors

prove-survivors:
	python3 tests/formal/prove.py --out $(FORMAL_DIR) --timeout $(FORMAL_TIMEOUT)

# The bench kills each counterexample mutant of the proofs
# Each patch is applied to a copy of the RTL as the proofs apply it, and the bench must end a run of that copy
# with BENCH FAIL; a patch that does not apply, leaves the RTL unchanged, or stops the bench without its
# verdict fails. The broken input is a survivor, which the bench passes.
KILL_DIR ?= $(FORMAL_DIR)/bench_kills
KILL_PATCHES ?= $(shell awk '$$2 == "counterexample" {print $$1}' tests/formal/*/cases.txt)
KILL_SURVIVOR := tests/cases/mutants/req_sync_first_stage_unreset.patch

.PHONY: bench-kills bench-kills-broken

bench-kills:
	@[ -n "$(strip $(KILL_PATCHES))" ] || { echo "bench-kills: no counterexample case in tests/formal"; exit 1; }
	@for patch in $(KILL_PATCHES); do \
		name=$$(basename $$patch .patch); copy=$(KILL_DIR)/$$name; \
		python3 tests/formal/prove.py --mutate $$patch $$copy || exit 1; \
		if $(MAKE) --no-print-directory sim RTL_FILES="$(patsubst rtl/%,$$copy/rtl/%,$(RTL_FILES))" \
			SIM_DIR=$$copy/sim > $$copy/sim.log 2>&1; then \
			echo "bench-kills: $$name passed the bench where it must fail, log $$copy/sim.log"; exit 1; fi; \
		verdict=$$(grep -m 1 "^BENCH FAIL" $$copy/sim.log) \
			|| { tail -5 $$copy/sim.log; echo "bench-kills: $$name stopped the bench without its verdict"; exit 1; }; \
		run=$$(grep -m 1 "^sim: .* failed (exit" $$copy/sim.log | sed 's/^sim: //; s/ failed (exit.*//'); \
		echo "bench-kills: $$name killed by $$run, $$verdict"; \
	done

bench-kills-broken:
	@mkdir -p $(KILL_DIR)
	@$(call expect_failure,bench-kills-broken,$(KILL_DIR)/broken.log,passed the bench where it must fail,\
		$(MAKE) --no-print-directory bench-kills KILL_PATCHES=$(KILL_SURVIVOR) KILL_DIR=$(KILL_DIR)/broken)

# At most one delay cell ahead of each SRAM input, on the final layout and on a copy with two more
check-sram-inputs: $(FINAL_DIR)/final.def
	@CHECK_DEF=$< $(LAYOUT_VIEW) scripts/check_sram_inputs.tcl

check-sram-inputs-broken: $(FINAL_DIR)/final.def
	@mkdir -p $(FLOORPLAN_BROKEN_DIR)
	@IN_DEF=$< OUT_DEF=$(FLOORPLAN_BROKEN_DIR)/sram_input_two_delays.def FAULT=sram_input_two_delays $(LAYOUT_VIEW) \
		tests/floorplan/break_def.tcl > $(FLOORPLAN_BROKEN_DIR)/sram_input_two_delays.break.log 2>&1 \
		|| { tail -5 $(FLOORPLAN_BROKEN_DIR)/sram_input_two_delays.break.log; exit 1; }
	@$(call expect_failure,check-sram-inputs-broken,$(FLOORPLAN_BROKEN_DIR)/sram_input_two_delays.log,\
		more than one delay cell,CHECK_DEF=$(FLOORPLAN_BROKEN_DIR)/sram_input_two_delays.def $(LAYOUT_VIEW) \
		scripts/check_sram_inputs.tcl)

check-top-metal2: $(FINAL_DIR)/final.gds
	python3 scripts/check_top_metal2.py $<
	python3 tests/top_metal2/test_top_metal2.py

peak-table-final: $(FINAL_DIR)/10_final.odb
	@REPORT_STAGE=10_final $(LAYOUT) scripts/peak_table_report.tcl > $(FINAL_DIR)/10_final_peak_table.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/10_final_peak_table.log; exit 1; }
	@grep -h "^peak_table: " $(FINAL_DIR)/10_final_peak_table.log
