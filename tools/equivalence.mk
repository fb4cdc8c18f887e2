# Equivalence of the delivered netlist

# The hand-off netlist of the level, after clock trees, hold repair, routing and the ECO stage, is proved
# equal to the RTL with the settings of the placed netlist's proof in CI. The checker runs in the resolved
# check folder, since it refuses symbolic links. The budget is about four times the measured proof, which
# took 97 s on the L's release 4.1 netlist at the checker's two threads.
FINAL_NETLIST = $(HANDOFF_DIR)/$(LEVEL).v
FINAL_EQ_DIR = $(shell mkdir -p $(CHECKS_DIR)/equivalence && cd $(CHECKS_DIR)/equivalence && pwd -P)
FINAL_EQ_WALL ?= 400

.PHONY: equivalence-final equivalence-final-broken

equivalence-final: $(FINAL_NETLIST)
	@cmp -s $(FINAL_NETLIST) $(FINAL_DIR)/final.v || { echo "equivalence-final: $(FINAL_NETLIST) is not the final netlist"; exit 1; }
	@echo "equivalence-final: $(FINAL_NETLIST), SHA-256 $$(sha256sum $(FINAL_NETLIST) | cut -c1-64)"
	@rm -rf $(FINAL_EQ_DIR)/final
	@$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(FINAL_NETLIST) EQ_RUN=$(FINAL_EQ_DIR)/final EQ_WALL=$(FINAL_EQ_WALL) \
		> $(FINAL_EQ_DIR)/final.log 2>&1; status=$$?; \
	python3 tools/eqcheck/summary.py $(FINAL_EQ_DIR)/final/report.json --label equivalence-final || exit 1; \
	[ $$status -eq 0 ] || { tail -5 $(FINAL_EQ_DIR)/final.log; exit 1; }

# Broken copies
# One copy has a two-input AND on a net of the adjacency unit turned into an OR, and one has two inputs that
# are not interchangeable swapped in a gate of the AXI slave. Under the same settings each must fail with a
# counterexample. The checker found such traces within a few dozen clock ticks, while a changed gate of the
# FFT engine, a whole frame away from any port, was still undecided when a 600 s budget ran out. The
# crossing's write data, the first copy's place up to release 4.2, has lost its reset and with it every AND.
EQ_BROKEN := cell:u_adjacency_ram swap:u_axi_lite_slave

equivalence-final-broken: $(FINAL_NETLIST)
	@for item in $(EQ_BROKEN); do \
		fault=$${item%%:*}; unit=$${item#*:}; \
		python3 tests/equivalence/break_netlist.py $$fault $(FINAL_NETLIST) $(FINAL_EQ_DIR)/$$fault.v --unit $$unit || exit 1; \
		rm -rf $(FINAL_EQ_DIR)/$$fault; \
		if $(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(FINAL_EQ_DIR)/$$fault.v EQ_RUN=$(FINAL_EQ_DIR)/$$fault \
			EQ_WALL=$(FINAL_EQ_WALL) > $(FINAL_EQ_DIR)/$$fault.log 2>&1; then \
			echo "equivalence-final-broken: the $$fault copy passed where it must fail"; exit 1; fi; \
		python3 tools/eqcheck/summary.py $(FINAL_EQ_DIR)/$$fault/report.json --label equivalence-final-broken \
			--expect counterexample || exit 1; \
	done
