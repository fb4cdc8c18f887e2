# Release 1.1: the lost-peak count as a functional change on release 1.0's routed layout

ECO_LEVEL := $(TOP)_eco1
ECO_PATCH := eco/release_1_1.patch
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-src

# Stamp the released files and the patch
$(ECO_DIR)/src.sums: $(ECO_PATCH) $(sort $(shell find $(ECO_COPIED) -type f -not -name "*.pyc")) FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: released files or patch changed"; fi

# Apply the patch to a copy of the released files
# The released RTL, bench, model and cases stay as they are, so release 1.0 still builds from them.
$(ECO_SRC)/.patched: $(ECO_DIR)/src.sums
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

eco-src: $(ECO_SRC)/.patched

# Netlist patch
# The changed registers and the new cones are found by comparing release 1.0's synthesized netlist with
# release 1.1's, and the patch reuses every net of the routed layout that computes the same function.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PATCH_DIR)/patch.sums: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FLOW_DIR)/final.v scripts/eco_patch.py FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of the netlist patch changed"; fi

$(ECO_PATCH_DIR)/patch.json: $(ECO_PATCH_DIR)/patch.sums
	@echo "eco: netlist patch from $(ECO_SYNTH_NETLIST)"
	@python3 scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(FLOW_DIR)/final.v \
		--liberty $(ECO_PATCH_LIB) --out $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/patch.log 2>&1 \
		|| { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	@grep -h "^eco_patch: " $(ECO_PATCH_DIR)/patch.log

# Release 1.1 as a level
# The own checks and the hand-off views of release 1.0 are pointed at release 1.1's files.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(ECO_LEVEL).toml
ECO_LEVEL_VARS = FINAL_DIR=$(ECO_FLOW_DIR) RESULTS_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
	HANDOFF_WORK_DIR=$(ECO_DIR)/handoff_work CHECKS_DIR=$(ECO_DIR)/checks XCHECK_NETLIST=$(ECO_SYNTH_NETLIST) \
	XCHECK_RTL="$(ECO_RTL_FILES)" DESIGN_ID=57440002

.PHONY: signoff-release-1.1 handoff-release-1.1 check-handoff-release-1.1 own-checks-release-1.1

signoff-release-1.1: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_SYNTH_NETLIST)
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-release-1.1

own-checks-release-1.1: $(ECO_FLOW_DIR)/final.def $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-checks $(ECO_LEVEL_VARS)

handoff: handoff-release-1.1

handoff-release-1.1: $(ECO_FLOW_DIR)/final.def
	$(MAKE) --no-print-directory handoff-views $(ECO_LEVEL_VARS)

check-handoff: check-handoff-release-1.1

check-handoff-release-1.1: $(ECO_FLOW_DIR)/final.def
	$(MAKE) --no-print-directory check-handoff-views $(ECO_LEVEL_VARS)

# Continuous integration of release 1.1
# The bench, coverage and mutants run on the patched sources, and the constraints are held to the limits
# on the synthesized netlist, since the change itself needs release 1.0's routed layout.
.PHONY: ci-function-release-1.1 ci-early-release-1.1

ci-function-release-1.1: $(ECO_SRC)/.patched
	$(SIGNOFF) run $(ECO_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function-release-1.1

ci-early-release-1.1: $(ECO_SYNTH_NETLIST)
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYNTH_NETLIST)

# Check the patch
# The patched routed netlist must equal release 1.1's synthesis register by register. The check is then
# run once on a copy whose first changed pin stays on its old net, where it must fail.
$(ECO_PATCH_DIR)/check.txt: $(ECO_PATCH_DIR)/patch.json scripts/eco_patch_check.py
	@echo "eco: patched layout netlist against $(ECO_SYNTH_NETLIST)"
	@python3 scripts/eco_patch_check.py --new $(ECO_SYNTH_NETLIST) --layout $(FLOW_DIR)/final.v --patch $< \
		--liberty $(ECO_PATCH_LIB) --out $(ECO_PATCH_DIR)/patched.v --report $@.new > $(ECO_PATCH_DIR)/check.log 2>&1 \
		|| { tail -20 $(ECO_PATCH_DIR)/check.log; exit 1; }
	@python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); patch["endpoints"] = patch["endpoints"][1:]; \
		json.dump(patch, open(sys.argv[2], "w"))' $< $(ECO_PATCH_DIR)/broken.json
	@if python3 scripts/eco_patch_check.py --new $(ECO_SYNTH_NETLIST) --layout $(FLOW_DIR)/final.v \
		--patch $(ECO_PATCH_DIR)/broken.json --liberty $(ECO_PATCH_LIB) --out $(ECO_PATCH_DIR)/broken.v \
		--report $(ECO_PATCH_DIR)/broken.txt > $(ECO_PATCH_DIR)/broken.log 2>&1; then \
		echo "eco: the check passed a patch with a pin left on its old net"; exit 1; fi
	@grep -q "Result: FAIL" $(ECO_PATCH_DIR)/broken.txt || { tail -5 $(ECO_PATCH_DIR)/broken.log; exit 1; }
	@echo "eco: the check fails on a patch with a pin left on its old net, as it must"
	@mv $@.new $@
	@grep -h "Result\|registers paired\|differ$$" $@ | sed 's/^ */eco: /'

# Apply no patch that failed its check
$(ECO_FLOW_DIR)/1_patch.odb: | $(ECO_PATCH_DIR)/check.txt

# The README's picture of release 1.1, with the cells of the change marked, committed with this rule as
# its generator
.PHONY: layout-picture-release-1.1

layout-picture-release-1.1: $(ECO_FLOW_DIR)/final.def $(FLOW_DIR)/final.def scripts/layout_picture.py
	@python3 scripts/layout_picture.py $(addprefix --lef ,$(GDS_LEFS)) --added-since $(FLOW_DIR)/final.def \
		$(ECO_FLOW_DIR)/final.def doc/layout_release_1_1.png
