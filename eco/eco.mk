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
