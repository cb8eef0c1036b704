# Release 1.2: power recovery as ECOs on the routed 1.1 layouts. The
# partitions only swap threshold flavours; the top also loses hold buffers.
include flow/power_eco/config.mk
include flow/power_eco/top_config.mk
include tools/eco2.mk

ECO2_DIR = build/eco2
ECO2_PARTITIONS = field_search xp_cache
ECO2_SCRIPTS = flow/power_eco/swap.tcl flow/power_eco/views.tcl flow/power_eco/config.mk tools/eco2_cones.tcl
ECO2_TOP_SCRIPTS = $(ECO2_SCRIPTS) flow/power_eco/hold.tcl flow/power_eco/take_back.tcl flow/power_eco/route.tcl \
	flow/power_eco/layout_db.tcl flow/power_eco/top_config.mk
eco2_results = $(ECO2_DIR)/$(1)/results/asap7/$(1)/base
eco2_reports = $(ECO2_DIR)/$(1)/reports/asap7/$(1)/base

# the ECO's flow calls take both threshold flavours' views
eco2_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO2_DIR)/$(1) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) ASAP7_USE_VT='LVT RVT' \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v SYNTH_DIR=$(CURDIR)/build/$(1)/synth
eco2_top_flow = $(call eco2_flow,acl_classifier) PARTITION_VIEWS=$(CURDIR)/$(ECO2_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO2_PARTITIONS),$(CURDIR)/$(ECO2_DIR)/$(level)/final/$(level).gds)' \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/acl_classifier_eco1/synth/acl_classifier.v \
	SYNTH_DIR=$(CURDIR)/build/acl_classifier_eco1/synth
eco2_run = $(2) RUN_SCRIPT=$(CURDIR)/flow/power_eco/$(3).tcl RUN_LOG_NAME_STEM=$(4) run \
	> $(ECO2_DIR)/$(1)/eco/$(4).log 2>&1 || { tail -20 $(ECO2_DIR)/$(1)/eco/$(4).log; exit 1; }

# swaps at the slow corner, then the fast corner's hold check
eco2_swap = \
	$(call eco2_run,$(1),$(2) SWAP_CORNER=slow SWAP_ODB=$(CURDIR)/$(call eco2_results,$(1))/$(3).odb \
		SWAP_SDC=$(CURDIR)/sdc/$(1).sdc SWAP_SPEF=$(CURDIR)/$(call eco2_results,$(1))/$(3).spef \
		SWAP_SETUP_GUARD_PS=$(SETUP_GUARD.$(1)) SWAP_HOLD_GUARD_PS=$(HOLD_GUARD.$(1)) \
		SWAP_KEEP_BOUNDARY=$(KEEP_BOUNDARY.$(1)) SWAP_KEPT=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/kept.tsv \
		SWAP_LIST=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/swaps.tsv \
		SWAP_OUT=$(CURDIR)/$(call eco2_results,$(1))/6_2_swap_slow.odb,swap,swap_slow); \
	$(if $(SHIFT_GUARD.$(1)),$(call eco2_run,$(1),$(2) SWAP_ODB=$(CURDIR)/$(call eco2_results,$(1))/6_2_swap_slow.odb \
		SWAP_SDC=$(CURDIR)/sdc/$(1).shift.sdc SWAP_SPEF=$(CURDIR)/$(call eco2_results,$(1))/$(3).spef \
		TAKE_BACK_GUARD_PS=$(SHIFT_GUARD.$(1)) TAKE_BACK_SCOPE=all SWAP_LIST=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/swaps.tsv \
		SWAP_UNDONE=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/undone_shift.tsv \
		SWAP_OUT=$(CURDIR)/$(call eco2_results,$(1))/6_2_swap_shift.odb,take_back,swap_shift); \
	$(call eco2_run,$(1),$(2) SWAP_ODB=$(CURDIR)/$(call eco2_results,$(1))/6_2_swap_shift.odb \
		SWAP_SDC=$(CURDIR)/sdc/$(1).sdc SWAP_SPEF=$(CURDIR)/$(call eco2_results,$(1))/$(3).spef \
		TAKE_BACK_GUARD_PS=$(CROSSING_GUARD.$(1)) TAKE_BACK_SCOPE=boundary \
		SWAP_LIST=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/swaps.tsv SWAP_UNDONE=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/undone_crossing.tsv \
		SWAP_OUT=$(CURDIR)/$(call eco2_results,$(1))/6_2_swap_crossing.odb,take_back,swap_crossing);) \
	$(call eco2_run,$(1),$(2) SWAP_CORNER=fast \
		SWAP_ODB=$(CURDIR)/$(call eco2_results,$(1))/6_2_swap_$(if $(SHIFT_GUARD.$(1)),crossing,slow).odb \
		SWAP_SDC=$(CURDIR)/sdc/$(1).sdc SWAP_SPEF=$(CURDIR)/$(call eco2_results,$(1))/$(3).spef \
		SWAP_SETUP_GUARD_PS=$(SETUP_GUARD.$(1)) SWAP_HOLD_GUARD_PS=$(HOLD_GUARD.$(1)) \
		SWAP_KEEP_BOUNDARY=$(KEEP_BOUNDARY.$(1)) SWAP_LIST=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/swaps.tsv \
		SWAP_UNDONE=$(CURDIR)/$(ECO2_DIR)/$(1)/eco/undone.tsv \
		SWAP_OUT=$(CURDIR)/$(call eco2_results,$(1))/$(4).odb SWAP_DEF=$(CURDIR)/$(call eco2_results,$(1))/$(4).def,swap,swap_fast); \
	grep -h "FLW-098" $(ECO2_DIR)/$(1)/eco/swap_*.log

# extraction, final report, GDS and the files at the paths of the
# level's sign-off configuration
eco2_final = \
	cp $(call eco2_results,$(1))/6_0_released.sdc $(call eco2_results,$(1))/6_1_fill.sdc; \
	cp $(call eco2_results,$(1))/6_0_released.sdc $(call eco2_results,$(1))/6_final.sdc; \
	$(2) do-6_report > $(ECO2_DIR)/$(1)/eco/report.log 2>&1 || { tail -20 $(ECO2_DIR)/$(1)/eco/report.log; exit 1; }; \
	head -5 $(call eco2_reports,$(1))/6_final_summary.txt; \
	$(2) do-gds > $(ECO2_DIR)/$(1)/eco/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/$(1)/eco/gds.log; exit 1; }; \
	mkdir -p $(ECO2_DIR)/$(1)/final; \
	cp $(call eco2_results,$(1))/6_final.def $(ECO2_DIR)/$(1)/final/$(1).def; \
	cp $(call eco2_results,$(1))/6_final.gds $(ECO2_DIR)/$(1)/final/$(1).gds

# the routed 1.1 level is the start
eco2_start = \
	rm -rf $(ECO2_DIR)/$(1)/results $(ECO2_DIR)/$(1)/eco; \
	mkdir -p $(call eco2_results,$(1)) $(ECO2_DIR)/$(1)/eco; \
	cp $(2)/6_final.odb $(call eco2_results,$(1))/6_0_released.odb; \
	cp $(2)/6_final.sdc $(call eco2_results,$(1))/6_0_released.sdc; \
	cp $(2)/6_final.spef $(call eco2_results,$(1))/6_0_released.spef; \
	cp $(2)/6_final.v $(call eco2_results,$(1))/6_0_released.v

define eco2_partition
$(ECO2_DIR)/$(1)/stamps/eco.sum: FORCE | $(call results,$(1))/6_final.odb
	$$(call stamp,$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef sdc/$(1).sdc $(ECO2_SCRIPTS))

$(ECO2_DIR)/$(1)/final/$(1).gds: $(ECO2_DIR)/$(1)/stamps/eco.sum
	$(call eco2_start,$(1),$(call results,$(1)))
	$(call eco2_swap,$(1),$(call eco2_flow,$(1)),6_0_released,6_1_fill)
	$(call eco2_final,$(1),$(call eco2_flow,$(1)))

# views for the top, from an SDC without the driving cell
$(ECO2_DIR)/$(1)/views/$(1).lef: $(ECO2_DIR)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp sdc/partition_budgets.tcl $$(@D)/
	sed '/^set_driving_cell/d' sdc/$(1).sdc > $$(@D)/$(1).sdc
	for kind in abstract ss tt ff; do \
		$(call eco2_flow,$(1)) VIEW_KIND=$$$$kind VIEW_SDC=$(CURDIR)/$$(@D)/$(1).sdc VIEW_DIR=$(CURDIR)/$$(@D) \
			RUN_SCRIPT=$(CURDIR)/flow/power_eco/views.tcl RUN_LOG_NAME_STEM=views_$$$$kind run \
			> $$(@D)/$$$$kind.log 2>&1 || { tail -20 $$(@D)/$$$$kind.log; exit 1; }; \
	done
	@grep -h "FLW-0991" $$(@D)/*.log

.PHONY: route-$(1)_eco2 signoff-$(1)_eco2
route-$(1)_eco2: $(ECO2_DIR)/$(1)/views/$(1).lef check-$(1)_eco2-config

signoff-$(1)_eco2: route-$(1)_eco2
	$(SIGNOFF) run signoff/$(1)_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(1)_eco2
endef
$(foreach level,$(ECO2_PARTITIONS),$(eval $(call eco2_partition,$(level))))

# The top: hold buffers out, then the swaps with the removed buffers' nets
# on estimated wires; those nets are routed again with every other net
# held, three rounds at most as in release 1.1.
ECO2_TOP = $(ECO2_DIR)/acl_classifier
ECO2_TOP_RESULTS = $(call eco2_results,acl_classifier)
ECO2_TOP_START = build/acl_classifier_eco1/results/asap7/acl_classifier/base
ECO2_VIEWS = $(foreach level,$(ECO2_PARTITIONS),$(ECO2_DIR)/$(level)/views/$(level).lef)

$(ECO2_TOP)/stamps/eco.sum: FORCE | $(ECO2_TOP_START)/6_final.odb $(ECO2_VIEWS)
	$(call stamp,$(ECO2_TOP_START)/6_final.odb $(ECO2_TOP_START)/6_final.spef sdc/acl_classifier.sdc \
		$(ECO2_TOP_SCRIPTS) scripts/def_splice.py \
		$(foreach level,$(ECO2_PARTITIONS),$(addprefix $(ECO2_DIR)/$(level)/views/$(level),.lef _ss.lib _tt.lib _ff.lib)))

$(ECO2_TOP_RESULTS)/6_2_swap.odb: $(ECO2_TOP)/stamps/eco.sum
	$(call eco2_start,acl_classifier,$(ECO2_TOP_START))
	$(call eco2_run,acl_classifier,$(eco2_top_flow) HOLD_ODB=$(CURDIR)/$(ECO2_TOP_RESULTS)/6_0_released.odb \
		HOLD_SDC=$(CURDIR)/sdc/acl_classifier.sdc HOLD_SPEF=$(CURDIR)/$(ECO2_TOP_RESULTS)/6_0_released.spef \
		HOLD_GUARD_PS=$(HOLD_GUARD.acl_classifier) ECO_DIR=$(CURDIR)/$(ECO2_TOP)/eco,hold,hold)
	@grep -h "FLW-098" $(ECO2_TOP)/eco/hold.log
	cp $(ECO2_TOP_RESULTS)/6_0_released.spef $(ECO2_TOP_RESULTS)/6_1_hold.spef
	$(call eco2_swap,acl_classifier,$(eco2_top_flow),6_1_hold,6_2_swap)

$(ECO2_TOP_RESULTS)/6_2_swap_routed.def: $(ECO2_TOP_RESULTS)/6_2_swap.odb
	@rm -f $(ECO2_TOP)/eco/neighbours.txt
	@touch $(ECO2_TOP)/eco/neighbours.txt
	@for round in 1 2 3; do \
		$(eco2_top_flow) ECO_DIR=$(CURDIR)/$(ECO2_TOP)/eco ROUTE_ODB=6_2_swap.odb ROUTE_SDC=6_0_released.sdc \
			ROUTE_STEM=6_2_swap RUN_SCRIPT=$(CURDIR)/flow/power_eco/route.tcl RUN_LOG_NAME_STEM=6_2_route run \
			> $(ECO2_TOP)/eco/route_$$round.log 2>&1 || { tail -20 $(ECO2_TOP)/eco/route_$$round.log; exit 1; }; \
		grep -h "FLW-097[23]" $(ECO2_TOP)/eco/route_$$round.log; \
		if grep -q "FLW-0973\] 0 routing violations" $(ECO2_TOP)/eco/route_$$round.log; then exit 0; fi; \
		test -s $(ECO2_TOP)/eco/blocking.txt || break; \
		{ cat $(ECO2_TOP)/eco/blocking.txt; echo; } >> $(ECO2_TOP)/eco/neighbours.txt; \
	done; \
	echo "routing violations are left"; rm -f $@; exit 1

$(ECO2_DIR)/acl_classifier/final/acl_classifier.gds: $(ECO2_TOP_RESULTS)/6_2_swap_routed.def
	$(PYTHON) scripts/def_splice.py --base $(ECO2_TOP_RESULTS)/6_2_swap.def --routed $< \
		--nets $(ECO2_TOP)/eco/nets.txt $(ECO2_TOP)/eco/neighbours.txt --out $(ECO2_TOP_RESULTS)/6_3_routed.def
	$(call eco2_run,acl_classifier,$(eco2_top_flow) LAYOUT_DEF=6_3_routed.def LAYOUT_ODB=6_1_fill.odb,layout_db,layout_db)
	$(call eco2_final,acl_classifier,$(eco2_top_flow))

.PHONY: route-acl_classifier_eco2 signoff-acl_classifier_eco2
route-acl_classifier_eco2: $(ECO2_DIR)/acl_classifier/final/acl_classifier.gds check-acl_classifier_eco2-config

signoff-acl_classifier_eco2: route-acl_classifier_eco2
	$(SIGNOFF) run signoff/acl_classifier_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/acl_classifier_eco2

# The [frozen] table and bounds follow from each ECO's lists; the
# committed copy must equal the one just made.
eco2_config_start.field_search = build/field_search/final/field_search.def
eco2_config_start.xp_cache = build/xp_cache/final/xp_cache.def
eco2_config_start.acl_classifier = build/acl_classifier_eco1/final/acl_classifier.def
eco2_config_after.field_search = $(ECO2_DIR)/field_search/final/field_search.gds
eco2_config_after.xp_cache = $(ECO2_DIR)/xp_cache/final/xp_cache.gds
eco2_config_after.acl_classifier = $(ECO2_TOP_RESULTS)/6_2_swap.odb

define eco2_config
$(ECO2_DIR)/$(1)/eco/frozen.toml: $(eco2_config_after.$(1)) scripts/eco2_config.py
	$(PYTHON) scripts/eco2_config.py --level $(1) --eco $(ECO2_DIR)/$(1)/eco \
		--start $(eco2_config_start.$(1)) --out $$@

.PHONY: check-$(1)_eco2-config
check-$(1)_eco2-config: $(ECO2_DIR)/$(1)/eco/frozen.toml
	@cmp -s $$< signoff/$(1)_eco2.frozen.toml || { diff signoff/$(1)_eco2.frozen.toml $$< | head -20; \
		echo "signoff/$(1)_eco2.frozen.toml differs from the ECO just made: make eco2-config"; exit 1; }
endef
$(foreach level,$(ECO2_PARTITIONS) acl_classifier,$(eval $(call eco2_config,$(level))))

.PHONY: eco2-config
eco2-config: $(foreach level,$(ECO2_PARTITIONS) acl_classifier,$(ECO2_DIR)/$(level)/eco/frozen.toml)
	for level in $(ECO2_PARTITIONS) acl_classifier; do \
		cp $(ECO2_DIR)/$$level/eco/frozen.toml signoff/$${level}_eco2.frozen.toml; done

# flat timing across the three ECO'd levels
.PHONY: flat-timing-eco2
flat-timing-eco2:
	@rm -rf build/flat_eco2
	$(FLAT_TIMING) --config flow/power_eco/flat.json --out build/flat_eco2 > build/flat_eco2.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_eco2.log | tail -60; exit $$status

# own checks of release 1.2: own-cell leakage against 1.1, the top's hold
# buffers against the plan, scan shift and layout targets on the ECO'd
# layouts
ECO2_LEVELS = $(ECO2_PARTITIONS) acl_classifier
check-own-1.2: check-own-1.1 check-leakage-eco2 check-hold-buffers-eco2 test-hold-buffers-eco2 $(addprefix check-scan-,$(addsuffix _eco2,$(ECO2_LEVELS))) \
	$(addprefix check-targets-,$(addsuffix _eco2,$(ECO2_LEVELS)))
.PHONY: check-hold-buffers-eco2 $(foreach kind,netlist scan targets,$(addprefix check-$(kind)-,$(addsuffix _eco2,$(ECO2_LEVELS))))

define eco2_checks
check-netlist-$(1)_eco2: $(ECO2_DIR)/$(1)/final/$(1).gds
	@mkdir -p build/checks/$(1)_eco2
	$(if $(filter acl_classifier,$(1)),$(eco2_top_flow),$(call eco2_flow,$(1))) \
		WORK_HOME=$(CURDIR)/build/checks/$(1)_eco2/flow STAGE_DEF=$(CURDIR)/$(call eco2_results,$(1))/6_final.def \
		STAGE_NETLIST=$(CURDIR)/build/checks/$(1)_eco2/netlist.v \
		RUN_SCRIPT=$(CURDIR)/scripts/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist run \
		> build/checks/$(1)_eco2/netlist.log 2>&1 || { tail -20 build/checks/$(1)_eco2/netlist.log; exit 1; }

check-targets-$(1)_eco2: $(ECO2_DIR)/$(1)/final/$(1).gds
	$(PYTHON) scripts/targets.py --level $(1) --def $(call eco2_results,$(1))/6_final.def \
		--netlist $(if $(filter acl_classifier,$(1)),build/acl_classifier_eco1,build/$(1))/synth/$(1).v \
		$(foreach lef,$(wildcard $(ECO2_DIR)/*/views/*.lef views/*.lef),--lef $(lef))
endef
$(foreach level,$(ECO2_LEVELS),$(eval $(call eco2_checks,$(level))))

$(addprefix check-scan-,$(addsuffix _eco2,$(ECO2_PARTITIONS))): check-scan-%_eco2: check-netlist-%_eco2
	$(PYTHON) scripts/scan_flush.py --level $* --netlist build/checks/$*_eco2/netlist.v \
		--chains $(call chain_report,$*) --out build/checks/$*_eco2/scan --threads $(THREADS)

check-scan-acl_classifier_eco2: $(addprefix check-netlist-,$(addsuffix _eco2,$(ECO2_LEVELS)))
	$(PYTHON) scripts/scan_flush.py --level acl_classifier --netlist build/checks/acl_classifier_eco2/netlist.v \
		--chains $(call chain_report,acl_classifier) \
		$(foreach level,$(ECO2_PARTITIONS),--block $(level)=build/checks/$(level)_eco2/netlist.v,$(call chain_report,$(level))) \
		--out build/checks/acl_classifier_eco2/scan --threads $(THREADS)

# The plan allows no more hold buffers than 1.1 had less those it removed;
# the 1.1 top, which still has them all, must fail the same count.
hold_buffer_count = count=$$(grep -c "^ *- hold[0-9]* " $(1)); \
	planned=$$(( $$(wc -l < $(ECO2_TOP)/eco/trials.tsv) - $$(wc -l < $(ECO2_TOP)/eco/removed.txt) )); \
	echo "hold buffers in $(1): $$count, at most $$planned by the plan"; \
	test $$count -gt 0 && test $$count -le $$planned

check-hold-buffers-eco2: $(ECO2_DIR)/acl_classifier/final/acl_classifier.gds
	@$(call hold_buffer_count,$(ECO2_TOP_RESULTS)/6_final.def)

.PHONY: test-hold-buffers-eco2
test-hold-buffers-eco2: $(ECO2_DIR)/acl_classifier/final/acl_classifier.gds
	@if $(call hold_buffer_count,build/acl_classifier_eco1/final/acl_classifier.def); then \
		echo "the hold buffer count passed the 1.1 top"; exit 1; fi

# pictures: each level's threshold flavours and removed cells, and the
# routed top
ECO2_CELL_LEFS = '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef' \
	'$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef' views/droop_temp_sensor.lef \
	$(foreach level,$(ECO2_PARTITIONS),$(ECO2_DIR)/$(level)/views/$(level).lef)

define eco2_picture
$(ECO2_DIR)/$(1)/final/$(1)_vt.png: $(ECO2_DIR)/$(1)/final/$(1).gds scripts/vt_picture.py
	$(PYTHON) scripts/vt_picture.py --released $(eco2_config_start.$(1)) --patched $(ECO2_DIR)/$(1)/final/$(1).def \
		--lef $(ECO2_CELL_LEFS) --title "$(1) RELEASE 1.2" --out $$@
endef
$(foreach level,$(ECO2_LEVELS),$(eval $(call eco2_picture,$(level))))

$(ECO2_DIR)/acl_classifier/final/acl_classifier_routed.png: $(ECO2_DIR)/acl_classifier/final/acl_classifier.gds
	QT_QPA_PLATFORM=offscreen $(eco2_top_flow) OPENROAD_EXE=$(OPENROAD) \
		PICTURE_DEF=$(CURDIR)/$(ECO2_DIR)/acl_classifier/final/acl_classifier.def PICTURE_FILE=$(CURDIR)/$@ \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_final run \
		> $(ECO2_DIR)/acl_classifier/final/picture.log 2>&1 || { tail -20 $(ECO2_DIR)/acl_classifier/final/picture.log; exit 1; }

.PHONY: picture-eco2
picture-eco2: $(foreach level,$(ECO2_LEVELS),$(ECO2_DIR)/$(level)/final/$(level)_vt.png) \
	$(ECO2_DIR)/acl_classifier/final/acl_classifier_routed.png

# flat timing of 1.2 against 1.1, each session's worst slack within 2 ps
check-own-1.2: check-flat-eco2
.PHONY: check-flat-eco2 test-flat-compare
# The 1.1 layouts are held to their release's hashes before any sign-off,
# so the flat summary of the 1.1 release run stands for them.
check-flat-eco2:
	$(PYTHON) scripts/flat_compare.py --before runs/layouts/1.1.flat.txt --after build/flat_eco2/summary.txt

# the comparison must fail a summary that lost slack or a session
test-flat-compare:
	@if $(PYTHON) scripts/flat_compare.py --before tests/cases/flat_compare/before.txt \
		--after tests/cases/flat_compare/after.txt > build/flat_compare_bad.log; then \
		cat build/flat_compare_bad.log; echo "the flat comparison passed a worse summary"; exit 1; fi
	@while read -r line; do grep -q -F -- "$$line" build/flat_compare_bad.log || \
		{ cat build/flat_compare_bad.log; echo "not reported: $$line"; exit 1; }; done < tests/cases/flat_compare/expected.txt
	@echo "flat compare: tests/cases/flat_compare fails as expected"
