# Release 1.4.1: the rule write that a core reset used to drop, as a
# functional ECO on the routed 1.4 top. Its RTL and bench patches go on top
# of the release 1.4 patches, in a copy of the sources of its own.
ECO5_DIR = build/acl_classifier_eco5
ECO5_SOURCES = $(ECO5_DIR)/src
ECO5_PATCHES = $(ECO4_PATCHES) eco/rule_write_reset_rtl.patch eco/rule_write_reset_tb.patch

.PHONY: eco5-sources
eco5-sources: $(ECO5_SOURCES)/applied

$(ECO5_DIR)/stamps/sources.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/models/*.sv) $(ECO5_PATCHES))

$(ECO5_SOURCES)/applied: $(ECO5_DIR)/stamps/sources.sum
	@rm -rf $(ECO5_SOURCES)
	@mkdir -p $(ECO5_SOURCES)
	cp -r rtl tb $(ECO5_SOURCES)/
	@for patch in $(ECO5_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO5_SOURCES) < $$patch || exit 1; \
	done
	@sha256sum $(ECO5_PATCHES) > $@

# the patched top through synthesis, in its own work folder
ECO5_RESULTS = $(ECO5_DIR)/results/asap7/acl_classifier/base
ECO5_REPORTS = $(ECO5_DIR)/reports/asap7/acl_classifier/base
ECO5_RTL = $(addprefix $(CURDIR)/$(ECO5_SOURCES)/,$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))
eco5_synth_flow = VERILOG_FILES='$(ECO5_RTL)' $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_classifier/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO5_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO5_DIR)/synth/acl_classifier.v \
	SYNTH_DIR=$(CURDIR)/$(ECO5_DIR)/synth

$(ECO5_DIR)/stamps/synth.sum: FORCE | $(ECO5_SOURCES)/applied
	$(call stamp,$(subst rtl/,$(ECO5_SOURCES)/rtl/,$(call SYNTH_INPUTS,acl_classifier)))

$(ECO5_DIR)/synth/acl_classifier.v: $(ECO5_DIR)/stamps/synth.sum
	$(call eco5_synth_flow) -f $(CURDIR)/tools/tools.mk gate-netlist

.PHONY: synth-acl_classifier_eco5
synth-acl_classifier_eco5: $(ECO5_DIR)/synth/acl_classifier.v

# The routed 1.4 top is the start, with the 1.3 partitions' views. The
# registers whose next state changed take new cones of new cells, placed in
# filler sites and in the sites of the old cones, and only the touched nets
# are routed again.
ECO5_START = $(ECO4_LAYOUT_RESULTS)
ECO5_START_DEF = $(ECO4_DIR)/final/acl_classifier.def
eco5_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_classifier/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO5_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) ASAP7_USE_VT='LVT RVT' \
	PARTITION_VIEWS=$(CURDIR)/$(ECO3_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO3_PARTITIONS),$(CURDIR)/$(ECO3_DIR)/$(level)/final/$(level).gds)' \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO5_DIR)/synth/acl_classifier.v SYNTH_DIR=$(CURDIR)/$(ECO5_DIR)/synth
eco5_run = $(1) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) run \
	> $(ECO5_DIR)/eco/$(3).log 2>&1 || { tail -20 $(ECO5_DIR)/eco/$(3).log; exit 1; }

ECO5_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
ECO5_INPUTS = $(ECO5_DIR)/synth/acl_classifier.v $(ECO4_DIR)/synth/acl_classifier.v \
	$(ECO5_START)/6_final.odb $(ECO5_START)/6_final.sdc $(ECO5_START)/6_final.spef $(ECO5_START)/6_final.v \
	scripts/eco_plan.py scripts/def_splice.py flow/rule_eco/edit.tcl \
	flow/acl_classifier_eco1/route.tcl flow/power_eco/layout_db.tcl flow/rule_eco/eco5.mk $(ECO3_VIEWS)

$(ECO5_DIR)/stamps/eco.sum: FORCE | $(ECO5_DIR)/synth/acl_classifier.v $(ECO4_DIR)/synth/acl_classifier.v \
	$(ECO4_DIR)/final/acl_classifier.gds
	$(call stamp,$(ECO5_INPUTS))

# the plan: registers whose next state changed, and their new cones
$(ECO5_DIR)/eco/plan.tcl: $(ECO5_DIR)/stamps/eco.sum
	rm -rf $(ECO5_DIR)/eco $(ECO5_RESULTS)/6_*
	mkdir -p $(ECO5_DIR)/eco $(ECO5_RESULTS)
	cp $(ECO5_START)/6_final.odb $(ECO5_RESULTS)/6_0_released.odb
	cp $(ECO5_START)/6_final.sdc $(ECO5_RESULTS)/6_0_released.sdc
	cp $(ECO5_START)/6_final.spef $(ECO5_RESULTS)/6_0_released.spef
	cp $(ECO5_START)/6_final.v $(ECO5_RESULTS)/6_0_released.v
	$(PYTHON) scripts/eco_plan.py --released $(ECO4_DIR)/synth/acl_classifier.v \
		--patched $(ECO5_DIR)/synth/acl_classifier.v --routed $(ECO5_RESULTS)/6_0_released.v \
		--liberty $(ECO5_LIBERTY) --prefix eco5 --tcl $@ --summary $(ECO5_DIR)/eco/plan.json

# new cells placed in freed sites, old cones swept, touched nets unrouted
$(ECO5_RESULTS)/6_1_eco_edit.odb: $(ECO5_DIR)/eco/plan.tcl
	$(call eco5_run,$(eco5_flow) ECO_PLAN=$(CURDIR)/$< ECO_DIR=$(CURDIR)/$(ECO5_DIR)/eco ECO_PREFIX=eco5 \
		ECO_ISOLATION_CELL=BUFx2_ASAP7_75t_L,flow/rule_eco/edit.tcl,6_1_eco_edit)
	@grep -h "FLW-0970" $(ECO5_DIR)/eco/6_1_eco_edit.log

# The touched nets are routed with every other net held. A held net that
# blocks them joins them in the next round, three rounds at most.
$(ECO5_RESULTS)/6_1_eco_routed.def: $(ECO5_RESULTS)/6_1_eco_edit.odb
	@rm -f $(ECO5_DIR)/eco/neighbours.txt
	@touch $(ECO5_DIR)/eco/neighbours.txt
	@for round in 1 2 3; do \
		$(eco5_flow) ECO_DIR=$(CURDIR)/$(ECO5_DIR)/eco \
			RUN_SCRIPT=$(CURDIR)/flow/acl_classifier_eco1/route.tcl RUN_LOG_NAME_STEM=6_1_eco_route run \
			> $(ECO5_DIR)/eco/route_$$round.log 2>&1 || { tail -20 $(ECO5_DIR)/eco/route_$$round.log; exit 1; }; \
		grep -h "FLW-097[23]" $(ECO5_DIR)/eco/route_$$round.log; \
		if grep -q "FLW-0973\] 0 routing violations" $(ECO5_DIR)/eco/route_$$round.log; then exit 0; fi; \
		test -s $(ECO5_DIR)/eco/blocking.txt || break; \
		{ cat $(ECO5_DIR)/eco/blocking.txt; echo; } >> $(ECO5_DIR)/eco/neighbours.txt; \
	done; \
	echo "routing violations are left"; rm -f $@; exit 1

# only the touched nets' wiring is taken into the edited layout, which is
# then extracted and streamed at the paths of its sign-off configuration
$(ECO5_DIR)/final/acl_classifier.gds: $(ECO5_RESULTS)/6_1_eco_routed.def
	$(PYTHON) scripts/def_splice.py --base $(ECO5_RESULTS)/6_1_eco_edit.def --routed $< \
		--nets $(ECO5_DIR)/eco/nets.txt $(ECO5_DIR)/eco/neighbours.txt --out $(ECO5_RESULTS)/6_1_eco.def
	$(call eco5_run,$(eco5_flow) LAYOUT_DEF=6_1_eco.def LAYOUT_ODB=6_1_fill.odb,flow/power_eco/layout_db.tcl,layout_db)
	cp $(ECO5_RESULTS)/6_0_released.sdc $(ECO5_RESULTS)/6_1_fill.sdc
	cp $(ECO5_RESULTS)/6_0_released.sdc $(ECO5_RESULTS)/6_final.sdc
	$(eco5_flow) do-6_report > $(ECO5_DIR)/eco/report.log 2>&1 || { tail -20 $(ECO5_DIR)/eco/report.log; exit 1; }
	@head -5 $(ECO5_REPORTS)/6_final_summary.txt
	$(eco5_flow) do-gds > $(ECO5_DIR)/eco/gds.log 2>&1 || { tail -20 $(ECO5_DIR)/eco/gds.log; exit 1; }
	mkdir -p $(ECO5_DIR)/final
	cp $(ECO5_RESULTS)/6_final.def $(ECO5_DIR)/final/acl_classifier.def
	cp $(ECO5_RESULTS)/6_final.gds $@

.PHONY: route-acl_classifier_eco5 signoff-acl_classifier_eco5
route-acl_classifier_eco5: $(ECO5_DIR)/final/acl_classifier.gds check-eco5-config

# The configuration reads the patched sources and bench and their
# resynthesis besides the layout, and the layout stage needs neither, so
# the sign-off asks for them itself.
signoff-acl_classifier_eco5: route-acl_classifier_eco5 eco5-sources synth-acl_classifier_eco5
	$(SIGNOFF) run signoff/acl_classifier_eco5.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/acl_classifier_eco5

# The [frozen] table and bounds follow from the plan and the edit lists;
# the committed copy must equal the one just made.
ECO5_CONFIG = signoff/acl_classifier_eco5.frozen.toml
$(ECO5_DIR)/eco/frozen.toml: $(ECO5_RESULTS)/6_1_eco_routed.def scripts/eco_config.py
	$(PYTHON) scripts/eco_config.py --eco $(ECO5_DIR)/eco --start $(ECO5_START_DEF) --target eco5-config \
		--reason "the rule write registers take new cones that keep a waiting write through a core reset, and filler makes room for the new cells" \
		--removed-reason "old rule write cone, no load left" --out $@

.PHONY: eco5-config check-eco5-config
eco5-config: $(ECO5_DIR)/eco/frozen.toml
	cp $< $(ECO5_CONFIG)

check-eco5-config: $(ECO5_DIR)/eco/frozen.toml
	@cmp -s $< $(ECO5_CONFIG) || { diff $(ECO5_CONFIG) $< | head -20; \
		echo "$(ECO5_CONFIG) differs from the ECO just made: make eco5-config"; exit 1; }

# flat timing across the patched top and the 1.3 partitions
.PHONY: flat-timing-eco5
flat-timing-eco5:
	@rm -rf build/flat_eco5
	$(FLAT_TIMING) --config flow/rule_eco/flat.json --out build/flat_eco5 > build/flat_eco5.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_eco5.log | tail -60; exit $$status

# Own checks of release 1.4.1: scan shift through the 1.4 chains, spare
# coverage and layout targets of the patched top, the 1.3 partitions' own
# checks, and the four-state and field command checks on the patched RTL.
.PHONY: check-own-1.4.1 check-spares-acl_classifier_eco5 check-netlist-acl_classifier_eco5 \
	check-scan-acl_classifier_eco5 check-targets-acl_classifier_eco5 check-four-state-eco5 check-field-commands-eco5
check-own-1.4.1: check-spares-acl_classifier_eco5 check-scan-acl_classifier_eco5 check-targets-acl_classifier_eco5 \
	$(foreach kind,spares scan targets,$(addprefix check-$(kind)-,$(addsuffix _eco3,$(ECO3_PARTITIONS)))) \
	check-four-state-eco5 check-field-commands-eco5

check-spares-acl_classifier_eco5: $(ECO5_DIR)/final/acl_classifier.gds
	$(call spare_coverage,acl_classifier,$(ECO5_DIR)/final/acl_classifier.def,$(ECO4_LEFS),$(call ECO3_RADIUS,acl_classifier),build/checks/acl_classifier_eco5)

check-netlist-acl_classifier_eco5: $(ECO5_DIR)/final/acl_classifier.gds
	@mkdir -p build/checks/acl_classifier_eco5
	$(eco5_flow) WORK_HOME=$(CURDIR)/build/checks/acl_classifier_eco5/flow \
		STAGE_DEF=$(CURDIR)/$(ECO5_RESULTS)/6_final.def STAGE_NETLIST=$(CURDIR)/build/checks/acl_classifier_eco5/netlist.v \
		RUN_SCRIPT=$(CURDIR)/scripts/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist run \
		> build/checks/acl_classifier_eco5/netlist.log 2>&1 || { tail -20 build/checks/acl_classifier_eco5/netlist.log; exit 1; }

# the ECO moves no register, so the chains are those of 1.4
check-scan-acl_classifier_eco5: check-netlist-acl_classifier_eco5 $(addprefix check-netlist-,$(addsuffix _eco3,$(ECO3_PARTITIONS)))
	$(PYTHON) scripts/scan_flush.py --level acl_classifier --netlist build/checks/acl_classifier_eco5/netlist.v \
		--chains $(ECO4_DIR)/eco/scan_chains.txt \
		$(foreach level,$(ECO3_PARTITIONS),--block $(level)=build/checks/$(level)_eco3/netlist.v,$(call chain_report,$(level))) \
		--spare 'spare_*_flop_*' --out build/checks/acl_classifier_eco5/scan --threads $(THREADS)

check-targets-acl_classifier_eco5: $(ECO5_DIR)/final/acl_classifier.gds
	$(PYTHON) scripts/targets.py --level acl_classifier --def $(ECO5_RESULTS)/6_final.def \
		--netlist $(ECO5_DIR)/synth/acl_classifier.v $(foreach lef,$(ECO4_LEFS),--lef $(lef))

check-four-state-eco5: eco5-sources
	@mkdir -p build/checks/acl_classifier_eco5
	@{ sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | sed -e '/^ *$$/d' -e 's|^|$(ECO5_SOURCES)/|'; \
		echo tb/models/ICGx1_ASAP7_75t_L.sv; \
		for model in fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_256x32 droop_temp_sensor; do \
			echo tb/models/$$model.sv; done; } > build/checks/acl_classifier_eco5/four_state.f
	scripts/four_state.sh files build/checks/acl_classifier_eco5/four_state.f build/checks/four_state/eco5

check-field-commands-eco5: eco5-sources
	scripts/field_commands.sh designs/acl_classifier_eco5.json

# picture of the patched top and of the ECO region
$(ECO5_DIR)/final/acl_classifier_eco5_region.png: $(ECO5_DIR)/final/acl_classifier.gds scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --released $(ECO5_START_DEF) --patched $(ECO5_DIR)/final/acl_classifier.def \
		--nets $(ECO5_DIR)/eco/nets.txt $(ECO5_DIR)/eco/neighbours.txt \
		--lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef' --out $@

.PHONY: picture-acl_classifier_eco5
picture-acl_classifier_eco5: $(ECO5_DIR)/final/acl_classifier_eco5_region.png

# hand-off of release 1.4.1: the patched top with the 1.3 partitions
HANDOFF_TOP_RUN.1.4.1 = acl_classifier_eco5
HANDOFF_TOP_BUILD.1.4.1 = $(ECO5_DIR)
HANDOFF_TOP_RESULTS.1.4.1 = $(ECO5_RESULTS)
HANDOFF_FLAT.1.4.1 = build/flat_eco5
HANDOFF_FLAT_TARGET.1.4.1 = flat-timing-eco5
HANDOFF_PARTITION_SUFFIX.1.4.1 = _eco3
HANDOFF_PARTITION_BUILDS.1.4.1 = $(ECO3_DIR)
HANDOFF_FLOW_VARIABLES.1.4.1 = $(HANDOFF_FLOW_VARIABLES.1.3)
HANDOFF_SPARES.1.4.1 = yes
HANDOFF_REGISTERS.1.4.1 = $(ECO5_SOURCES)/rtl
HANDOFF_SPARES_USED.1.4.1 = $(ECO4_REGISTERS)
