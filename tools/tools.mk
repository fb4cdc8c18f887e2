# Tool commands

TOP ?= wetland_demux
DESIGN_JSON ?= design.json
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Slow-corner views, macros last
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Sources named by the design file
design_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(*$(1))' 2> /dev/null)
RTL_FILES = $(call design_list,d["files"])
BENCH_FILES = $(call design_list,(d["bench"] or {}).get("files") or [])
BENCH_TOP = $(call design_list,[(d["bench"] or {}).get("top") or ""])

# Layout, picture, timer and sign-off commands
# Pictures are drawn by the open layout tool, which needs an offscreen display here.
LAYOUT_THREADS ?= 4
LAYOUT ?= laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit
LAYOUT_VIEW ?= env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
TIMER ?= sta -threads $(LAYOUT_THREADS) -no_init -no_splash -exit
SIGNOFF ?= signoff

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

.PHONY: synth

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/synth_setup.tcl $(wildcard constraints/*) \
	flow/settings.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) sources to $@"
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Count cells as sign-off does, buffers, delay cells, ties and macros aside
synth: $(SYNTH_NETLIST)
	@grep -h "FLOW-040\|FLOW-042\|MAP-008" $(SYNTH_DIR)/synth.log || true
	@gatesyn counts $(addprefix --lib ,$(SLOW_LIBS)) --top $(TOP) -o $(SYNTH_DIR)/counts.txt $(SYNTH_NETLIST) 2> /dev/null
	@awk '$$3 ~ /^sg13g2_/ { all += $$1; if ($$3 !~ /^sg13g2_(buf|dlygate|tie)/) logic += $$1 } \
		END { if (!all) exit 1; printf "synth: %d cells, %d logic cells (buffers, delay cells and ties aside)\n", all, logic }' $(SYNTH_DIR)/counts.txt
	@echo "synth: worst endpoints per unit in $(SYNTH_DIR)/unit_paths.txt"

# Equivalence of the last netlist against the RTL
# The checker refuses paths through symbolic links, so it runs in the resolved build folder.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_RUN = $(shell mkdir -p $(SYNTH_DIR)/eqcheck && cd $(SYNTH_DIR)/eqcheck && pwd -P)
EQ_WALL ?= 900

.PHONY: eqcheck equivalence
equivalence: eqcheck

eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@echo "eqcheck: $(EQ_NETLIST) against the RTL"
	rm -rf $(EQ_RUN)/in && mkdir -p $(EQ_RUN)/in
	gatesyn ref --top $(TOP) --names slang $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(EQ_RUN)/in/ref.v --findings $(EQ_RUN)/in/ref.findings $(RTL_FILES) 2> $(EQ_RUN)/ref.log
	python3 tools/eqcheck/make_job.py --run $(EQ_RUN) --top $(TOP) --netlist $(EQ_NETLIST) --stages $(SYNTH_DIR)/stages \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock core_clk --clock fabric_clk --constant scan_en=0 \
		--remove-port scan_out --wall $(EQ_WALL)
	cd $(EQ_RUN) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "eqcheck: exit $$status (0 is a proof)"; exit $$status

# Simulation of the bench on the RTL and on the synthesized netlist
# The kit's SRAM models pick their untimed core under FUNCTIONAL, since -nospecify leaves the timed one
# without its delays.
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 6.667
BENCH_RUNS = python3 -c 'import json; [print(run) for run in (json.load(open("$(DESIGN_JSON)"))["bench"] or {}).get("plusargs", [])]'
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM = poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 2 --seed $(SIM_SEED) --top $(BENCH_TOP) $(SIM_MODELS)

# The bench ends with $$finish whether it passed or not, so a run passes only on exit 0 and a line
# "BENCH PASS" in its log. Each run's log is kept in SIM_DIR.
SIM_DIR ?= build/sim
bench_runs = @mkdir -p $(SIM_DIR) && $(BENCH_RUNS) | while read -r run; do \
		log=$(SIM_DIR)/$(1)_$$(echo "$$run" | tr -c 'a-zA-Z0-9\n' '_').log; \
		echo "$(1): $$run"; \
		$(SIM) $(2) $(BENCH_FILES) $$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
		grep -E '^BENCH (PASS|FAIL)' $$log; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log || { grep -m 3 '^ERROR' $$log; \
			echo "$(1): $$run failed (exit $$status), log $$log"; exit 1; }; \
	done

.PHONY: sim sim-gates
sim:
	$(call bench_runs,sim,$(RTL_FILES))

sim-gates: $(SYNTH_NETLIST)
	$(call bench_runs,sim-gates,$(SYNTH_NETLIST))

# Synthesis with every module kept, for cell counts by unit
# The netlist is for measurement only and never goes to layout.
UNITS_DIR ?= build/synth_units

.PHONY: synth-units

synth-units: $(DESIGN_JSON) $(RTL_FILES) tools/synth_units.tcl tools/synth_setup.tcl $(wildcard constraints/*) \
	flow/settings.tcl
	@mkdir -p $(UNITS_DIR)
	@echo "synth-units: $(words $(RTL_FILES)) sources, every module kept, to $(UNITS_DIR)"
	gatesyn --run-record $(UNITS_DIR)/run.json tools/synth_units.tcl $(UNITS_DIR) $(RTL_FILES) 2> $(UNITS_DIR)/synth.log || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|MAP-008" $(UNITS_DIR)/synth.log || true
	@cat $(UNITS_DIR)/units.txt
	@echo "synth-units: cells of every instance in $(UNITS_DIR)/instances.tsv"
