# Release 1.3: spare clusters for metal-only changes, added as ECOs on the
# routed 1.2 layouts. The partitions' new views feed the top's ECO.
include flow/spare_eco/config.mk

ECO3_DIR = build/eco3
ECO3_PARTITIONS = field_search xp_cache
ECO3_LEVELS = $(ECO3_PARTITIONS) acl_classifier
ECO3_SCRIPTS = flow/spare_eco/config.mk flow/spare_eco/spares.tcl \
	flow/power_eco/route.tcl flow/power_eco/layout_db.tcl flow/power_eco/views.tcl scripts/spare_plan.py scripts/targets.py scripts/def_splice.py
eco3_results = $(ECO3_DIR)/$(1)/results/asap7/$(1)/base
eco3_reports = $(ECO3_DIR)/$(1)/reports/asap7/$(1)/base

eco3_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO3_DIR)/$(1) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) ASAP7_USE_VT='LVT RVT' \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v SYNTH_DIR=$(CURDIR)/build/$(1)/synth
eco3_top_flow = $(call eco3_flow,acl_classifier) PARTITION_VIEWS=$(CURDIR)/$(ECO3_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO3_PARTITIONS),$(CURDIR)/$(ECO3_DIR)/$(level)/final/$(level).gds)' \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/acl_classifier_eco1/synth/acl_classifier.v \
	SYNTH_DIR=$(CURDIR)/build/acl_classifier_eco1/synth
eco3_level_flow = $(if $(filter acl_classifier,$(1)),$(eco3_top_flow),$(call eco3_flow,$(1)))
eco3_run = $(2) RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4) run \
	> $(ECO3_DIR)/$(1)/eco/$(4).log 2>&1 || { tail -20 $(ECO3_DIR)/$(1)/eco/$(4).log; exit 1; }

# the routed 1.2 level is the start
ECO3_START.field_search = $(call eco2_results,field_search)
ECO3_START.xp_cache = $(call eco2_results,xp_cache)
ECO3_START.acl_classifier = $(ECO2_TOP_RESULTS)
ECO3_START_DEF.field_search = $(ECO2_DIR)/field_search/final/field_search.def
ECO3_START_DEF.xp_cache = $(ECO2_DIR)/xp_cache/final/xp_cache.def
ECO3_START_DEF.acl_classifier = $(ECO2_DIR)/acl_classifier/final/acl_classifier.def
ECO3_START_GDS.field_search = $(ECO2_DIR)/field_search/final/field_search.gds
ECO3_START_GDS.xp_cache = $(ECO2_DIR)/xp_cache/final/xp_cache.gds
ECO3_START_GDS.acl_classifier = $(ECO2_DIR)/acl_classifier/final/acl_classifier.gds
ECO3_PLAN_LEFS.acl_classifier = $(foreach level,$(ECO3_PARTITIONS),--lef $(ECO2_DIR)/$(level)/views/$(level).lef) \
	--lef views/droop_temp_sensor.lef
ECO3_VIEWS = $(foreach level,$(ECO3_PARTITIONS),$(addprefix $(ECO3_DIR)/$(level)/views/$(level),.lef _ss.lib _tt.lib _ff.lib))
ECO3_INPUTS.acl_classifier = $(ECO3_VIEWS)

define eco3_level
$(ECO3_DIR)/$(1)/stamps/eco.sum: FORCE | $(ECO3_START_GDS.$(1)) $(ECO3_INPUTS.$(1))
	$$(call stamp,$(ECO3_START.$(1))/6_final.odb $(ECO3_START.$(1))/6_final.spef $(ECO3_START_DEF.$(1)) \
		sdc/$(1).sdc $(ECO3_SCRIPTS) $(ECO3_INPUTS.$(1)))

# the plan: cluster positions, contents and ties, fixed before any edit
$(ECO3_DIR)/$(1)/eco/plan.tcl: $(ECO3_DIR)/$(1)/stamps/eco.sum
	rm -rf $(ECO3_DIR)/$(1)/results $(ECO3_DIR)/$(1)/eco
	mkdir -p $(call eco3_results,$(1)) $(ECO3_DIR)/$(1)/eco
	$(PYTHON) scripts/spare_plan.py --level $(1) --def $(ECO3_START_DEF.$(1)) $(ECO3_PLAN_LEFS.$(1)) \
		--cells $(SPARE_CELLS) --tie-high $(SPARE_TIE_HIGH) --tie-low $(SPARE_TIE_LOW) \
		--budget-ps $(SPARE_BUDGET_PS) --slew-ps $(SPARE_SLEW_PS) --reach-cells $(SPARE_REACH_CELLS) \
		--spread-um $(SPARE_SPREAD_UM) --pitch-um $(SPARE_PITCH_UM) --tcl $$@ --json $(ECO3_DIR)/$(1)/eco/plan.json

# filler out and the clusters placed and tied
$(call eco3_results,$(1))/6_1_spares.odb: $(ECO3_DIR)/$(1)/eco/plan.tcl
	cp $(ECO3_START.$(1))/6_final.odb $(call eco3_results,$(1))/6_0_released.odb
	cp $(ECO3_START.$(1))/6_final.sdc $(call eco3_results,$(1))/6_0_released.sdc
	cp $(ECO3_START.$(1))/6_final.spef $(call eco3_results,$(1))/6_0_released.spef
	cp $(ECO3_START.$(1))/6_final.v $(call eco3_results,$(1))/6_0_released.v
	$(call eco3_run,$(1),$(call eco3_level_flow,$(1)) SPARE_ODB=6_0_released.odb SPARE_SDC=6_0_released.sdc \
		SPARE_PLAN=$(CURDIR)/$$< ECO_DIR=$(CURDIR)/$(ECO3_DIR)/$(1)/eco,flow/spare_eco/spares.tcl,spares)
	@grep -h "FLW-098[123]" $(ECO3_DIR)/$(1)/eco/spares.log

# The tie nets are routed with every other net held, on the lowest
# layers. A held net that blocks them joins them in the next round.
$(call eco3_results,$(1))/6_1_spares_routed.def: $(call eco3_results,$(1))/6_1_spares.odb
	@rm -f $(ECO3_DIR)/$(1)/eco/neighbours.txt
	@touch $(ECO3_DIR)/$(1)/eco/neighbours.txt
	@for round in 1 2 3; do \
		$(call eco3_level_flow,$(1)) MAX_ROUTING_LAYER=$(SPARE_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M2 \
			ECO_DIR=$(CURDIR)/$(ECO3_DIR)/$(1)/eco ROUTE_ODB=6_1_spares.odb ROUTE_SDC=6_0_released.sdc \
			ROUTE_STEM=6_1_spares RUN_SCRIPT=$(CURDIR)/flow/power_eco/route.tcl RUN_LOG_NAME_STEM=6_1_route run \
			> $(ECO3_DIR)/$(1)/eco/route_$$$$round.log 2>&1 || { tail -20 $(ECO3_DIR)/$(1)/eco/route_$$$$round.log; exit 1; }; \
		grep -h "FLW-097[23]" $(ECO3_DIR)/$(1)/eco/route_$$$$round.log; \
		if grep -q "FLW-0973\] 0 routing violations" $(ECO3_DIR)/$(1)/eco/route_$$$$round.log; then exit 0; fi; \
		test -s $(ECO3_DIR)/$(1)/eco/blocking.txt || break; \
		{ cat $(ECO3_DIR)/$(1)/eco/blocking.txt; echo; } >> $(ECO3_DIR)/$(1)/eco/neighbours.txt; \
	done; \
	echo "routing violations are left"; rm -f $$@; exit 1

# only the tie nets' wiring is taken into the edited layout, which is then
# extracted and streamed
$(ECO3_DIR)/$(1)/final/$(1).gds: $(call eco3_results,$(1))/6_1_spares_routed.def
	$(PYTHON) scripts/def_splice.py --base $(call eco3_results,$(1))/6_1_spares.def --routed $$< \
		--nets $(ECO3_DIR)/$(1)/eco/nets.txt $(ECO3_DIR)/$(1)/eco/neighbours.txt \
		--out $(call eco3_results,$(1))/6_1_routed.def
	$(call eco3_run,$(1),$(call eco3_level_flow,$(1)) LAYOUT_DEF=6_1_routed.def LAYOUT_ODB=6_1_fill.odb,flow/power_eco/layout_db.tcl,layout_db)
	cp $(call eco3_results,$(1))/6_0_released.sdc $(call eco3_results,$(1))/6_1_fill.sdc
	cp $(call eco3_results,$(1))/6_0_released.sdc $(call eco3_results,$(1))/6_final.sdc
	$(call eco3_level_flow,$(1)) do-6_report > $(ECO3_DIR)/$(1)/eco/report.log 2>&1 \
		|| { tail -20 $(ECO3_DIR)/$(1)/eco/report.log; exit 1; }
	@head -5 $(call eco3_reports,$(1))/6_final_summary.txt
	$(call eco3_level_flow,$(1)) do-gds > $(ECO3_DIR)/$(1)/eco/gds.log 2>&1 \
		|| { tail -20 $(ECO3_DIR)/$(1)/eco/gds.log; exit 1; }
	mkdir -p $(ECO3_DIR)/$(1)/final
	cp $(call eco3_results,$(1))/6_final.def $(ECO3_DIR)/$(1)/final/$(1).def
	cp $(call eco3_results,$(1))/6_final.gds $$@
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_level,$(level))))

# partition views for the top, from an SDC without the driving cell, one
# corner a session
define eco3_views
$(foreach corner,ss tt ff,$(ECO3_DIR)/$(1)/views/$(1)_$(corner).lib): $(ECO3_DIR)/$(1)/views/$(1).lef ;

$(ECO3_DIR)/$(1)/views/$(1).lef: $(ECO3_DIR)/$(1)/final/$(1).gds
	@mkdir -p $(ECO3_DIR)/$(1)/views
	cp sdc/partition_budgets.tcl $(ECO3_DIR)/$(1)/views/
	sed '/^set_driving_cell/d' sdc/$(1).sdc > $(ECO3_DIR)/$(1)/views/$(1).sdc
	for kind in abstract ss tt ff; do \
		$(call eco3_flow,$(1)) VIEW_KIND=$$$$kind VIEW_SDC=$(CURDIR)/$(ECO3_DIR)/$(1)/views/$(1).sdc \
			VIEW_DIR=$(CURDIR)/$(ECO3_DIR)/$(1)/views RUN_SCRIPT=$(CURDIR)/flow/power_eco/views.tcl \
			RUN_LOG_NAME_STEM=views_$$$$kind run > $(ECO3_DIR)/$(1)/views/$$$$kind.log 2>&1 \
			|| { tail -20 $(ECO3_DIR)/$(1)/views/$$$$kind.log; exit 1; }; \
	done
	@grep -h "FLW-0991" $(ECO3_DIR)/$(1)/views/*.log
endef
$(foreach level,$(ECO3_PARTITIONS),$(eval $(call eco3_views,$(level))))

.PHONY: $(addprefix route-,$(addsuffix _eco3,$(ECO3_LEVELS))) $(addprefix signoff-,$(addsuffix _eco3,$(ECO3_LEVELS)))
$(foreach level,$(ECO3_PARTITIONS),$(eval route-$(level)_eco3: $(ECO3_DIR)/$(level)/views/$(level).lef \
	check-$(level)_eco3-config))
route-acl_classifier_eco3: $(ECO3_DIR)/acl_classifier/final/acl_classifier.gds check-acl_classifier_eco3-config

$(addprefix signoff-,$(addsuffix _eco3,$(ECO3_LEVELS))): signoff-%_eco3: route-%_eco3
	$(SIGNOFF) run signoff/$*_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$*_eco3

# The [frozen] table and bounds follow from each ECO's plan and lists; the
# committed copy must equal the one just made.
define eco3_config
$(ECO3_DIR)/$(1)/eco/frozen.toml: $(ECO3_DIR)/$(1)/final/$(1).gds scripts/eco3_config.py
	$(PYTHON) scripts/eco3_config.py --level $(1) --eco $(ECO3_DIR)/$(1)/eco --start $(ECO3_START_DEF.$(1)) \
		--routed $(call eco3_results,$(1))/6_1_routed.def --out $$@

.PHONY: check-$(1)_eco3-config
check-$(1)_eco3-config: $(ECO3_DIR)/$(1)/eco/frozen.toml
	@cmp -s $$< signoff/$(1)_eco3.frozen.toml || { diff signoff/$(1)_eco3.frozen.toml $$< | head -20; \
		echo "signoff/$(1)_eco3.frozen.toml differs from the ECO just made: make eco3-config"; exit 1; }
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_config,$(level))))

.PHONY: eco3-config
eco3-config: $(foreach level,$(ECO3_LEVELS),$(ECO3_DIR)/$(level)/eco/frozen.toml)
	for level in $(ECO3_LEVELS); do cp $(ECO3_DIR)/$$level/eco/frozen.toml signoff/$${level}_eco3.frozen.toml; done

# flat timing across the three levels of 1.3, each session's worst slack
# within 1 ps of 1.2's; the 1.2 layouts are held to their release's hashes
# first, so the 1.2 release run's flat summary stands for them
.PHONY: flat-timing-eco3 check-flat-eco3
flat-timing-eco3:
	@rm -rf build/flat_eco3
	$(FLAT_TIMING) --config flow/spare_eco/flat.json --out build/flat_eco3 > build/flat_eco3.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_eco3.log | tail -60; exit $$status

check-flat-eco3:
	$(PYTHON) scripts/flat_compare.py --before runs/layouts/1.2.flat.txt --after build/flat_eco3/summary.txt \
		--tolerance-ps 1

# Own checks of release 1.3: spare coverage, scan shift and layout targets
# on the ECO'd layouts, the spares' leakage, flat timing against 1.2, and
# the four-state and field command checks on the release's RTL, which is
# 1.1's.
ECO3_RADIUS = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["radius_um"])' \
	$(ECO3_DIR)/$(1)/eco/plan.json)
ECO3_LEFS.field_search =
ECO3_LEFS.xp_cache =
ECO3_LEFS.acl_classifier = $(foreach level,$(ECO3_PARTITIONS),$(ECO3_DIR)/$(level)/views/$(level).lef) \
	views/droop_temp_sensor.lef

.PHONY: check-own-1.3 $(foreach kind,spares netlist scan targets,$(addprefix check-$(kind)-,$(addsuffix _eco3,$(ECO3_LEVELS))))
check-own-1.3: $(addprefix check-spares-,$(addsuffix _eco3,$(ECO3_LEVELS))) \
	$(addprefix check-scan-,$(addsuffix _eco3,$(ECO3_LEVELS))) $(addprefix check-targets-,$(addsuffix _eco3,$(ECO3_LEVELS))) \
	spare-leakage check-flat-eco3 check-four-state-eco1 check-field-commands-eco1 test-spare-coverage-eco3

# the coverage check on each routed level without one of its clusters,
# which must fail
.PHONY: test-spare-coverage-eco3
test-spare-coverage-eco3: $(foreach level,$(ECO3_LEVELS),$(ECO3_DIR)/$(level)/final/$(level).gds)
	@for level in $(ECO3_LEVELS); do \
		$(MAKE) --no-print-directory test-spare-coverage-layout SPARE_LAYOUT_LEVEL=$$level \
			SPARE_LAYOUT_DEF=$(ECO3_DIR)/$$level/final/$$level.def SPARE_LAYOUT_RADIUS=$(call ECO3_RADIUS,field_search) \
			SPARE_LAYOUT_LEFS="$(ECO3_LEFS.acl_classifier)" SPARE_LAYOUT_OUT=build/checks/spare_layout/$$level || exit 1; \
	done

define eco3_checks
check-spares-$(1)_eco3: $(ECO3_DIR)/$(1)/final/$(1).gds
	$$(call spare_coverage,$(1),$(ECO3_DIR)/$(1)/final/$(1).def,$(ECO3_LEFS.$(1)),$$(call ECO3_RADIUS,$(1)),build/checks/$(1)_eco3)

check-netlist-$(1)_eco3: $(ECO3_DIR)/$(1)/final/$(1).gds
	@mkdir -p build/checks/$(1)_eco3
	$(call eco3_level_flow,$(1)) WORK_HOME=$(CURDIR)/build/checks/$(1)_eco3/flow \
		STAGE_DEF=$(CURDIR)/$(call eco3_results,$(1))/6_final.def STAGE_NETLIST=$(CURDIR)/build/checks/$(1)_eco3/netlist.v \
		RUN_SCRIPT=$(CURDIR)/scripts/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist run \
		> build/checks/$(1)_eco3/netlist.log 2>&1 || { tail -20 build/checks/$(1)_eco3/netlist.log; exit 1; }

check-targets-$(1)_eco3: $(ECO3_DIR)/$(1)/final/$(1).gds
	$(PYTHON) scripts/targets.py --level $(1) --def $(call eco3_results,$(1))/6_final.def \
		--netlist $(if $(filter acl_classifier,$(1)),build/acl_classifier_eco1,build/$(1))/synth/$(1).v \
		$(foreach lef,$(ECO3_LEFS.$(1)),--lef $(lef))
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_checks,$(level))))

$(addprefix check-scan-,$(addsuffix _eco3,$(ECO3_PARTITIONS))): check-scan-%_eco3: check-netlist-%_eco3
	$(PYTHON) scripts/scan_flush.py --level $* --netlist build/checks/$*_eco3/netlist.v \
		--chains $(call chain_report,$*) --spare 'spare_*_flop_*' --out build/checks/$*_eco3/scan --threads $(THREADS)

check-scan-acl_classifier_eco3: $(addprefix check-netlist-,$(addsuffix _eco3,$(ECO3_LEVELS)))
	$(PYTHON) scripts/scan_flush.py --level acl_classifier --netlist build/checks/acl_classifier_eco3/netlist.v \
		--chains $(call chain_report,acl_classifier) \
		$(foreach level,$(ECO3_PARTITIONS),--block $(level)=build/checks/$(level)_eco3/netlist.v,$(call chain_report,$(level))) \
		--spare 'spare_*_flop_*' --out build/checks/acl_classifier_eco3/scan --threads $(THREADS)

# pictures: each level's clusters with their reach, the sensor's halo at the top
ECO3_CELL_LEFS = '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef' '$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef'
define eco3_picture
$(ECO3_DIR)/$(1)/final/$(1)_spares.png: $(ECO3_DIR)/$(1)/final/$(1).gds scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def $(ECO3_DIR)/$(1)/final/$(1).def --lef $(ECO3_CELL_LEFS) $(ECO3_LEFS.$(1)) \
		--radius $$(call ECO3_RADIUS,$(1)) --title "$(1) RELEASE 1.3" --out $$@
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_picture,$(level))))

.PHONY: picture-eco3
picture-eco3: $(foreach level,$(ECO3_LEVELS),$(ECO3_DIR)/$(level)/final/$(level)_spares.png)
