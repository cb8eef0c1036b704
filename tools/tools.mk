# tool names and their own options

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis, run inside the flow's make so that its library lists are resolved
.PHONY: gate-netlist
gate-netlist:
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(DESIGN_NAME)' \
	SYNTH_FILES='$(VERILOG_FILES)' \
	SYNTH_LIBS='$(SLOW_LIB_FILES)' \
	SYNTH_LEFS='$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)' \
	SYNTH_SDC='$(SDC_FILE)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' \
	SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_DIR='$(SYNTH_DIR)' \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# equivalence of a stage's netlist with the RTL, also run inside the flow's
# make; the checker refuses paths through links and inputs in its own folder
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_DIR = $(realpath $(WORK_HOME))/equivalence
.PHONY: gate-equivalence
gate-equivalence:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
		--remove-port scan_out -o $(EQUIV_DIR)/in/reference.v \
		--findings $(EQUIV_DIR)/in/reference.findings $(VERILOG_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	python3 $(TOOLS_DIR)/drop_ports.py $(RESULTS_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_NAME)'" \
		"verilog_design2_top: '$(DESIGN_NAME)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(NUM_CORES)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		"log_file: equivalence.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h "Verdict" run.log; exit $$status

comma := ,
