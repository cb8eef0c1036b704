LEVELS := field_search xp_cache
THREADS ?= 4
VARIANT ?= base
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= $(shell command -v openroad)

include tools/tools.mk
include flow/grade.mk

.PHONY: all synth floorplan place cts route views check picture ci-flow FORCE
all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))
picture: $(addprefix picture-,$(LEVELS))

# stage inputs
RTL_FILES ?= $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f 2>/dev/null)
SETTINGS = flow/common/asap7.mk flow/$(1)/config.mk tools/tools.mk $(GRADE_SETTINGS)
SYNTH_INPUTS = $(RTL_FILES) sdc/$(1).sdc $(GRADE_SDC) sdc/partition_budgets.tcl $(GRADE_BUDGETS) tools/synth.tcl $(call SETTINGS,$(1))
FLOORPLAN_INPUTS = $(GRADE_DIR)/$(1)/synth/$(1).v sdc/$(1).sdc $(GRADE_SDC) sdc/partition_budgets.tcl $(GRADE_BUDGETS) $(call SETTINGS,$(1)) \
	flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/common/macros.tcl \
	flow/common/pins.tcl flow/common/pdn.tcl flow/$(1)/macros.tcl
PLACE_INPUTS = $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/floorplan.sum flow/common/scan_stitch.tcl flow/common/post_place.tcl \
	flow/common/reports.tcl $(GRADE_PLACE_INPUTS)
CTS_INPUTS = $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/place.sum flow/common/pre_cts.tcl flow/common/post_cts.tcl \
	flow/common/sram_clock.tcl flow/common/scan_reorder.tcl
ROUTE_INPUTS = $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/cts.sum flow/common/post_grt.tcl
FINAL_INPUTS = $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/route.sum flow/common/final_report.tcl

results = $(GRADE_DIR)/$(1)/results/asap7/$(1)/$(VARIANT)
reports = $(GRADE_DIR)/$(1)/reports/asap7/$(1)/$(VARIANT)

# the stock flow, run stage by stage and one step at a time, since its
# steps of one call depend on each other; this file decides what is stale
flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	$(GRADE_FLOW) \
	WORK_HOME=$(CURDIR)/$(GRADE_DIR)/$(1) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(GRADE_DIR)/$(1)/synth/$(1).v \
	SYNTH_DIR=$(CURDIR)/$(GRADE_DIR)/$(1)/synth

# a view of the level for the top: abstract, or one corner's timing
views_run = $(call flow,$(1)) VIEW_KIND=$(2) VIEW_SDC=$(CURDIR)/$(GRADE_DIR)/$(1)/views/$(1).sdc \
	VIEW_DIR=$(CURDIR)/$(GRADE_DIR)/$(1)/views RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	RUN_LOG_NAME_STEM=views_$(2) run > $(GRADE_DIR)/$(1)/views/$(2).log 2>&1 \
	|| { tail -20 $(GRADE_DIR)/$(1)/views/$(2).log; exit 1; }

SIGNOFF ?= signoff
# more sign-off options, such as --release or --record
SIGNOFF_FLAGS ?=

# A stamp holds the digest of a stage's inputs, and of the settings given
# on the command line, and is rewritten only when that changes, so a stage
# reruns on new content and never on a new date.
#
# Makes run side by side may judge one stamp at once, so each writes its
# own new digest and replaces the stamp by a rename.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new || { rm -f $$new; exit 1; }; \
	echo "$(filter-out THREADS=% VARIANT=% SIGNOFF_FLAGS=% RELEASE=% GRADE=%,$(MAKEOVERRIDES))" >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

define level_rules

$(GRADE_DIR)/$(1)/stamps/synth.sum: FORCE $(if $(GRADE),| $(GRADE_SOURCES)/applied)
	$$(call stamp,$$(call SYNTH_INPUTS,$(1)))

$(GRADE_DIR)/$(1)/synth/$(1).v: $(GRADE_DIR)/$(1)/stamps/synth.sum
	$$(call flow,$(1)) -f $(CURDIR)/tools/tools.mk gate-netlist
	@grep -h "FLOW-040" $(GRADE_DIR)/$(1)/synth/synth.log || true

$(GRADE_DIR)/$(1)/stamps/$(VARIANT)/floorplan.sum: FORCE | $(GRADE_DIR)/$(1)/synth/$(1).v
	$$(call stamp,$$(call FLOORPLAN_INPUTS,$(1)))

$(call results,$(1))/2_floorplan.odb: $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/floorplan.sum
	@mkdir -p $(call results,$(1))
	cp $(GRADE_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp sdc/$(1)$(GRADE_SUFFIX).sdc $(call results,$(1))/1_2_yosys.sdc
	$(if $(GRADE),cp sdc/$(1).sdc $(call results,$(1))/)
	cp sdc/partition_budgets.tcl $(call results,$(1))/
	$(if $(GRADE),cp sdc/partition_budgets_$(GRADE).tcl $(call results,$(1))/)
	$$(call flow,$(1)) do-1_synth do-floorplan

$(GRADE_DIR)/$(1)/stamps/$(VARIANT)/place.sum: FORCE | $(call results,$(1))/2_floorplan.odb $(if $(GRADE),build/checks/spare_reach.json)
	$$(call stamp,$$(call PLACE_INPUTS,$(1)))

$(call results,$(1))/3_3_place_gp.odb: $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/place.sum
	$$(call flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(call results,$(1))/3_place.odb: $(call results,$(1))/3_3_place_gp.odb
	$$(call flow,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(GRADE_DIR)/$(1)/stamps/$(VARIANT)/cts.sum: FORCE | $(call results,$(1))/3_place.odb
	$$(call stamp,$$(call CTS_INPUTS,$(1)))

$(call results,$(1))/4_cts.odb: $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/cts.sum
	$$(call flow,$(1)) do-4_1_cts do-4_cts

$(GRADE_DIR)/$(1)/stamps/$(VARIANT)/route.sum: FORCE | $(call results,$(1))/4_cts.odb
	$$(call stamp,$$(call ROUTE_INPUTS,$(1)))

$(call results,$(1))/5_1_grt.odb: $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/route.sum
	$$(call flow,$(1)) do-5_1_grt
	@head -3 $(call reports,$(1))/5_1_grt_summary.txt

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	$$(call flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(GRADE_DIR)/$(1)/stamps/$(VARIANT)/final.sum: FORCE | $(call results,$(1))/5_route.odb
	$$(call stamp,$$(call FINAL_INPUTS,$(1)))

$(call results,$(1))/6_final.odb: $(GRADE_DIR)/$(1)/stamps/$(VARIANT)/final.sum
	$$(call flow,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@head -5 $(call reports,$(1))/6_final_summary.txt

# the routed block at the paths of its sign-off configuration
$(GRADE_DIR)/$(1)/final/$(1).gds: $(call results,$(1))/6_final.odb
	$$(call flow,$(1)) do-gds
	@mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.def $(GRADE_DIR)/$(1)/final/$(1).def
	cp $(call results,$(1))/6_final.gds $$@

$(GRADE_DIR)/$(1)/final/$(1).png: $(GRADE_DIR)/$(1)/final/$(1).gds
	QT_QPA_PLATFORM=offscreen $$(call flow,$(1)) OPENROAD_EXE=$(OPENROAD) \
		PICTURE_DEF=$(CURDIR)/$(GRADE_DIR)/$(1)/final/$(1).def PICTURE_FILE=$(CURDIR)/$$@ \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_final run > $(GRADE_DIR)/$(1)/final/picture.log 2>&1

# views from the routed block once it exists, else from the clock tree
$(GRADE_DIR)/$(1)/views/$(1).sdc: sdc/$(1).sdc $(GRADE_SDC) sdc/partition_budgets.tcl $(GRADE_BUDGETS)
	@mkdir -p $$(@D)
	cp sdc/partition_budgets.tcl $$(@D)/
	$(if $(GRADE),cp sdc/partition_budgets_$(GRADE).tcl $$(@D)/)
	$(if $(GRADE),sed '/^set_driving_cell/d' sdc/$(1).sdc > $$(@D)/$(1)_base.sdc)
	$(if $(GRADE),sed 's/$(1)\.sdc\]/$(1)_base.sdc]/' $(GRADE_SDC),sed '/^set_driving_cell/d' $$<) > $$@

$(GRADE_DIR)/$(1)/views/$(1).lef: $(call results,$(1))/4_cts.odb $(wildcard $(call results,$(1))/6_final.odb) \
		$(GRADE_DIR)/$(1)/views/$(1).sdc flow/common/views.tcl
	$$(call views_run,$(1),abstract)

$(GRADE_DIR)/$(1)/views/$(1)_%.lib: $(call results,$(1))/4_cts.odb $(wildcard $(call results,$(1))/6_final.odb) \
		$(GRADE_DIR)/$(1)/views/$(1).sdc flow/common/views.tcl
	$$(call views_run,$(1),$$*)

# flow checks and equivalence at global placement
$(GRADE_DIR)/$(1)/gp_checked: $(call results,$(1))/3_3_place_gp.odb flow/common/flow_checks.tcl tools/tools.mk tools/drop_ports.py
	$$(call flow,$(1)) CHECK_STAGE=3_3_place_gp \
		RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_3_checks run > $(GRADE_DIR)/$(1)/gp_checks.log 2>&1 \
		|| { grep FAULT $(GRADE_DIR)/$(1)/gp_checks.log; exit 1; }
	@tail -1 $(GRADE_DIR)/$(1)/gp_checks.log
	$$(call flow,$(1)) -f $(CURDIR)/tools/tools.mk EQUIV_STAGE=3_3_place_gp gate-equivalence
	cp $(call results,$(1))/3_3_place_gp.def $(GRADE_DIR)/$(1)/global_placed.def
	touch $$@

$(GRADE_DIR)/$(1)/placed.def: $(call results,$(1))/3_place.odb
	cp $(call results,$(1))/3_place.def $$@

$(GRADE_DIR)/$(1)/placed.png: $(GRADE_DIR)/$(1)/placed.def
	QT_QPA_PLATFORM=offscreen $$(call flow,$(1)) OPENROAD_EXE=$(OPENROAD) \
		PICTURE_DEF=$(CURDIR)/$$< PICTURE_FILE=$(CURDIR)/$$@ \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture run > $(GRADE_DIR)/$(1)/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) gp-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) views-$(1) signoff-$(1)
.PHONY: check-$(1) picture-$(1)
synth-$(1): $(GRADE_DIR)/$(1)/synth/$(1).v
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
gp-$(1): $(GRADE_DIR)/$(1)/gp_checked
place-$(1): $(GRADE_DIR)/$(1)/placed.def check-$(1) picture-$(1)
cts-$(1): $(call results,$(1))/4_cts.odb
grt-$(1): $(call results,$(1))/5_1_grt.odb
route-$(1): $(GRADE_DIR)/$(1)/final/$(1).gds $(GRADE_DIR)/$(1)/final/$(1).png
views-$(1): $(GRADE_DIR)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(GRADE_DIR)/$(1)/views/$(1)_$(corner).lib)
picture-$(1): $(GRADE_DIR)/$(1)/placed.png

# the level from its sources to GDS and views, then the whole sign-off
signoff-$(1): route-$(1)
	$(MAKE) --no-print-directory views-$(1)
	$(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(1)$(GRADE_SUFFIX)

check-$(1): $(GRADE_DIR)/$(1)/placed.def
	$(PYTHON) scripts/check_floorplan.py --config flow/$(1)/config.mk --limits signoff/$(1)$(GRADE_SUFFIX).limits.toml \
		--def $(GRADE_DIR)/$(1)/placed.def --netlist $(GRADE_DIR)/$(1)/synth/$(1).v

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the main partition through global placement, checked and proved equal to
# the RTL, then placed in detail and held to its floorplan
ci-flow: gp-field_search check-field_search test-floorplan-check

# the floorplan check on a placement with known faults, each of which it must report
.PHONY: test-floorplan-check
test-floorplan-check:
	@mkdir -p build
	@if $(PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk \
		--limits signoff/field_search.limits.toml --def tests/cases/floorplan_bad/placed.def \
		--netlist tests/cases/floorplan_bad/netlist.v > build/floorplan_bad.log; then \
		echo "the check passed a faulty placement"; exit 1; fi
	@missing=$$(grep -v -x -F -f build/floorplan_bad.log tests/cases/floorplan_bad/expected.txt); \
		if [ -n "$$missing" ]; then echo "not reported:"; echo "$$missing"; exit 1; fi
	@echo "floorplan check: $$(grep -c '^FAULT' build/floorplan_bad.log) faults reported on tests/cases/floorplan_bad"

# the top level keeps its own rules
-include flow/acl_classifier/top.mk
-include flow/acl_classifier_eco1/eco.mk
-include flow/power_eco/eco2.mk
-include flow/spare_eco/eco3.mk
-include flow/spare_eco/coverage.mk
-include flow/status_eco/eco4.mk
-include flow/rule_eco/eco5.mk
-include flow/spare_reach.mk
-include flow/grade_checks.mk
-include flow/grades/release_1g25.mk
-include flow/power.mk

# make signoff: the layouts of every release up to RELEASE, and the
# sign-off of RELEASE alone
include flow/release.mk

# continuous integration and the own checks
include ci.mk
-include flow/checks.mk

FORCE:
-include flow/handoff.mk
-include flow/handoff_views.mk
