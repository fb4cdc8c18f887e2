# Simulator and router runs of the project's own checks

FLOW_DIR ?= build/flow
FINAL_DIR ?= $(FLOW_DIR)
CHECKS_DIR ?= $(LEVEL_DIR)/checks

# The kit's cell and SRAM models come from tools.mk, as do the RTL sources and the synthesized netlist.
CHECK_SIM = poppy sim -nospecify +define+FUNCTIONAL --threads 2 $(SIM_MODELS)

# Run a command that must fail with the bench's own verdict
# $(1) target, $(2) log, $(3) verdict, $(4) command
define expect_failure
if $(4) > $(2) 2>&1; then echo "$(1): passed where it must fail, log $(2)"; exit 1; fi; \
grep -q "$(3)" $(2) || { tail -20 $(2); echo "$(1): failed without the verdict '$(3)'"; exit 1; }; \
grep -m 3 "ERROR\|FAIL\|$(3)" $(2); \
echo "$(1): failed as it must"
endef

.PHONY: scan-shift scan-shift-broken xcheck xcheck-rtl xcheck-gates xcheck-broken clock-trees clock-trees-broken \
	sim-monitors

# Scan shift through every chain
# The chains are stitched after global placement, so only the final netlist shows them as delivered.
SCAN_NETLIST ?= $(FINAL_DIR)/final.v
SCAN_BENCH = $(CHECK_SIM) --top scan_shift_tb --seed $(SIM_SEED) tests/scan/scan_shift_tb.sv +id=$(DESIGN_ID)

scan-shift:
	@test -f "$(SCAN_NETLIST)" || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@flops=$$(python3 tests/scan/scan_netlist.py count $(SCAN_NETLIST)) || exit 1; \
	echo "scan-shift: $(SCAN_NETLIST) with $$flops scan flops"; \
	$(SCAN_BENCH) $(SCAN_NETLIST) +scan_flops=$$flops

# Break one chain of a copy, once by a cut and once by a swap, and take the netlist away
scan-shift-broken:
	@test -f "$(SCAN_NETLIST)" || { echo "scan-shift-broken: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@$(call expect_failure,scan-shift-broken,$(CHECKS_DIR)/scan/missing.log,no netlist,\
		$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CHECKS_DIR)/scan/missing.v)
	@flops=$$(python3 tests/scan/scan_netlist.py count $(SCAN_NETLIST)) || exit 1; \
	for fault in cut swap; do \
		python3 tests/scan/scan_netlist.py $$fault $(SCAN_NETLIST) $(CHECKS_DIR)/scan/$$fault.v || exit 1; \
		$(call expect_failure,scan-shift-broken,$(CHECKS_DIR)/scan/$$fault.log,scan: FAIL,\
			$(SCAN_BENCH) $(CHECKS_DIR)/scan/$$fault.v +scan_flops=$$flops); \
	done

# Four-state reset check on the RTL and the synthesized netlist
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_SEEDS ?= 1 2 3
XCHECK_BENCH = $(CHECK_SIM) --top reset_xcheck_tb tests/xcheck/reset_xcheck_tb.sv +id=$(DESIGN_ID)

xcheck: xcheck-rtl xcheck-gates

xcheck-rtl:
	@test -n "$(XCHECK_RTL)" || { echo "xcheck-rtl: no RTL sources"; exit 1; }
	@for seed in $(XCHECK_SEEDS); do \
		echo "xcheck-rtl: seed $$seed"; \
		$(XCHECK_BENCH) --seed $$seed $(XCHECK_RTL) || exit 1; \
	done

xcheck-gates:
	@test -f "$(XCHECK_NETLIST)" || { echo "xcheck-gates: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@for seed in $(XCHECK_SEEDS); do \
		echo "xcheck-gates: $(XCHECK_NETLIST), seed $$seed"; \
		$(XCHECK_BENCH) --seed $$seed $(XCHECK_NETLIST) || exit 1; \
	done

# Tie the core reset synchronizer's reset pins high in a copy
xcheck-broken:
	@test -f "$(XCHECK_NETLIST)" || { echo "xcheck-broken: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck
	@python3 tests/xcheck/tie_reset.py $(XCHECK_NETLIST) $(CHECKS_DIR)/xcheck/tied.v
	@$(call expect_failure,xcheck-broken,$(CHECKS_DIR)/xcheck/tied.log,xcheck: FAIL,\
		$(XCHECK_BENCH) --seed $(SIM_SEED) $(CHECKS_DIR)/xcheck/tied.v)

# Clock tree figures at both corners in both modes
# The trees are timed on the final layout's extracted parasitics, which must exist.
CLOCK_DEF ?= $(FINAL_DIR)/final.def
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_CHECK = laypnr -exit -no_splash -threads 2 scripts/check_clock_trees.tcl

clock-trees:
	@for file in "$(CLOCK_DEF)" "$(CLOCK_SPEF_SLOW)" "$(CLOCK_SPEF_FAST)"; do \
		test -n "$$file" -a -f "$$file" || { echo "clock-trees: no layout or parasitics file '$$file'"; exit 1; }; \
	done
	DEF=$(CLOCK_DEF) SPEF_SLOW=$(CLOCK_SPEF_SLOW) SPEF_FAST=$(CLOCK_SPEF_FAST) $(CLOCK_CHECK)

CLOCK_LATE_DEF = $(CHECKS_DIR)/clock_trees/late_sram.def

# Read a layout with only the core clock, then an unreadable one, then take the parasitics away, then clock
# an SRAM after its port row
# In the last copy SRAM branch buffers 0 and 1 become delay cells and buffer 0 hangs on branch 1, because
# one delay cell alone leaves a lead of about 0.05 ns at the fast corner.
clock-trees-broken:
	@mkdir -p $(CHECKS_DIR)/clock_trees
	@$(call expect_failure,clock-trees-broken,$(CHECKS_DIR)/clock_trees/missing.log,no layout or parasitics,\
		$(MAKE) --no-print-directory clock-trees CLOCK_SPEF_FAST=$(CHECKS_DIR)/clock_trees/missing.spef)
	@$(call expect_failure,clock-trees-broken,$(CHECKS_DIR)/clock_trees/one_clock.log,clock fabric_clk is missing,\
		DEF=$(CLOCK_DEF) CONSTRAINTS_DIR=tests/cases/one_clock $(CLOCK_CHECK))
	@echo "not a layout" > $(CHECKS_DIR)/clock_trees/unreadable.def
	@$(call expect_failure,clock-trees-broken,$(CHECKS_DIR)/clock_trees/unreadable.log,cannot read,\
		DEF=$(CHECKS_DIR)/clock_trees/unreadable.def $(CLOCK_CHECK))
	@for file in "$(CLOCK_DEF)" "$(CLOCK_SPEF_SLOW)" "$(CLOCK_SPEF_FAST)"; do \
		test -n "$$file" -a -f "$$file" || { echo "clock-trees-broken: no layout or parasitics file '$$file'"; exit 1; }; \
	done
	@sed -e 's/^\( *- sram_clock_buffer_[01] \)[a-z0-9_]* /\1sg13g2_dlygate4sd3_1 /' -e 's/ ( sram_clock_buffer_0 A )//' \
		-e 's/^\( *- sram_clock_1 \)/\1( sram_clock_buffer_0 A ) /' $(CLOCK_DEF) > $(CLOCK_LATE_DEF)
	@test $$(grep -c "sram_clock_buffer_[01] sg13g2_dlygate4sd3_1 \|- sram_clock_1 ( sram_clock_buffer_0 A )" \
		$(CLOCK_LATE_DEF)) -eq 3 || { echo "clock-trees-broken: $(CLOCK_DEF) lacks SRAM branches 0 and 1"; exit 1; }
	@$(call expect_failure,clock-trees-broken,$(CHECKS_DIR)/clock_trees/late_sram.log,leads over the first flop,\
		DEF=$(CLOCK_LATE_DEF) SPEF_SLOW=$(CLOCK_SPEF_SLOW) SPEF_FAST=$(CLOCK_SPEF_FAST) $(CLOCK_CHECK))

# Every bench run on the RTL with the SRAM input monitors bound in, which fail a run where an input of the
# adjacency SRAM, or the next address, write select or write data formed for it, changes between rising edges
SRAM_MONITORS := tests/sram_inputs/sram_input_monitors.sv

sim-monitors:
	$(call bench_runs,sim-monitors,$(RTL_FILES) $(SRAM_MONITORS))
