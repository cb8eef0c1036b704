# Release 1.4: the STATUS alarm bits and the new identity as a metal-only
# change on the routed 1.3 top. Its RTL and bench patches go on top of the
# release 1.1 patches, in a copy of the sources of its own.
ECO4_DIR = build/acl_classifier_eco4
ECO4_SOURCES = $(ECO4_DIR)/src
ECO4_PATCHES = $(ECO1_PATCHES) $(wildcard eco/status_alarm_*.patch)

.PHONY: eco4-sources
eco4-sources: $(ECO4_SOURCES)/applied

$(ECO4_DIR)/stamps/sources.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/models/*.sv) $(ECO4_PATCHES))

$(ECO4_SOURCES)/applied: $(ECO4_DIR)/stamps/sources.sum
	@rm -rf $(ECO4_SOURCES)
	@mkdir -p $(ECO4_SOURCES)
	cp -r rtl tb $(ECO4_SOURCES)/
	@for patch in $(ECO4_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO4_SOURCES) < $$patch || exit 1; \
	done
	@sha256sum $(ECO4_PATCHES) > $@

# the patched top through synthesis, in its own work folder
ECO4_RESULTS = $(ECO4_DIR)/results/asap7/acl_classifier/base
ECO4_RTL = $(addprefix $(CURDIR)/$(ECO4_SOURCES)/,$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))
eco4_flow = VERILOG_FILES='$(ECO4_RTL)' $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_classifier/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO4_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO4_DIR)/synth/acl_classifier.v \
	SYNTH_DIR=$(CURDIR)/$(ECO4_DIR)/synth

$(ECO4_DIR)/stamps/synth.sum: FORCE | $(ECO4_SOURCES)/applied
	$(call stamp,$(subst rtl/,$(ECO4_SOURCES)/rtl/,$(call SYNTH_INPUTS,acl_classifier)))

$(ECO4_DIR)/synth/acl_classifier.v: $(ECO4_DIR)/stamps/synth.sum
	$(call eco4_flow) -f $(CURDIR)/tools/tools.mk gate-netlist

.PHONY: synth-acl_classifier_eco4
synth-acl_classifier_eco4: $(ECO4_DIR)/synth/acl_classifier.v

# The change is made on the routed 1.3 top, with the 1.3 partitions' views.
# Only spare cells of 1.3 change their connections, so every cell keeps
# its place and only the patch's nets get new wiring.
include flow/status_eco/config.mk

ECO4_START = $(call eco3_results,acl_classifier)
ECO4_START_DEF = $(ECO3_DIR)/acl_classifier/final/acl_classifier.def
ECO4_LAYOUT_RESULTS = $(ECO4_DIR)/results/asap7/acl_classifier/base
ECO4_REPORTS = $(ECO4_DIR)/reports/asap7/acl_classifier/base
eco4_layout_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_classifier/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO4_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) ASAP7_USE_VT='LVT RVT' \
	PARTITION_VIEWS=$(CURDIR)/$(ECO3_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO3_PARTITIONS),$(CURDIR)/$(ECO3_DIR)/$(level)/final/$(level).gds)' \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO4_DIR)/synth/acl_classifier.v SYNTH_DIR=$(CURDIR)/$(ECO4_DIR)/synth
eco4_run = $(1) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) run \
	> $(ECO4_DIR)/eco/$(3).log 2>&1 || { tail -20 $(ECO4_DIR)/eco/$(3).log; exit 1; }

ECO4_INPUTS = $(ECO4_START)/6_final.odb $(ECO4_START)/6_final.sdc $(ECO4_START)/6_final.spef $(ECO4_START)/6_final.v \
	$(ECO4_START_DEF) $(call chain_report,acl_classifier) flow/status_eco/config.mk flow/status_eco/patch.tsv flow/status_eco/edit.tcl \
	flow/status_eco/route.tcl flow/power_eco/layout_db.tcl scripts/status_eco_plan.py scripts/def_splice.py \
	$(ECO3_VIEWS)

$(ECO4_DIR)/stamps/eco.sum: FORCE | $(ECO3_DIR)/acl_classifier/final/acl_classifier.gds $(ECO3_VIEWS)
	$(call stamp,$(ECO4_INPUTS))

# the plan: the patch on the 1.3 netlist, its nets, and each ECO wire's
# estimate against the reach of its driver
$(ECO4_DIR)/eco/plan.json: $(ECO4_DIR)/stamps/eco.sum
	rm -rf $(ECO4_DIR)/eco $(ECO4_LAYOUT_RESULTS)/6_*
	mkdir -p $(ECO4_DIR)/eco $(ECO4_LAYOUT_RESULTS)
	$(PYTHON) scripts/status_eco_plan.py --patch flow/status_eco/patch.tsv --netlist $(ECO4_START)/6_final.v \
		--def $(ECO4_START_DEF) --budget-ps $(SPARE_BUDGET_PS) --slew-ps $(SPARE_SLEW_PS) \
		--radius $(call ECO3_RADIUS,acl_classifier) --patched $(ECO4_DIR)/eco/patched.v \
		--nets $(ECO4_DIR)/eco/nets.txt --reroute $(ECO4_DIR)/eco/reroute.txt --json $@ \
		--stages $(ECO4_DIR)/eco/stages.tsv --chains $(call chain_report,acl_classifier) \
		--chains-out $(ECO4_DIR)/eco/scan_chains.txt > $(ECO4_DIR)/eco/plan.txt \
		|| { cat $(ECO4_DIR)/eco/plan.txt; rm -f $@; exit 1; }
	@tail -1 $(ECO4_DIR)/eco/plan.txt

# the spares reconnected by the patch table
$(ECO4_LAYOUT_RESULTS)/6_1_edit.odb: $(ECO4_DIR)/eco/plan.json
	cp $(ECO4_START)/6_final.odb $(ECO4_LAYOUT_RESULTS)/6_0_released.odb
	cp $(ECO4_START)/6_final.sdc $(ECO4_LAYOUT_RESULTS)/6_0_released.sdc
	cp $(ECO4_START)/6_final.spef $(ECO4_LAYOUT_RESULTS)/6_0_released.spef
	cp $(ECO4_START)/6_final.v $(ECO4_LAYOUT_RESULTS)/6_0_released.v
	$(call eco4_run,$(eco4_layout_flow) ECO_ODB=6_0_released.odb ECO_SDC=6_0_released.sdc \
		ECO_PATCH=$(CURDIR)/flow/status_eco/patch.tsv ECO_DIR=$(CURDIR)/$(ECO4_DIR)/eco,flow/status_eco/edit.tcl,edit)
	@grep -h "FLW-1021" $(ECO4_DIR)/eco/edit.log

# The patch's nets are routed on the lowest layers with every other net
# held. A held net that blocks them joins them in the next round.
$(ECO4_LAYOUT_RESULTS)/6_1_eco_routed.def: $(ECO4_LAYOUT_RESULTS)/6_1_edit.odb
	@rm -f $(ECO4_DIR)/eco/neighbours.txt
	@touch $(ECO4_DIR)/eco/neighbours.txt
	@for round in 1 2 3; do \
		$(eco4_layout_flow) MAX_ROUTING_LAYER=$(ECO4_GUIDE_LAYER) ECO_TOP_LAYER=$(ECO4_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M2 \
			ECO_DIR=$(CURDIR)/$(ECO4_DIR)/eco ROUTE_ODB=6_1_edit.odb ROUTE_SDC=6_0_released.sdc \
			ROUTE_STEM=6_1_eco RUN_SCRIPT=$(CURDIR)/flow/status_eco/route.tcl RUN_LOG_NAME_STEM=6_1_route run \
			> $(ECO4_DIR)/eco/route_$$round.log 2>&1 || { tail -20 $(ECO4_DIR)/eco/route_$$round.log; exit 1; }; \
		grep -h "FLW-097[23]" $(ECO4_DIR)/eco/route_$$round.log; \
		if grep -q "FLW-0973\] 0 routing violations" $(ECO4_DIR)/eco/route_$$round.log; then exit 0; fi; \
		test -s $(ECO4_DIR)/eco/blocking.txt || break; \
		{ cat $(ECO4_DIR)/eco/blocking.txt; echo; } >> $(ECO4_DIR)/eco/neighbours.txt; \
	done; \
	echo "routing violations are left"; rm -f $@; exit 1

# only the patch's wiring is taken into the edited layout, which is then
# extracted and streamed at the paths of its sign-off configuration
$(ECO4_DIR)/final/acl_classifier.gds: $(ECO4_LAYOUT_RESULTS)/6_1_eco_routed.def
	$(PYTHON) scripts/def_splice.py --base $(ECO4_LAYOUT_RESULTS)/6_1_edit.def --routed $< \
		--nets $(ECO4_DIR)/eco/nets.txt $(ECO4_DIR)/eco/neighbours.txt --out $(ECO4_LAYOUT_RESULTS)/6_1_routed.def
	$(call eco4_run,$(eco4_layout_flow) LAYOUT_DEF=6_1_routed.def LAYOUT_ODB=6_1_fill.odb,flow/power_eco/layout_db.tcl,layout_db)
	cp $(ECO4_LAYOUT_RESULTS)/6_0_released.sdc $(ECO4_LAYOUT_RESULTS)/6_1_fill.sdc
	cp $(ECO4_LAYOUT_RESULTS)/6_0_released.sdc $(ECO4_LAYOUT_RESULTS)/6_final.sdc
	$(eco4_layout_flow) do-6_report > $(ECO4_DIR)/eco/report.log 2>&1 || { tail -20 $(ECO4_DIR)/eco/report.log; exit 1; }
	@head -5 $(ECO4_REPORTS)/6_final_summary.txt
	$(eco4_layout_flow) do-gds > $(ECO4_DIR)/eco/gds.log 2>&1 || { tail -20 $(ECO4_DIR)/eco/gds.log; exit 1; }
	mkdir -p $(ECO4_DIR)/final
	cp $(ECO4_LAYOUT_RESULTS)/6_final.def $(ECO4_DIR)/final/acl_classifier.def
	cp $(ECO4_LAYOUT_RESULTS)/6_final.gds $@

.PHONY: route-acl_classifier_eco4 signoff-acl_classifier_eco4
route-acl_classifier_eco4: $(ECO4_DIR)/final/acl_classifier.gds

# The configuration reads the patched sources and bench and their
# resynthesis besides the layout, and the layout stage needs neither, so
# the sign-off asks for them itself.
signoff-acl_classifier_eco4: route-acl_classifier_eco4 eco4-sources synth-acl_classifier_eco4
	$(SIGNOFF) run signoff/acl_classifier_eco4.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/acl_classifier_eco4

# The [frozen] table and bounds follow from the plan; the committed copy
# must equal the one just made.
ECO4_CONFIG = signoff/acl_classifier_eco4.frozen.toml
$(ECO4_DIR)/eco/frozen.toml: $(ECO4_DIR)/eco/plan.json scripts/status_eco_config.py flow/status_eco/config.mk
	$(PYTHON) scripts/status_eco_config.py --plan $< --start $(ECO4_START_DEF) --held $(ECO4_HELD_LAYERS) --out $@

.PHONY: eco4-config check-eco4-config
eco4-config: $(ECO4_DIR)/eco/frozen.toml
	cp $< $(ECO4_CONFIG)

check-eco4-config: $(ECO4_DIR)/eco/frozen.toml
	@cmp -s $< $(ECO4_CONFIG) || { diff $(ECO4_CONFIG) $< | head -20; \
		echo "$(ECO4_CONFIG) differs from the plan just made: make eco4-config"; exit 1; }

route-acl_classifier_eco4: check-eco4-config

# flat timing across the patched top and the 1.3 partitions, each
# session's worst slack within 2 ps of 1.3's release run
.PHONY: flat-timing-eco4 check-flat-eco4
flat-timing-eco4:
	@rm -rf build/flat_eco4
	$(FLAT_TIMING) --config flow/status_eco/flat.json --out build/flat_eco4 > build/flat_eco4.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_eco4.log | tail -60; exit $$status

check-flat-eco4:
	$(PYTHON) scripts/flat_compare.py --before runs/layouts/1.3.flat.txt --after build/flat_eco4/summary.txt \
		--tolerance-ps 2

# Own checks of release 1.4: scan shift through the chains with the new
# register, spare coverage with the used spares marked, layout targets and
# flat timing of the patched top, the 1.3 partitions' own checks, and the
# four-state and field command checks on the patched RTL.
ECO4_LEFS = $(ECO3_LEFS.acl_classifier)
.PHONY: check-own-1.4 check-spares-acl_classifier_eco4 check-netlist-acl_classifier_eco4 \
	check-scan-acl_classifier_eco4 check-targets-acl_classifier_eco4 check-four-state-eco4 check-field-commands-eco4 \
	test-spare-coverage-eco4 check-masks-eco4 test-masks-eco4
check-own-1.4: check-spares-acl_classifier_eco4 check-scan-acl_classifier_eco4 check-targets-acl_classifier_eco4 \
	$(foreach kind,spares scan targets,$(addprefix check-$(kind)-,$(addsuffix _eco3,$(ECO3_PARTITIONS)))) \
	check-flat-eco4 check-four-state-eco4 check-field-commands-eco4 test-spare-coverage-eco4 \
	check-masks-eco4 test-masks-eco4

check-spares-acl_classifier_eco4: $(ECO4_DIR)/final/acl_classifier.gds
	$(call spare_coverage,acl_classifier,$(ECO4_DIR)/final/acl_classifier.def,$(ECO4_LEFS),$(call ECO3_RADIUS,acl_classifier),build/checks/acl_classifier_eco4)

check-netlist-acl_classifier_eco4: $(ECO4_DIR)/final/acl_classifier.gds
	@mkdir -p build/checks/acl_classifier_eco4
	$(eco4_layout_flow) WORK_HOME=$(CURDIR)/build/checks/acl_classifier_eco4/flow \
		STAGE_DEF=$(CURDIR)/$(ECO4_LAYOUT_RESULTS)/6_final.def STAGE_NETLIST=$(CURDIR)/build/checks/acl_classifier_eco4/netlist.v \
		RUN_SCRIPT=$(CURDIR)/scripts/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist run \
		> build/checks/acl_classifier_eco4/netlist.log 2>&1 || { tail -20 build/checks/acl_classifier_eco4/netlist.log; exit 1; }

check-scan-acl_classifier_eco4: check-netlist-acl_classifier_eco4 $(addprefix check-netlist-,$(addsuffix _eco3,$(ECO3_PARTITIONS)))
	$(PYTHON) scripts/scan_flush.py --level acl_classifier --netlist build/checks/acl_classifier_eco4/netlist.v \
		--chains $(ECO4_DIR)/eco/scan_chains.txt \
		$(foreach level,$(ECO3_PARTITIONS),--block $(level)=build/checks/$(level)_eco3/netlist.v,$(call chain_report,$(level))) \
		--spare 'spare_*_flop_*' --out build/checks/acl_classifier_eco4/scan --threads $(THREADS)

check-targets-acl_classifier_eco4: $(ECO4_DIR)/final/acl_classifier.gds
	$(PYTHON) scripts/targets.py --level acl_classifier --def $(ECO4_LAYOUT_RESULTS)/6_final.def \
		--netlist $(ECO4_DIR)/synth/acl_classifier.v $(foreach lef,$(ECO4_LEFS),--lef $(lef))

check-four-state-eco4: eco4-sources
	@mkdir -p build/checks/acl_classifier_eco4
	@{ sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | sed -e '/^ *$$/d' -e 's|^|$(ECO4_SOURCES)/|'; \
		echo tb/models/ICGx1_ASAP7_75t_L.sv; \
		for model in fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_256x32 droop_temp_sensor; do \
			echo tb/models/$$model.sv; done; } > build/checks/acl_classifier_eco4/four_state.f
	scripts/four_state.sh files build/checks/acl_classifier_eco4/four_state.f build/checks/four_state/eco4

check-field-commands-eco4: eco4-sources
	scripts/field_commands.sh designs/acl_classifier_eco4.json

# the coverage check on the patched top without one of its clusters, which
# must fail
test-spare-coverage-eco4: $(ECO4_DIR)/final/acl_classifier.gds
	$(MAKE) --no-print-directory test-spare-coverage-layout SPARE_LAYOUT_LEVEL=acl_classifier \
		SPARE_LAYOUT_DEF=$(ECO4_DIR)/final/acl_classifier.def SPARE_LAYOUT_RADIUS=$(call ECO3_RADIUS,acl_classifier) \
		SPARE_LAYOUT_LEFS="$(ECO4_LEFS)" SPARE_LAYOUT_OUT=build/checks/spare_layout/acl_classifier_eco4

# The patch's timing with the sign-off parasitics: paths through each patch
# net and the new register, each ECO stage's delay, and the skew of the
# register's clock leaf before and after, beside the plan's estimates.
ECO4_LEAF = $(shell awk -F'\t' '$$2 == "CLK" {print $$3}' flow/status_eco/patch.tsv)
ECO4_REGISTERS = $(shell awk -F'\t' '$$2 == "CLK" {print $$1}' flow/status_eco/patch.tsv)
eco4_report = $(eco4_layout_flow) REPORT_ODB=$(1).odb REPORT_SDC=$(1).sdc \
	REPORT_SPEF_SS=$(CURDIR)/build/signoff/$(2)/parasitics/SS.spef REPORT_SPEF_FF=$(CURDIR)/build/signoff/$(2)/parasitics/FF.spef \
	REPORT_LEAF=$(ECO4_LEAF) REPORT_NETS=$(3) REPORT_STAGES=$(4) REPORT_REGISTERS='$(5)' \
	REPORT_FILE=$(CURDIR)/$(ECO4_DIR)/eco/timing_$(2).tsv RUN_SCRIPT=$(CURDIR)/flow/status_eco/report.tcl \
	RUN_LOG_NAME_STEM=report_$(2) run > $(ECO4_DIR)/eco/report_$(2).log 2>&1 || { tail -20 $(ECO4_DIR)/eco/report_$(2).log; exit 1; }

.PHONY: eco4-report
eco4-report: $(ECO4_DIR)/final/acl_classifier.gds
	$(call eco4_report,6_0_released,acl_classifier_eco3,,,)
	$(call eco4_report,6_final,acl_classifier_eco4,$(CURDIR)/$(ECO4_DIR)/eco/nets.txt,$(CURDIR)/$(ECO4_DIR)/eco/stages.tsv,$(ECO4_REGISTERS))
	$(PYTHON) scripts/status_eco_wires.py --plan $(ECO4_DIR)/eco/plan.json --start $(ECO4_START_DEF) \
		--final $(ECO4_DIR)/final/acl_classifier.def --before $(ECO4_DIR)/eco/timing_acl_classifier_eco3.tsv \
		--after $(ECO4_DIR)/eco/timing_acl_classifier_eco4.tsv --out $(ECO4_DIR)/eco/wires.txt
	@cat $(ECO4_DIR)/eco/wires.txt

# the registers whose next state the patched RTL changes, and the new ones,
# from the synthesized 1.1 and 1.4 netlists
.PHONY: eco4-compare
eco4-compare: $(ECO4_DIR)/synth/acl_classifier.v
	@mkdir -p $(ECO4_DIR)/compare
	$(PYTHON) scripts/status_eco_compare.py --released $(ECO1_DIR)/synth/acl_classifier.v --patched $< \
		--routed $(ECO4_START)/6_final.v --liberty $(ECO1_LIBERTY) \
		$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
		--json $(ECO4_DIR)/compare/registers.json

# picture of the change: the used spares, the new wiring and the sensor halo
$(ECO4_DIR)/final/acl_classifier_eco4.png: $(ECO4_DIR)/final/acl_classifier.gds scripts/status_eco_picture.py
	$(PYTHON) scripts/status_eco_picture.py --start $(ECO4_START_DEF) --final $(ECO4_DIR)/final/acl_classifier.def \
		--plan $(ECO4_DIR)/eco/plan.json --lef $(ECO3_CELL_LEFS) $(ECO4_LEFS) --title "ACL_CLASSIFIER RELEASE 1.4" --out $@

.PHONY: picture-eco4
picture-eco4: $(ECO4_DIR)/final/acl_classifier_eco4.png

# the masks that differ between the 1.3 and 1.4 top streams, against the
# plan, and the same comparison with one planned mask left out, which must fail
ECO4_MASK_DIFF = $(PYTHON) scripts/mask_diff.py --before $(ECO3_DIR)/acl_classifier/final/acl_classifier.gds \
	--after $(ECO4_DIR)/final/acl_classifier.gds --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

check-masks-eco4: $(ECO4_DIR)/final/acl_classifier.gds
	@mkdir -p build/checks/acl_classifier_eco4
	$(ECO4_MASK_DIFF) --expect $(ECO4_MASKS) > build/checks/acl_classifier_eco4/masks.log || \
		{ cat build/checks/acl_classifier_eco4/masks.log; exit 1; }
	@cat build/checks/acl_classifier_eco4/masks.log

test-masks-eco4: $(ECO4_DIR)/final/acl_classifier.gds
	@mkdir -p build/checks/acl_classifier_eco4
	@if $(ECO4_MASK_DIFF) --expect $(filter-out M4,$(ECO4_MASKS)) > build/checks/acl_classifier_eco4/masks_bad.log; then \
		echo "the mask comparison passed with M4 left out of the plan"; exit 1; fi
	@grep -q "^MASK DIFF FAIL: .*not expected: M4" build/checks/acl_classifier_eco4/masks_bad.log || \
		{ cat build/checks/acl_classifier_eco4/masks_bad.log; echo "the mask comparison did not report M4"; exit 1; }
	@echo "mask comparison: M4, left out of the plan, is reported"
